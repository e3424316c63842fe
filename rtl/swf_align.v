// Aligner that puts the bank columns in tile order, shifts them to the window and drives the window port.
module swf_align (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    // CAPTURED COLUMNS
    input  wire          capture_valid,
    input  wire [511:0]  capture_data,
    input  wire [7:0]    capture_first_column,
    input  wire [2:0]    capture_byte_shift,
    input  wire          capture_last,
    output wire          credit_return,

    // SEARCH WINDOWS
    output wire          win_valid,
    input  wire          win_ready,
    output wire [255:0]  win_data,
    output wire          win_last,

    // STATUS
    output wire [31:0]   window_count
);

    localparam SKID_DEPTH = 6;

    wire reset_active = ~rst_n;

    // LANE ROTATE
    // Lane i takes bank column first + i, with the first column one-hot.
    reg [319:0] lane_data;
    integer lane;
    integer column;

    always @* begin
        lane_data = 320'd0;
        for (lane = 0; lane < 5; lane = lane + 1) begin
            for (column = 0; column < 8; column = column + 1) begin
                lane_data[64 * lane +: 64] = lane_data[64 * lane +: 64] | (capture_data[64 * column +: 64] & {64{capture_first_column[(column + 8 - lane) % 8]}});
            end
        end
    end

    reg         rotate_valid;
    reg [319:0] rotate_data;
    reg [2:0]   rotate_byte_shift;
    reg         rotate_last;

    always @(posedge clk) begin
        if (!rst_n)
            rotate_valid <= 1'b0;
        else
            rotate_valid <= capture_valid;
    end

    wire rotate_clock;

    swf_clock_gate u_rotate_gate (
        .clk         (clk),
        .enable      (capture_valid | reset_active),
        .test_enable (scan_en),
        .gated_clk   (rotate_clock)
    );

    always @(posedge rotate_clock) begin
        rotate_data <= lane_data;
        rotate_byte_shift <= capture_byte_shift;
        rotate_last <= capture_last;
    end

    // BYTE SHIFT
    wire [255:0] shifted_data = rotate_data[8 * rotate_byte_shift +: 256];

    // SKID BUFFER
    // Every arriving beat is written at the write pointer, which always names
    // a free entry, so the entry enables do not depend on win_ready.
    reg [SKID_DEPTH-1:0] skid_write_pointer;  // one-hot
    reg [SKID_DEPTH-1:0] skid_read_pointer;  // one-hot
    reg [2:0]            skid_count;

    wire skid_empty = (skid_count == 3'd0);
    wire output_load = win_ready | ~win_valid;
    wire skid_pop = output_load & ~skid_empty;
    wire skid_push = rotate_valid & ~(output_load & skid_empty);

    wire [257*SKID_DEPTH-1:0] skid_entries;

    genvar entry;
    generate
        for (entry = 0; entry < SKID_DEPTH; entry = entry + 1) begin : g_entry
            wire entry_clock;
            reg  [255:0] data;
            reg          last;

            swf_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      ((rotate_valid & skid_write_pointer[entry]) | reset_active),
                .test_enable (scan_en),
                .gated_clk   (entry_clock)
            );

            always @(posedge entry_clock) begin
                data <= shifted_data;
                last <= rotate_last;
            end

            assign skid_entries[257 * entry +: 257] = {last, data};
        end
    endgenerate

    reg [256:0] skid_head;
    integer index;

    always @* begin
        skid_head = 257'd0;
        for (index = 0; index < SKID_DEPTH; index = index + 1) begin
            skid_head = skid_head | (skid_entries[257 * index +: 257] & {257{skid_read_pointer[index]}});
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            skid_write_pointer <= {{(SKID_DEPTH-1){1'b0}}, 1'b1};
            skid_read_pointer <= {{(SKID_DEPTH-1){1'b0}}, 1'b1};
            skid_count <= 3'd0;
        end else begin
            if (skid_push)
                skid_write_pointer <= {skid_write_pointer[SKID_DEPTH-2:0], skid_write_pointer[SKID_DEPTH-1]};
            if (skid_pop)
                skid_read_pointer <= {skid_read_pointer[SKID_DEPTH-2:0], skid_read_pointer[SKID_DEPTH-1]};
            skid_count <= skid_count + {2'b00, skid_push} - {2'b00, skid_pop};
        end
    end

    // OUTPUT REGISTER
    // win_ready reaches the clock gate enable through one gate and nothing
    // else, because it arrives late from the port. The reset term opens the
    // gate so that a reset with win_ready low still clears win_valid. The last
    // flag is qualified with its valid, because the rotate stage has no reset
    // and win_last must not be unknown between windows.
    reg         output_valid;
    reg [255:0] output_data;
    reg         output_last;

    wire output_clock;

    swf_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (win_ready | ~output_valid | reset_active),
        .test_enable (scan_en),
        .gated_clk   (output_clock)
    );

    always @(posedge output_clock) begin
        if (!rst_n) begin
            output_valid <= 1'b0;
            output_last <= 1'b0;
        end else begin
            output_valid <= ~skid_empty | rotate_valid;
            output_last <= skid_empty ? rotate_last & rotate_valid : skid_head[256];
        end
        output_data <= skid_empty ? shifted_data : skid_head[255:0];
    end

    // CREDIT AND WINDOW COUNT
    reg        transfer;
    reg        last_transfer;
    reg [31:0] completed_windows;

    always @(posedge clk) begin
        if (!rst_n) begin
            transfer <= 1'b0;
            last_transfer <= 1'b0;
        end else begin
            transfer <= output_valid & win_ready;
            last_transfer <= output_valid & win_ready & output_last;
        end
    end

    wire count_clock;

    swf_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (last_transfer | reset_active),
        .test_enable (scan_en),
        .gated_clk   (count_clock)
    );

    always @(posedge count_clock) begin
        if (!rst_n)
            completed_windows <= 32'd0;
        else
            completed_windows <= completed_windows + 32'd1;
    end

    // OUTPUTS
    assign credit_return = transfer;
    // win_valid is gated by the reset, so that it is low from the edge at
    // which the reset takes effect.
    assign win_valid = output_valid & rst_n;
    assign win_data = output_data;
    assign win_last = output_last;
    assign window_count = completed_windows;

endmodule
