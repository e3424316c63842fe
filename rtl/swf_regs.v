// AXI4-Lite register file holding the shadow homography slots.
module swf_regs (
    input  wire          lite_clk,
    input  wire          lite_rst_n,
    input  wire          scan_en,

    // REGISTER ACCESS
    input  wire          s_axil_awvalid,
    output wire          s_axil_awready,
    input  wire [11:0]   s_axil_awaddr,
    input  wire          s_axil_wvalid,
    output wire          s_axil_wready,
    input  wire [31:0]   s_axil_wdata,
    input  wire [3:0]    s_axil_wstrb,
    output wire          s_axil_bvalid,
    input  wire          s_axil_bready,
    output reg  [1:0]    s_axil_bresp,
    input  wire          s_axil_arvalid,
    output wire          s_axil_arready,
    input  wire [11:0]   s_axil_araddr,
    output wire          s_axil_rvalid,
    input  wire          s_axil_rready,
    output reg  [31:0]   s_axil_rdata,
    output reg  [1:0]    s_axil_rresp,

    // TO THE ACTIVE SET
    output wire [2575:0] shadow_slots,
    output reg  [7:0]    commit_toggle,
    output wire          lite_in_reset,
    output reg           status_clear_toggle,
    output reg  [17:0]   status_clear_mask,

    // CORE READ-BACK
    input  wire [7:0]    committed,
    input  wire [17:0]   status,
    input  wire [15:0]   stray_count,
    input  wire [15:0]   error_count,
    input  wire [31:0]   window_count,
    input  wire [4:0]    look_peak
);

    localparam [1:0]  OKAY = 2'b00;
    localparam [1:0]  SLVERR = 2'b10;
    localparam [31:0] BLOCK_ID = 32'h5357_0100;

    // SLOT REGISTER LAYOUT
    // Word w of a slot sits at 0x100 + 0x40 n + 4 w. Each function gives the
    // field's bits in the word and where the field starts in the packed slot.
    function integer field_low;
        input integer word;
        begin
            case (word)
                8:       field_low = 6;
                10:      field_low = 3;
                11:      field_low = 3;
                12:      field_low = 6;
                default: field_low = 0;
            endcase
        end
    endfunction

    function integer field_high;
        input integer word;
        begin
            case (word)
                9:       field_high = 7;
                10:      field_high = 11;
                11:      field_high = 11;
                12:      field_high = 19;
                default: field_high = 31;
            endcase
        end
    endfunction

    function integer field_position;
        input integer word;
        begin
            case (word)
                8:       field_position = 256;
                9:       field_position = 282;
                10:      field_position = 290;
                11:      field_position = 299;
                12:      field_position = 308;
                default: field_position = 32 * word;
            endcase
        end
    endfunction

    assign lite_in_reset = ~lite_rst_n;

    // PORT HANDSHAKE OUTPUTS
    // Each ready and valid output is gated by the synchronized reset, so that
    // it is low from the edge at which the reset takes effect, one edge before
    // its register clears.
    reg write_address_ready;
    reg write_data_ready;
    reg response_valid;
    reg read_address_ready;
    reg read_valid;

    assign s_axil_awready = write_address_ready & lite_rst_n;
    assign s_axil_wready = write_data_ready & lite_rst_n;
    assign s_axil_bvalid = response_valid & lite_rst_n;
    assign s_axil_arready = read_address_ready & lite_rst_n;
    assign s_axil_rvalid = read_valid & lite_rst_n;

    // WRITE CHANNELS
    reg         write_address_full;
    reg         write_data_full;
    reg  [11:2] write_address;
    reg         write_misaligned;
    reg  [31:0] write_data;
    reg  [3:0]  write_strobe;

    wire write_address_take = s_axil_awvalid & s_axil_awready;
    wire write_data_take = s_axil_wvalid & s_axil_wready;
    wire write_go = write_address_full & write_data_full;

    wire write_address_full_next = write_address_take | (write_address_full & ~write_go);
    wire write_data_full_next = write_data_take | (write_data_full & ~write_go);
    wire response_load = ~s_axil_bvalid | s_axil_bready;
    wire response_valid_next = response_load ? write_go : response_valid;

    always @(posedge lite_clk) begin
        if (!lite_rst_n) begin
            write_address_full <= 1'b0;
            write_data_full <= 1'b0;
            write_address_ready <= 1'b0;
            write_data_ready <= 1'b0;
        end else begin
            write_address_full <= write_address_full_next;
            write_data_full <= write_data_full_next;
            write_address_ready <= ~write_address_full_next & ~response_valid_next;
            write_data_ready <= ~write_data_full_next & ~response_valid_next;
        end
    end

    wire write_address_clk;
    wire write_data_clk;

    swf_clock_gate u_gate_write_address (
        .clk         (lite_clk),
        .enable      (write_address_take | ~lite_rst_n),
        .test_enable (scan_en),
        .gated_clk   (write_address_clk)
    );

    swf_clock_gate u_gate_write_data (
        .clk         (lite_clk),
        .enable      (write_data_take | ~lite_rst_n),
        .test_enable (scan_en),
        .gated_clk   (write_data_clk)
    );

    always @(posedge write_address_clk) begin
        if (!lite_rst_n) begin
            write_address <= 10'd0;
            write_misaligned <= 1'b0;
        end else begin
            write_address <= s_axil_awaddr[11:2];
            write_misaligned <= |s_axil_awaddr[1:0];
        end
    end

    always @(posedge write_data_clk) begin
        if (!lite_rst_n) begin
            write_data <= 32'd0;
            write_strobe <= 4'd0;
        end else begin
            write_data <= s_axil_wdata;
            write_strobe <= s_axil_wstrb;
        end
    end

    // WRITE DECODE
    wire [2:0] write_slot = write_address[8:6] - 3'd4;
    wire       write_in_slots = (write_address[11:6] >= 6'd4) && (write_address[11:6] <= 6'd11);
    wire       write_slot_word = write_in_slots && (write_address[5:2] <= 4'd12) && !write_misaligned;
    wire       write_global = (write_address[11:6] == 6'd0) && (write_address[5:2] <= 4'd6) && !write_misaligned;
    wire       write_commit = write_go && (write_address == 10'd1) && !write_misaligned;
    wire       write_status = write_go && (write_address == 10'd2) && !write_misaligned;

    wire [7:0]  commit_bits = write_data[7:0] & {8{write_strobe[0]}};
    wire [17:0] clear_bits = {write_data[17:16] & {2{write_strobe[2]}},
                              write_data[15:8] & {8{write_strobe[1]}},
                              write_data[7:0] & {8{write_strobe[0]}}};

    // WRITE RESPONSE
    always @(posedge lite_clk) begin
        if (!lite_rst_n) begin
            response_valid <= 1'b0;
            s_axil_bresp <= OKAY;
        end else if (response_load) begin
            response_valid <= write_go;
            s_axil_bresp <= (write_global || write_slot_word) ? OKAY : SLVERR;
        end
    end

    // COMMIT AND STATUS TOGGLES
    always @(posedge lite_clk) begin
        if (!lite_rst_n) begin
            commit_toggle <= 8'd0;
            status_clear_toggle <= 1'b0;
        end else begin
            if (write_commit) begin
                commit_toggle <= commit_toggle ^ commit_bits;
            end
            if (write_status) begin
                status_clear_toggle <= ~status_clear_toggle;
            end
        end
    end

    wire clear_mask_clk;

    swf_clock_gate u_gate_clear_mask (
        .clk         (lite_clk),
        .enable      (write_status | ~lite_rst_n),
        .test_enable (scan_en),
        .gated_clk   (clear_mask_clk)
    );

    always @(posedge clear_mask_clk) begin
        if (!lite_rst_n) begin
            status_clear_mask <= 18'd0;
        end else begin
            status_clear_mask <= clear_bits;
        end
    end

    // SHADOW SLOTS
    // Every byte lane of a field has its own clock gate, so a write with
    // strobes needs no hold multiplexer in front of the flops.
    wire [4095:0] slot_table;

    genvar slot;
    genvar word;
    genvar lane;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot
            localparam [2:0] SLOT_INDEX = slot;

            wire slot_write = write_go && write_slot_word && (write_slot == SLOT_INDEX);

            for (word = 0; word < 13; word = word + 1) begin : g_word
                localparam integer LOW = field_low(word);
                localparam integer HIGH = field_high(word);
                localparam integer POSITION = 322 * slot + field_position(word);
                localparam [3:0] WORD_INDEX = word;

                wire word_write = slot_write && (write_address[5:2] == WORD_INDEX);
                reg [31:0] image;

                always @* begin
                    image = 32'd0;
                    image[HIGH:LOW] = shadow_slots[POSITION + HIGH - LOW:POSITION];
                end

                assign slot_table[512 * slot + 32 * word +: 32] = image;

                for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
                    localparam integer FIRST = (LOW > 8 * lane) ? LOW : 8 * lane;
                    localparam integer LAST = (HIGH < 8 * lane + 7) ? HIGH : 8 * lane + 7;

                    if (FIRST <= LAST) begin : g_bits
                        wire lane_clk;
                        reg [LAST - FIRST:0] value;

                        swf_clock_gate u_gate (
                            .clk         (lite_clk),
                            .enable      ((word_write & write_strobe[lane]) | ~lite_rst_n),
                            .test_enable (scan_en),
                            .gated_clk   (lane_clk)
                        );

                        always @(posedge lane_clk) begin
                            if (!lite_rst_n) begin
                                value <= {(LAST - FIRST + 1){1'b0}};
                            end else begin
                                value <= write_data[LAST:FIRST];
                            end
                        end

                        assign shadow_slots[POSITION + LAST - LOW:POSITION + FIRST - LOW] = value;
                    end
                end
            end

            assign slot_table[512 * slot + 416 +: 96] = 96'd0;
        end
    endgenerate

    // READ CHANNELS
    reg         read_address_full;
    reg  [11:2] read_address;
    reg         read_misaligned;

    wire read_address_take = s_axil_arvalid & s_axil_arready;
    wire read_load = ~s_axil_rvalid | s_axil_rready;
    wire read_address_full_next = read_address_take | (read_address_full & ~read_load);
    wire read_valid_next = read_load ? read_address_full : read_valid;

    always @(posedge lite_clk) begin
        if (!lite_rst_n) begin
            read_address_full <= 1'b0;
            read_address_ready <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            read_address_full <= read_address_full_next;
            read_address_ready <= ~read_address_full_next & ~read_valid_next;
            read_valid <= read_valid_next;
        end
    end

    wire read_address_clk;

    swf_clock_gate u_gate_read_address (
        .clk         (lite_clk),
        .enable      (read_address_take | ~lite_rst_n),
        .test_enable (scan_en),
        .gated_clk   (read_address_clk)
    );

    always @(posedge read_address_clk) begin
        if (!lite_rst_n) begin
            read_address <= 10'd0;
            read_misaligned <= 1'b0;
        end else begin
            read_address <= s_axil_araddr[11:2];
            read_misaligned <= |s_axil_araddr[1:0];
        end
    end

    // READ MULTIPLEXER
    // The core values arrive straight from clk flops. The clocks are related,
    // so these are ordinary paths of one clk period.
    wire [2:0] read_slot = read_address[8:6] - 3'd4;
    wire       read_in_slots = (read_address[11:6] >= 6'd4) && (read_address[11:6] <= 6'd11);
    wire [31:0] slot_value = slot_table[32 * {read_slot, read_address[5:2]} +: 32];

    reg [31:0] read_value;
    reg        read_listed;

    always @* begin
        read_value = 32'd0;
        read_listed = 1'b1;
        if (read_misaligned) begin
            read_listed = 1'b0;
        end else if (read_in_slots) begin
            read_value = slot_value;
            read_listed = (read_address[5:2] <= 4'd12);
        end else if (read_address[11:6] == 6'd0) begin
            case (read_address[5:2])
                4'd0:    read_value = BLOCK_ID;
                4'd1:    read_value = {24'd0, committed};
                4'd2:    read_value = {14'd0, status};
                4'd3:    read_value = {16'd0, stray_count};
                4'd4:    read_value = {16'd0, error_count};
                4'd5:    read_value = window_count;
                4'd6:    read_value = {27'd0, look_peak};
                default: read_listed = 1'b0;
            endcase
        end else begin
            read_listed = 1'b0;
        end
    end

    // READ RESPONSE
    wire read_data_clk;

    swf_clock_gate u_gate_read_data (
        .clk         (lite_clk),
        .enable      ((read_load & read_address_full) | ~lite_rst_n),
        .test_enable (scan_en),
        .gated_clk   (read_data_clk)
    );

    always @(posedge read_data_clk) begin
        if (!lite_rst_n) begin
            s_axil_rdata <= 32'd0;
            s_axil_rresp <= OKAY;
        end else begin
            s_axil_rdata <= read_value;
            s_axil_rresp <= read_listed ? OKAY : SLVERR;
        end
    end

endmodule
