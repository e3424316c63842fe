// Active homography slots, loaded from the shadow slots at frame start.
module swf_hset (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    // REGISTER FILE
    input  wire [2575:0] shadow_slots,
    input  wire [7:0]    commit_toggle,
    input  wire          lite_in_reset,
    input  wire          status_clear_toggle,
    input  wire [17:0]   status_clear_mask,
    output reg  [7:0]    committed,
    output reg  [15:0]   status,          // bits 17:16 live in the refill engine
    output wire [17:0]   status_clear,

    // TRANSFORM EVALUATOR
    input  wire          swap_valid,
    input  wire [1:0]    swap_camera,
    input  wire [2:0]    select_slot,
    input  wire          degenerate_valid,
    input  wire [2:0]    degenerate_slot,
    output reg  [321:0]  selected_slot
);

    // TOGGLE DETECTION
    // The seen copies follow the toggles in every cycle, also in either
    // reset, so that no change is reported when a reset ends. Commits seen
    // while the core alone is in reset are held and applied when it ends.
    reg [7:0] commit_seen;
    reg [7:0] commit_held;
    reg       status_clear_seen;

    always @(posedge clk) begin
        commit_seen <= commit_toggle;
        status_clear_seen <= status_clear_toggle;
    end

    wire [7:0] commit_toggled = commit_toggle ^ commit_seen;

    always @(posedge clk) begin
        if (rst_n || lite_in_reset) begin
            commit_held <= 8'd0;
        end else begin
            commit_held <= commit_held | commit_toggled;
        end
    end

    wire [7:0] commit_change = (commit_toggled | commit_held) & {8{~lite_in_reset}};
    wire       status_clear_change = (status_clear_toggle ^ status_clear_seen) & ~lite_in_reset;

    assign status_clear = status_clear_mask & {18{status_clear_change}};

    // SWAP
    wire [7:0] camera_slots = swap_valid ? (8'b0000_0011 << {swap_camera, 1'b0}) : 8'd0;
    wire [7:0] swapped = camera_slots & committed;
    wire [7:0] missed = camera_slots & ~committed;
    wire [7:0] degenerate = degenerate_valid ? (8'd1 << degenerate_slot) : 8'd0;

    // COMMITTED FLAGS
    always @(posedge clk) begin
        if (!rst_n || lite_in_reset) begin
            committed <= 8'd0;
        end else begin
            committed <= (committed & ~swapped) | commit_change;
        end
    end

    // STATUS
    // A clear and a new event on one bit in the same cycle leave it set.
    always @(posedge clk) begin
        if (!rst_n) begin
            status <= 16'd0;
        end else begin
            status <= (status & ~status_clear[15:0]) | {degenerate, missed};
        end
    end

    // ACTIVE SLOTS
    // The active copies have no reset. A slot reads as zero until its first
    // swap after the core reset, which is what a cleared copy would give, and
    // this saves a reset gate on each of the 2,576 bits.
    reg  [7:0]    slot_loaded;
    wire [2575:0] active_slots;

    always @(posedge clk) begin
        if (!rst_n) begin
            slot_loaded <= 8'd0;
        end else begin
            slot_loaded <= slot_loaded | swapped;
        end
    end

    genvar slot;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot
            wire       slot_clk;
            reg [321:0] active;

            swf_clock_gate u_gate (
                .clk         (clk),
                .enable      (swapped[slot]),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                active <= shadow_slots[322 * slot +: 322];
            end

            assign active_slots[322 * slot +: 322] = active;
        end
    endgenerate

    // PARAMETER SELECT
    always @(posedge clk) begin
        selected_slot <= active_slots[322 * select_slot +: 322] & {322{slot_loaded[select_slot]}};
    end

endmodule
