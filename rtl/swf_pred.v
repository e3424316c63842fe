// Origin predictor that walks each window's tiles through the tag pipeline and requests the missing ones.
module swf_pred (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // PLACED WINDOWS
    input  wire         window_valid,
    output wire         window_ready,
    input  wire         window_frame_start,
    input  wire [2:0]   window_ref,
    input  wire [11:0]  window_px,
    input  wire [11:0]  window_py,
    input  wire [39:6]  window_base,
    input  wire [19:6]  window_pitch,
    input  wire [11:3]  window_width,
    input  wire [11:3]  window_height,
    output wire         init_done,

    // WINDOW RECORDS
    output wire         record_open,
    output wire [11:0]  record_px,
    output wire [11:0]  record_py,
    output wire [2:0]   record_ref,
    output wire         way_write,
    output wire [3:0]   way_row,
    output wire [4:0]   way_column,
    output wire [2:0]   way_value,
    output wire         record_close,
    output wire [13:0]  record_fill_count,
    input  wire         record_free,
    input  wire         retire,

    // REFILL REQUESTS
    output wire         fill_valid,
    input  wire         fill_ready,
    output wire [39:6]  fill_address,
    output wire         fill_pair,
    output wire [2:0]   fill_column,
    output wire [5:0]   fill_line0,
    output wire [5:0]   fill_line1
);

    localparam [1:0] STATE_INIT  = 2'd0;
    localparam [1:0] STATE_IDLE  = 2'd1;
    localparam [1:0] STATE_SETUP = 2'd2;
    localparam [1:0] STATE_WALK  = 2'd3;

    // Lowest set bit of a way mask.
    function [2:0] lowest_way;
        input [7:0] ways;
        integer index;
        begin
            lowest_way = 3'd0;
            for (index = 7; index >= 0; index = index - 1) begin
                if (ways[index]) begin
                    lowest_way = index[2:0];
                end
            end
        end
    endfunction

    // The older of two unpinned ways, as {unpinned, key, way}, the first on a tie.
    function [10:0] older_entry;
        input [10:0] first;
        input [10:0] second;
        begin
            if (first[10] & (~second[10] | (first[9:3] <= second[9:3]))) begin
                older_entry = first;
            end else begin
                older_entry = second;
            end
        end
    endfunction

    // DECLARATIONS
    reg  [1:0]   state;
    reg          window_open;
    reg          init_complete;

    reg  [2:0]   walk_ref;
    reg          frame_sweep;
    reg  [8:0]   first_tile_x;
    reg          wide_window;
    reg          tall_window;
    reg  [13:0]  pitch;
    reg  [5:0]   window_seq;
    reg  [5:0]   open_count;

    reg  [8:0]   tile_x;
    reg  [8:0]   tile_y;
    reg  [4:0]   column_index;
    reg  [3:0]   row_index;

    reg  [39:6]  row_address;
    reg  [21:0]  pitch_shift;
    reg  [8:0]   multiplier;
    reg  [3:0]   setup_step;

    reg  [5:0]   sweep_count;

    reg          p1_valid;
    reg          p1_walk;
    reg          p1_init;
    reg  [5:0]   p1_set;
    reg  [14:0]  p1_tag;
    reg  [2:0]   p1_tile_x_low;
    reg  [2:0]   p1_tile_y_low;
    reg  [39:6]  p1_address;
    reg  [3:0]   p1_row;
    reg  [4:0]   p1_column;
    reg          p1_last;
    reg  [7:0]   p1_pinned;
    reg          p1_same_set_p2;
    reg          p1_same_set_p3;

    reg          p2_valid;
    reg          p2_walk;
    reg          p2_init;
    reg  [5:0]   p2_set;
    reg  [14:0]  p2_tag;
    reg  [2:0]   p2_tile_x_low;
    reg  [2:0]   p2_tile_y_low;
    reg  [39:6]  p2_address;
    reg  [3:0]   p2_row;
    reg  [4:0]   p2_column;
    reg          p2_last;
    reg  [2:0]   p2_way;
    reg          p2_miss;
    reg  [7:0]   p2_clear;

    reg  [7:0]   p3_tag_write;
    reg  [7:0]   p3_pin;
    reg  [7:0]   p3_clear;
    reg  [14:0]  p3_tag;

    reg  [13:0]  fill_count;
    reg  [5:0]   retire_count;

    reg          pending_valid;
    reg  [39:6]  pending_address;
    reg  [5:0]   pending_set;
    reg  [2:0]   pending_way;
    reg  [2:0]   pending_ref;
    reg  [8:0]   pending_tile_x;
    reg  [8:0]   pending_tile_y;

    reg  [5:0]   scrub_set;

    wire [511:0]  pinned_flags;
    wire [3071:0] line_seqs;
    wire [191:0]  victim_hints;

    // WINDOW ACCEPT
    wire         accept = window_valid & window_ready;
    wire         column_end = wide_window ? (column_index == 5'd16) : (column_index == 5'd15);
    wire         row_end = tall_window ? (row_index == 4'd10) : (row_index == 4'd9);
    wire         tile_last = column_end & row_end;
    wire         sweep_last = (sweep_count == 6'd63);

    assign window_ready = init_complete & (state == STATE_IDLE) & ~window_open & record_free;
    assign init_done = init_complete;

    assign record_open = accept;
    assign record_px = window_px;
    assign record_py = window_py;
    assign record_ref = window_ref;

    // P0 ENTRY
    wire         p0_walk = (state == STATE_WALK);
    wire         p0_init = (state == STATE_INIT);
    wire         p0_valid = p0_walk | p0_init | ((state == STATE_SETUP) & frame_sweep);
    wire [2:0]   walk_column = tile_x[2:0] + {walk_ref[0], 1'b0};
    wire [2:0]   walk_row = tile_y[2:0] + tile_x[5:3] + {tile_x[4:3], 1'b0};
    wire [5:0]   p0_set = p0_walk ? {walk_column, walk_row} : sweep_count;
    wire [14:0]  p0_tag = {walk_ref, tile_x[8:3], tile_y[8:3]};
    wire         p0_last = p0_walk ? tile_last : sweep_last;
    wire [39:6]  p0_address = row_address + {29'd0, column_index};
    wire [7:0]   p0_pinned = pinned_flags[{p0_set, 3'd0} +: 8];
    wire [7:0]   scrub_clear;
    wire [7:0]   scrub_clear_p0 = (scrub_set == p0_set) ? scrub_clear : 8'd0;

    // STAGE CONTROL
    // A walk lookup that finds every way of its set pinned holds P1 and
    // rereads the set. P0 waits even when that lookup hits, so that the stall
    // is known before the tag data arrives.
    wire         p2_sweep = ~p2_walk & ~p2_init;
    wire         p2_blocked = p2_walk & p2_miss & pending_valid & ~fill_ready;
    wire         p2_hold = p2_valid & p2_blocked;
    wire         p2_fire = p2_valid & ~p2_blocked;
    wire         all_pinned;
    wire         hit;
    wire         pin_stall = p1_valid & p1_walk & all_pinned;
    wire         stall = p2_hold | pin_stall;
    wire         p1_advance = p1_valid & ~p2_hold & ~(p1_walk & all_pinned & ~hit);
    wire         p0_advance = p0_valid & ~stall;

    // WALKER STATE
    wire         setup_done = (setup_step == 4'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= STATE_INIT;
        end else begin
            case (state)
                STATE_INIT: begin
                    if (p0_advance & sweep_last) begin
                        state <= STATE_IDLE;
                    end
                end
                STATE_IDLE: begin
                    if (accept) begin
                        state <= STATE_SETUP;
                    end
                end
                STATE_SETUP: begin
                    if (setup_done & ~frame_sweep) begin
                        state <= STATE_WALK;
                    end
                end
                default: begin
                    if (p0_advance & tile_last) begin
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    wire         record_closing = p2_fire & p2_walk & p2_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            window_open <= 1'b0;
            init_complete <= 1'b0;
        end else begin
            window_open <= accept | (window_open & ~record_closing);
            init_complete <= init_complete | (p2_fire & p2_init & p2_last);
        end
    end

    // WINDOW REGISTERS
    wire         window_clock;

    swf_clock_gate u_window_gate (
        .clk         (clk),
        .enable      (accept | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (window_clock)
    );

    always @(posedge window_clock) begin
        if (!rst_n) begin
            open_count <= 6'd0;
        end else begin
            open_count <= open_count + 6'd1;
        end
        walk_ref <= window_ref;
        first_tile_x <= window_px[11:3];
        wide_window <= (window_px[2:0] != 3'd0);
        tall_window <= (window_py[2:0] != 3'd0);
        pitch <= window_pitch;
        window_seq <= open_count;
    end

    // SWEEP COUNTER
    wire         sweep_clock;
    wire         sweep_advance = p0_advance & ~p0_walk;

    swf_clock_gate u_sweep_gate (
        .clk         (clk),
        .enable      (sweep_advance | accept | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (sweep_clock)
    );

    always @(posedge sweep_clock) begin
        if (!rst_n) begin
            sweep_count <= 6'd0;
            frame_sweep <= 1'b0;
        end else if (accept) begin
            frame_sweep <= window_frame_start;
        end else begin
            sweep_count <= sweep_count + 6'd1;
            frame_sweep <= frame_sweep & ~sweep_last;
        end
    end

    // TILE POSITION
    wire         walk_advance = p0_advance & p0_walk;
    wire         position_clock;

    swf_clock_gate u_position_gate (
        .clk         (clk),
        .enable      (walk_advance | accept | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (position_clock)
    );

    always @(posedge position_clock) begin
        if (accept) begin
            tile_x <= window_px[11:3];
            tile_y <= window_py[11:3];
            column_index <= 5'd0;
            row_index <= 4'd0;
        end else if (column_end) begin
            tile_x <= first_tile_x;
            tile_y <= tile_y + 9'd1;
            column_index <= 5'd0;
            row_index <= row_index + 4'd1;
        end else begin
            tile_x <= tile_x + 9'd1;
            column_index <= column_index + 5'd1;
        end
    end

    // ROW ADDRESS
    // The row address starts at base + ty0 pitch + tx0, formed by shift and
    // add in the setup steps, and then steps by one pitch per tile row.
    wire         multiply_step = (state == STATE_SETUP) & (setup_step > 4'd1);
    wire         offset_step = (state == STATE_SETUP) & (setup_step == 4'd1);
    wire         row_step = walk_advance & column_end;
    wire [39:6]  addend = multiply_step ? (multiplier[0] ? {12'd0, pitch_shift} : 34'd0)
                        : offset_step ? {25'd0, first_tile_x}
                        : {20'd0, pitch};
    wire [39:6]  row_sum = row_address + addend;
    wire         address_clock;

    swf_clock_gate u_address_gate (
        .clk         (clk),
        .enable      (accept | multiply_step | offset_step | row_step | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (address_clock)
    );

    always @(posedge address_clock) begin
        if (!rst_n) begin
            setup_step <= 4'd0;
        end else if (accept) begin
            setup_step <= 4'd10;
        end else if (!setup_done) begin
            setup_step <= setup_step - 4'd1;
        end
        if (accept) begin
            row_address <= window_base;
            pitch_shift <= {8'd0, window_pitch};
            multiplier <= window_py[11:3];
        end else begin
            row_address <= row_sum;
            pitch_shift <= {pitch_shift[20:0], 1'b0};
            multiplier <= {1'b0, multiplier[8:1]};
        end
    end

    // P1 TAG READ
    wire [63:0]  tag_word0;
    wire [63:0]  tag_word1;
    wire [127:0] tag_words = {tag_word1, tag_word0};
    wire [5:0]   read_set = stall ? p1_set : p0_set;

    // P2 operations, as seen by the bypasses
    wire [7:0]   p2_way_select = 8'd1 << p2_way;
    wire [7:0]   p2_tag_write = (p2_walk & p2_miss) ? p2_way_select : 8'd0;
    wire [7:0]   p2_pin = p2_walk ? p2_way_select : 8'd0;
    wire [7:0]   p2_clear_all = p2_init ? 8'hff : (p2_sweep ? p2_clear : 8'd0);

    wire         p2_tag_equal = (p2_tag == p1_tag);
    wire         p3_tag_equal = (p3_tag == p1_tag);
    wire         p2_camera_equal = (p2_tag[14:13] == p1_tag[14:13]);
    wire         p3_camera_equal = (p3_tag[14:13] == p1_tag[14:13]);

    wire [7:0]   way_valid;
    wire [7:0]   way_match;
    wire [7:0]   way_camera;
    wire [119:0] way_tags;

    genvar way;
    genvar other;
    generate
        for (way = 0; way < 8; way = way + 1) begin : g_way
            wire [15:0] stored = tag_words[16 * way +: 16];
            wire        write_p2 = p1_same_set_p2 & p2_tag_write[way];
            wire        clear_p2 = p1_same_set_p2 & p2_clear_all[way];
            wire        write_p3 = p1_same_set_p3 & p3_tag_write[way];
            wire        clear_p3 = p1_same_set_p3 & p3_clear[way];
            wire        forced = write_p2 | clear_p2 | write_p3 | clear_p3;
            wire        forced_valid = write_p2 | (~clear_p2 & write_p3);
            wire        forced_match = write_p2 ? p2_tag_equal : (~clear_p2 & write_p3 & p3_tag_equal);
            wire        forced_camera = write_p2 ? p2_camera_equal : (~clear_p2 & write_p3 & p3_camera_equal);

            assign way_valid[way] = forced ? forced_valid : stored[15];
            assign way_match[way] = forced ? forced_match : (stored == {1'b1, p1_tag});
            assign way_camera[way] = forced ? forced_camera : (stored[14:13] == p1_tag[14:13]);
            assign way_tags[15 * way +: 15] = write_p2 ? p2_tag : (write_p3 ? p3_tag : stored[14:0]);
        end
    endgenerate

    // Pins of the set with the two writes that the flops do not show yet
    wire [7:0]   pin_p2 = p1_same_set_p2 ? p2_pin : 8'd0;
    wire [7:0]   pin_p3 = p1_same_set_p3 ? p3_pin : 8'd0;
    wire [7:0]   pinned_now = p1_pinned | pin_p2 | pin_p3;
    wire [7:0]   unpinned = ~pinned_now;
    wire [7:0]   invalid_unpinned = ~way_valid & unpinned;

    assign all_pinned = &pinned_now;

    // Victim hint of the set
    // The scrubber names the oldest unpinned way of each set it visits. A
    // miss takes that way, or the next unpinned way after it when a pin has
    // taken it since the visit.
    wire [2:0]   p1_hint = victim_hints[3 * p1_set +: 3];
    wire [15:0]  unpinned_twice = {unpinned, unpinned};
    wire [7:0]   unpinned_rotated = unpinned_twice[{1'b0, p1_hint} +: 8];
    wire [2:0]   hint_way = p1_hint + lowest_way(unpinned_rotated);

    // Hit, victim and sweep result
    assign hit = |way_match;

    wire [2:0]   victim = (|invalid_unpinned) ? lowest_way(invalid_unpinned) : hint_way;
    wire [2:0]   p1_way = hit ? lowest_way(way_match) : victim;
    wire [7:0]   p1_clear = way_valid & way_camera;

    // P1 REGISTERS
    wire         p1_clock;
    wire [7:0]   scrub_clear_p1 = (scrub_set == p1_set) ? scrub_clear : 8'd0;
    wire [7:0]   pin_p2_landing = (p2_fire & p1_same_set_p2) ? p2_pin : 8'd0;
    wire [7:0]   held_pinned = ((p1_pinned | pin_p3) & ~scrub_clear_p1) | pin_p2_landing;

    swf_clock_gate u_p1_gate (
        .clk         (clk),
        .enable      (p0_advance | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (p1_clock)
    );

    always @(posedge p1_clock) begin
        p1_walk <= p0_walk;
        p1_init <= p0_init;
        p1_set <= p0_set;
        p1_tag <= p0_tag;
        p1_tile_x_low <= tile_x[2:0];
        p1_tile_y_low <= tile_y[2:0];
        p1_address <= p0_address;
        p1_row <= row_index;
        p1_column <= column_index;
        p1_last <= p0_last;
    end

    // The pin mask and the bypass selects are refreshed in every cycle.
    always @(posedge clk) begin
        if (!rst_n) begin
            p1_valid <= 1'b0;
            p1_same_set_p2 <= 1'b0;
            p1_same_set_p3 <= 1'b0;
            p1_pinned <= 8'd0;
        end else if (p0_advance) begin
            p1_valid <= 1'b1;
            p1_same_set_p2 <= p1_valid & (p0_set == p1_set);
            p1_same_set_p3 <= p2_valid & (p0_set == p2_set);
            p1_pinned <= p0_pinned & ~scrub_clear_p0;
        end else begin
            p1_valid <= p1_valid & ~p1_advance;
            p1_same_set_p2 <= p2_hold & p1_same_set_p2;
            p1_same_set_p3 <= p2_fire & p1_same_set_p2;
            p1_pinned <= held_pinned;
        end
    end

    // P2 REGISTERS
    wire         p2_clock;

    swf_clock_gate u_p2_gate (
        .clk         (clk),
        .enable      ((p1_valid & ~p2_hold) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (p2_clock)
    );

    always @(posedge p2_clock) begin
        p2_walk <= p1_walk;
        p2_init <= p1_init;
        p2_set <= p1_set;
        p2_tag <= p1_tag;
        p2_tile_x_low <= p1_tile_x_low;
        p2_tile_y_low <= p1_tile_y_low;
        p2_address <= p1_address;
        p2_row <= p1_row;
        p2_column <= p1_column;
        p2_last <= p1_last;
        p2_way <= p1_way;
        p2_miss <= ~hit;
        p2_clear <= p1_clear;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            p2_valid <= 1'b0;
        end else begin
            p2_valid <= p2_hold | p1_advance;
        end
    end

    // P2 TAG WRITE
    wire [63:0]  write_data = p2_walk ? {4{1'b1, p2_tag}} : 64'd0;
    wire [127:0] write_mask;

    generate
        for (way = 0; way < 8; way = way + 1) begin : g_mask
            wire whole = p2_tag_write[way] | p2_init;
            assign write_mask[16 * way +: 16] = whole ? 16'hffff : {p2_clear_all[way], 15'd0};
        end
    endgenerate

    wire         write0 = p2_fire & (|write_mask[63:0]);
    wire         write1 = p2_fire & (|write_mask[127:64]);

    swf_rf_64x64 u_tag0 (
        .clk           (clk),
        .read_enable   (p0_valid | p1_valid),
        .read_address  (read_set),
        .read_data     (tag_word0),
        .write_enable  (write0),
        .write_address (p2_set),
        .write_mask    (write_mask[63:0]),
        .write_data    (write_data)
    );

    swf_rf_64x64 u_tag1 (
        .clk           (clk),
        .read_enable   (p0_valid | p1_valid),
        .read_address  (read_set),
        .read_data     (tag_word1),
        .write_enable  (write1),
        .write_address (p2_set),
        .write_mask    (write_mask[127:64]),
        .write_data    (write_data)
    );

    // P3 LANDED WRITE
    wire         p3_clock;

    swf_clock_gate u_p3_gate (
        .clk         (clk),
        .enable      (p2_fire | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (p3_clock)
    );

    always @(posedge p3_clock) begin
        p3_tag_write <= p2_tag_write;
        p3_pin <= p2_pin;
        p3_clear <= p2_clear_all;
        p3_tag <= p2_tag;
    end

    // WAY MAP AND RECORD CLOSE
    wire         allocate = p2_fire & p2_walk & p2_miss;

    assign way_write = p2_fire & p2_walk;
    assign way_row = p2_row;
    assign way_column = p2_column;
    assign way_value = p2_way;
    assign record_close = record_closing;
    assign record_fill_count = fill_count + {13'd0, p2_miss};

    // ALLOCATION COUNTERS
    wire         allocate_clock;

    swf_clock_gate u_allocate_gate (
        .clk         (clk),
        .enable      (allocate | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (allocate_clock)
    );

    always @(posedge allocate_clock) begin
        if (!rst_n) begin
            fill_count <= 14'd0;
        end else begin
            fill_count <= fill_count + 14'd1;
        end
    end

    // REFILL REQUESTS
    // A miss waits in the pending register, so that the next lookup's miss can
    // join it when it is the right-hand neighbour in the same tile row. A miss
    // that finds the pending request not yet taken by the refill queue holds P2.
    wire [8:0]   p2_tile_x = {p2_tag[11:6], p2_tile_x_low};
    wire [8:0]   p2_tile_y = {p2_tag[5:0], p2_tile_y_low};
    wire         neighbour = (p2_tag[14:12] == pending_ref)
                           & (p2_tile_y == pending_tile_y)
                           & (p2_tile_x == pending_tile_x + 9'd1)
                           & (pending_address[11:6] != 6'h3f);
    wire         pairable = pending_valid & p2_valid & p2_walk & p2_miss & neighbour;
    wire         pending_load = allocate & ~pairable;
    wire         pending_clock;

    assign fill_valid = pending_valid;
    assign fill_address = pending_address;
    assign fill_pair = pairable;
    assign fill_column = pending_set[5:3];
    assign fill_line0 = {pending_set[2:0], pending_way};
    assign fill_line1 = {p2_set[2:0], p2_way};

    always @(posedge clk) begin
        if (!rst_n) begin
            pending_valid <= 1'b0;
        end else begin
            pending_valid <= pending_load | (pending_valid & ~fill_ready);
        end
    end

    swf_clock_gate u_pending_gate (
        .clk         (clk),
        .enable      (pending_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (pending_clock)
    );

    always @(posedge pending_clock) begin
        pending_address <= p2_address;
        pending_set <= p2_set;
        pending_way <= p2_way;
        pending_ref <= p2_tag[14:12];
        pending_tile_x <= p2_tile_x;
        pending_tile_y <= p2_tile_y;
    end

    // RETIRE COUNT
    wire         retire_clock;

    swf_clock_gate u_retire_gate (
        .clk         (clk),
        .enable      (retire | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (retire_clock)
    );

    always @(posedge retire_clock) begin
        if (!rst_n) begin
            retire_count <= 6'd0;
        end else begin
            retire_count <= retire_count + 6'd1;
        end
    end

    // SCRUBBER
    // A pin is live when its window lies between the oldest unretired window
    // and the newest opened one, both counted modulo 64.
    wire [5:0]   live_span = open_count - retire_count;
    wire [7:0]   scrub_pinned = pinned_flags[{scrub_set, 3'd0} +: 8];
    wire [47:0]  scrub_seqs = line_seqs[48 * scrub_set +: 48];
    wire [63:0]  scrub_select = 64'd1 << scrub_set;

    always @(posedge clk) begin
        if (!rst_n) begin
            scrub_set <= 6'd0;
        end else begin
            scrub_set <= scrub_set + 6'd1;
        end
    end

    generate
        for (way = 0; way < 8; way = way + 1) begin : g_scrub
            wire [5:0] age = scrub_seqs[6 * way +: 6] - retire_count;
            assign scrub_clear[way] = scrub_pinned[way] & (age >= live_span);
        end
    endgenerate

    // Oldest unpinned way of the visited set
    // A line cleared at an earlier visit holds the window number of its clear,
    // and one cleared now that of its last pin. The first kind retired before
    // the second and is older. Within each kind a smaller number relative to
    // the next window to open is older, and a tie goes to the lower way.
    wire [7:0]   scrub_free = ~(scrub_pinned & ~scrub_clear);
    wire [87:0]  scrub_entries;

    generate
        for (way = 0; way < 8; way = way + 1) begin : g_entry
            localparam [2:0] WAY_INDEX = way;

            wire [5:0] number = scrub_seqs[6 * way +: 6] - open_count;
            assign scrub_entries[11 * way +: 11] = {scrub_free[way], scrub_clear[way], number, WAY_INDEX};
        end
    endgenerate

    wire [10:0]  pair01 = older_entry(scrub_entries[0 +: 11], scrub_entries[11 +: 11]);
    wire [10:0]  pair23 = older_entry(scrub_entries[22 +: 11], scrub_entries[33 +: 11]);
    wire [10:0]  pair45 = older_entry(scrub_entries[44 +: 11], scrub_entries[55 +: 11]);
    wire [10:0]  pair67 = older_entry(scrub_entries[66 +: 11], scrub_entries[77 +: 11]);
    wire [10:0]  quad0 = older_entry(pair01, pair23);
    wire [10:0]  quad1 = older_entry(pair45, pair67);
    wire [10:0]  scrub_oldest = older_entry(quad0, quad1);

    // The hint is written one cycle after the visit, to keep the compare off
    // the hint registers' inputs. The scrubber has moved on to the next set
    // by then, so that set's select marks the visited one.
    reg  [2:0]   scrub_hint;

    always @(posedge clk) begin
        scrub_hint <= scrub_oldest[2:0];
    end

    // PIN TABLE
    wire         pin_write = p2_fire & p2_walk;
    wire [63:0]  pin_set_select = pin_write ? (64'd1 << p2_set) : 64'd0;

    genvar set;
    generate
        for (set = 0; set < 64; set = set + 1) begin : g_hint
            wire       hint_clock;
            reg  [2:0] hint;

            swf_clock_gate u_gate (
                .clk         (clk),
                .enable      (scrub_select[(set + 1) % 64] | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (hint_clock)
            );

            always @(posedge hint_clock) begin
                hint <= scrub_hint;
            end

            assign victim_hints[3 * set +: 3] = hint;
        end
    endgenerate

    genvar line;
    generate
        for (line = 0; line < 512; line = line + 1) begin : g_line
            wire       pin_line = pin_set_select[line / 8] & p2_way_select[line % 8];
            wire       clear_line = scrub_select[line / 8] & scrub_clear[line % 8];
            wire       line_clock;
            reg        pinned;
            reg  [5:0] seq;

            swf_clock_gate u_gate (
                .clk         (clk),
                .enable      (pin_line | clear_line | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (line_clock)
            );

            // A pin in P2 wins over the scrubber's clear in the same cycle.
            always @(posedge line_clock) begin
                if (!rst_n) begin
                    pinned <= 1'b0;
                end else begin
                    pinned <= pin_line;
                end
                seq <= window_seq;
            end

            assign pinned_flags[line] = pinned;
            assign line_seqs[6 * line +: 6] = seq;
        end
    endgenerate

    // CHECKS
    // No set holds two valid ways with one tag, as P1 sees it with both
    // bypasses, which is the set that P2's write lands in. The check waits for
    // a known reset, so that a four-state start does not trip it.
    wire [63:0] duplicate_pairs;

    generate
        for (way = 0; way < 8; way = way + 1) begin : g_first
            for (other = 0; other < 8; other = other + 1) begin : g_second
                if (other > way) begin : g_pair
                    assign duplicate_pairs[8 * way + other] = way_valid[way] & way_valid[other]
                                                            & (way_tags[15 * way +: 15] == way_tags[15 * other +: 15]);
                end else begin : g_none
                    assign duplicate_pairs[8 * way + other] = 1'b0;
                end
            end
        end
    endgenerate

    one_way_per_tile: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        !(p1_valid & ~p1_init & (|duplicate_pairs)));

endmodule
