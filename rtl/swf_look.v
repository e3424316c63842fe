// Lookahead queue of window records, each with the way map of its tiles.
module swf_look #(
    parameter LOOKAHEAD = 16
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // FROM THE PREDICTOR
    input  wire         record_open,
    input  wire [11:0]  record_px,
    input  wire [11:0]  record_py,
    input  wire [2:0]   record_ref,
    input  wire         way_write,
    input  wire [3:0]   way_row,
    input  wire [4:0]   way_column,
    input  wire [2:0]   way_value,
    input  wire         record_close,
    input  wire [13:0]  record_fill_count,
    output wire         record_free,

    // TO THE SEQUENCER
    output wire         head_valid,
    output wire [11:0]  head_px,
    output wire [11:0]  head_py,
    output wire [2:0]   head_ref,
    output wire [13:0]  head_fill_count,
    input  wire [3:0]   map_row,
    output wire [50:0]  map_ways,
    input  wire         head_pop,

    // STATUS
    output wire [4:0]   look_peak
);

    localparam INDEX_BITS = $clog2(LOOKAHEAD);
    localparam [INDEX_BITS-1:0] LAST_INDEX = LOOKAHEAD[INDEX_BITS-1:0] - 1'b1;
    localparam ROWS = 11;
    localparam COLUMNS = 17;
    localparam ROW_BITS = 3 * COLUMNS;
    localparam [4:0] CAPACITY = LOOKAHEAD[4:0];

    // POINTERS AND COUNTS
    reg  [INDEX_BITS-1:0] head;
    reg  [INDEX_BITS-1:0] tail;
    reg  [INDEX_BITS-1:0] write_index;
    reg  [4:0]            used;
    reg  [4:0]            closed;
    reg  [4:0]            peak;

    wire [INDEX_BITS-1:0] head_next = (head == LAST_INDEX) ? {INDEX_BITS{1'b0}} : head + 1'b1;
    wire [INDEX_BITS-1:0] tail_next = (tail == LAST_INDEX) ? {INDEX_BITS{1'b0}} : tail + 1'b1;
    wire                  pop = head_pop & head_valid;

    always @(posedge clk) begin
        if (!rst_n) begin
            head <= {INDEX_BITS{1'b0}};
            tail <= {INDEX_BITS{1'b0}};
            write_index <= {INDEX_BITS{1'b0}};
            used <= 5'd0;
            closed <= 5'd0;
            peak <= 5'd0;
        end else begin
            if (pop) begin
                head <= head_next;
            end
            if (record_open) begin
                tail <= tail_next;
                write_index <= tail;
            end
            used <= used + {4'd0, record_open} - {4'd0, pop};
            closed <= closed + {4'd0, record_close} - {4'd0, pop};
            if (used > peak) begin
                peak <= used;
            end
        end
    end

    assign record_free = (used < CAPACITY);
    assign head_valid = (closed != 5'd0);
    assign look_peak = peak;

    // ROW STAGING
    // Every way write stores the whole tile row of the open record from the
    // staging row, so that a record row needs no write mask. Columns that the
    // walk has not reached yet hold older values until it does.
    reg  [ROW_BITS-1:0] staging;
    wire [ROW_BITS-1:0] staging_next;
    wire                staging_clock;

    genvar column;
    generate
        for (column = 0; column < COLUMNS; column = column + 1) begin : g_column
            localparam [4:0] COLUMN_INDEX = column;

            assign staging_next[3 * column +: 3] = (way_column == COLUMN_INDEX) ? way_value : staging[3 * column +: 3];
        end
    endgenerate

    swf_clock_gate u_staging_gate (
        .clk         (clk),
        .enable      (way_write | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (staging_clock)
    );

    always @(posedge staging_clock) begin
        staging <= staging_next;
    end

    // RECORDS
    wire [26:0]           origin_flat [0:LOOKAHEAD-1];
    wire [13:0]           count_flat [0:LOOKAHEAD-1];
    wire [ROWS*ROW_BITS-1:0] map_flat [0:LOOKAHEAD-1];

    genvar record;
    genvar row;
    generate
        for (record = 0; record < LOOKAHEAD; record = record + 1) begin : g_record
            localparam [INDEX_BITS-1:0] RECORD_INDEX = record;

            wire        opening = record_open & (tail == RECORD_INDEX);
            wire        writing = (write_index == RECORD_INDEX);
            wire        origin_clock;
            wire        count_clock;
            reg  [26:0] origin;
            reg  [13:0] fill_count;

            swf_clock_gate u_origin_gate (
                .clk         (clk),
                .enable      (opening | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (origin_clock)
            );

            always @(posedge origin_clock) begin
                origin <= {record_ref, record_py, record_px};
            end

            swf_clock_gate u_count_gate (
                .clk         (clk),
                .enable      ((record_close & writing) | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (count_clock)
            );

            always @(posedge count_clock) begin
                fill_count <= record_fill_count;
            end

            assign origin_flat[record] = origin;
            assign count_flat[record] = fill_count;

            for (row = 0; row < ROWS; row = row + 1) begin : g_row
                localparam [3:0] ROW_INDEX = row;

                wire                row_clock;
                reg  [ROW_BITS-1:0] ways;

                swf_clock_gate u_row_gate (
                    .clk         (clk),
                    .enable      ((way_write & writing & (way_row == ROW_INDEX)) | ~rst_n),
                    .test_enable (scan_en),
                    .gated_clk   (row_clock)
                );

                always @(posedge row_clock) begin
                    ways <= staging_next;
                end

                assign map_flat[record][ROW_BITS * row +: ROW_BITS] = ways;
            end
        end
    endgenerate

    // HEAD RECORD
    wire [26:0] head_origin = origin_flat[head];
    wire [ROWS*ROW_BITS-1:0] head_map = map_flat[head];
    reg  [ROW_BITS-1:0] map_ways_q;

    assign head_px = head_origin[11:0];
    assign head_py = head_origin[23:12];
    assign head_ref = head_origin[26:24];
    assign head_fill_count = count_flat[head];

    always @(posedge clk) begin
        map_ways_q <= head_map[ROW_BITS * map_row +: ROW_BITS];
    end

    assign map_ways = map_ways_q;

endmodule
