// Row read sequencer that starts each window once its fills are done and issues its bank reads.
module swf_seq (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // HEAD RECORD
    input  wire         head_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0]  head_px,
    input  wire [11:0]  head_py,
    input  wire [2:0]   head_ref,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [13:0]  head_fill_count,
    input  wire [50:0]  map_ways,
    output wire         head_pop,
    output wire [3:0]   map_row,
    output wire         retire,

    // FILLS
    input  wire [13:0]  done_count,

    // BANK READS
    output wire         read_valid,
    output wire         read_parity,
    output wire [7:0]   read_columns,
    output wire [63:0]  read_address,
    output wire [7:0]   read_first_column,  // one-hot bank column of the beat's first tile
    output wire [2:0]   read_byte_shift,
    output wire         read_last,

    // ALIGNER CREDIT
    input  wire         credit_return
);

    // The output register and six skid entries hold every beat in flight.
    // Seven credits cover the loop from issue to the returned credit.
    localparam [2:0] CREDITS = 3'd7;
    localparam [6:0] LAST_ROW = 7'd79;
    localparam [6:0] LAST_TILE_ROW_START = 7'd72;

    wire reset_active = ~rst_n;

    // STATE
    reg         generating;  // the generator still has beats of a window to produce
    reg         head_next;  // the head record has not been started yet
    reg         head_ready;  // head fills done and its first way map row on map_ways
    reg  [2:0]  credit_count;
    reg         retire_pulse;

    reg  [5:0]  window_tile_x;  // tx0[5:0]
    reg  [2:0]  window_byte_shift;
    reg         window_ref_odd;

    reg  [1:0]  beat_index;
    reg  [6:0]  row;
    reg  [2:0]  row_in_tile;
    reg  [2:0]  tile_row_y;  // ty[2:0] of the current tile row
    reg  [3:0]  next_map_row;

    reg  [50:0] row_ways;

    reg         beat_valid;
    reg         beat_parity;
    reg  [7:0]  beat_columns;
    reg  [63:0] beat_address;
    reg  [7:0]  beat_first_column;
    reg  [2:0]  beat_byte_shift;
    reg         beat_last;

    // ISSUE AND CREDIT
    wire credit_available = (credit_count != 3'd0);
    wire issue = beat_valid & credit_available;
    wire advance = ~beat_valid | issue;
    wire step = advance & generating;

    always @(posedge clk) begin
        if (!rst_n)
            credit_count <= CREDITS;
        else
            credit_count <= credit_count + {2'b00, credit_return} - {2'b00, issue};
    end

    // POSITION
    wire last_beat = (row == LAST_ROW) & (beat_index == 2'd3);
    wire tile_row_end = (beat_index == 2'd3) & (row_in_tile == 3'd7);
    wire row_advance = step & tile_row_end & ~last_beat;

    // The head record is released as soon as the last tile row of its way map
    // is loaded, so that the next head's first row can be fetched before this
    // window ends.
    wire pop = row_advance & (row + 7'd1 >= LAST_TILE_ROW_START);

    // WINDOW START
    wire [13:0] fill_margin = done_count - head_fill_count;
    wire fills_done = (fill_margin < 14'h2000);
    wire start = head_ready & (~generating | (step & last_beat));

    always @(posedge clk) begin
        if (!rst_n) begin
            generating <= 1'b0;
            head_next <= 1'b1;
            head_ready <= 1'b0;
        end else begin
            if (start)
                generating <= 1'b1;
            else if (step & last_beat)
                generating <= 1'b0;

            if (pop)
                head_next <= 1'b1;
            else if (start)
                head_next <= 1'b0;

            head_ready <= head_valid & head_next & ~start & fills_done;
        end
    end

    // WINDOW CONSTANTS
    wire constants_clock;

    swf_clock_gate u_constants_gate (
        .clk         (clk),
        .enable      (start | reset_active),
        .test_enable (scan_en),
        .gated_clk   (constants_clock)
    );

    always @(posedge constants_clock) begin
        window_tile_x <= head_px[8:3];
        window_byte_shift <= head_px[2:0];
        window_ref_odd <= head_ref[0];
    end

    // POSITION COUNTERS
    wire counters_clock;

    swf_clock_gate u_counters_gate (
        .clk         (clk),
        .enable      (start | step | reset_active),
        .test_enable (scan_en),
        .gated_clk   (counters_clock)
    );

    always @(posedge counters_clock) begin
        if (!rst_n) begin
            next_map_row <= 4'd0;
        end else if (start) begin
            beat_index <= 2'd0;
            row <= 7'd0;
            row_in_tile <= head_py[2:0];
            tile_row_y <= head_py[5:3];
            next_map_row <= 4'd1;
        end else begin
            beat_index <= beat_index + 2'd1;
            if (beat_index == 2'd3) begin
                row <= row + 7'd1;
                row_in_tile <= row_in_tile + 3'd1;
            end
            if (row_advance) begin
                tile_row_y <= tile_row_y + 3'd1;
                next_map_row <= pop ? 4'd0 : next_map_row + 4'd1;
            end
        end
    end

    // WAY MAP ROW
    wire ways_clock;

    swf_clock_gate u_ways_gate (
        .clk         (clk),
        .enable      (start | row_advance | reset_active),
        .test_enable (scan_en),
        .gated_clk   (ways_clock)
    );

    always @(posedge ways_clock) begin
        row_ways <= map_ways;
    end

    // LANES
    // Lane i of a beat reads window tile column 4k + i.
    wire [39:0] lane_address;
    wire        fifth_tile = (window_byte_shift != 3'd0);
    wire [2:0]  first_column = window_tile_x[2:0] + {beat_index[0], 2'b00} + {window_ref_odd, 1'b0};

    genvar lane;
    generate
        for (lane = 0; lane < 5; lane = lane + 1) begin : g_lane
            localparam [4:0] LANE = lane;
            wire [4:0] tile_column = {1'b0, beat_index, 2'b00} + LANE;
            /* verilator lint_off UNUSEDSIGNAL */
            wire [5:0] tile_x = window_tile_x + {1'b0, tile_column};
            /* verilator lint_on UNUSEDSIGNAL */
            wire [2:0] tile_group = tile_x[5:3];
            wire [2:0] set_row = tile_row_y + tile_group + {tile_group[1:0], 1'b0};
            wire [2:0] way = row_ways[3 * tile_column +: 3];

            assign lane_address[8 * lane +: 8] = {set_row, way, row_in_tile[2:1]};
        end
    endgenerate

    // BANK COLUMNS
    wire [63:0] lane_address_wide = {24'd0, lane_address};
    wire [7:0]  next_columns;
    wire [63:0] next_address;

    genvar column;
    generate
        for (column = 0; column < 8; column = column + 1) begin : g_column
            localparam [2:0] COLUMN = column;
            wire [2:0] column_lane = COLUMN - first_column;

            assign next_columns[column] = (column_lane < 3'd4) | ((column_lane == 3'd4) & fifth_tile);
            assign next_address[8 * column +: 8] = lane_address_wide[8 * column_lane +: 8];
        end
    endgenerate

    // BEAT REGISTER
    wire beat_clock;

    swf_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (advance | reset_active),
        .test_enable (scan_en),
        .gated_clk   (beat_clock)
    );

    always @(posedge beat_clock) begin
        if (!rst_n)
            beat_valid <= 1'b0;
        else
            beat_valid <= generating;
        beat_parity <= row_in_tile[0];
        beat_columns <= next_columns;
        beat_address <= next_address;
        beat_first_column <= 8'd1 << first_column;
        beat_byte_shift <= window_byte_shift;
        beat_last <= last_beat;
    end

    // RETIRE
    always @(posedge clk) begin
        if (!rst_n)
            retire_pulse <= 1'b0;
        else
            retire_pulse <= issue & beat_last;
    end

    // OUTPUTS
    assign head_pop = pop;
    assign map_row = next_map_row;
    assign retire = retire_pulse;

    assign read_valid = issue;
    assign read_parity = beat_parity;
    assign read_columns = beat_columns;
    assign read_address = beat_address;
    assign read_first_column = beat_first_column;
    assign read_byte_shift = beat_byte_shift;
    assign read_last = beat_last;

endmodule
