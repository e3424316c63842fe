diff --git a/rtl/swf_align.v b/rtl/swf_align.v
index 05de283..6b53348 100644
--- a/rtl/swf_align.v
+++ b/rtl/swf_align.v
@@ -7,7 +7,9 @@ module swf_align (
     // CAPTURED COLUMNS
     input  wire          capture_valid,
     input  wire [511:0]  capture_data,
-    input  wire [7:0]    capture_first_column,
+    input  wire [14:0]   capture_lane_columns,
+    input  wire [4:0]    capture_lane_west,
+    input  wire [4:0]    capture_lane_east,
     input  wire [2:0]    capture_byte_shift,
     input  wire          capture_last,
     output wire          credit_return,
@@ -27,16 +29,25 @@ module swf_align (
     wire reset_active = ~rst_n;
 
     // LANE ROTATE
-    // Lane i takes bank column first + i, with the first column one-hot.
+    // Each lane takes its own bank column. A lane west of the picture repeats
+    // the first pixel of its word and a lane east of it the last pixel.
     reg [319:0] lane_data;
+    reg [63:0]  lane_word;
     integer lane;
     integer column;
+    integer pixel;
 
     always @* begin
         lane_data = 320'd0;
         for (lane = 0; lane < 5; lane = lane + 1) begin
+            lane_word = 64'd0;
             for (column = 0; column < 8; column = column + 1) begin
-                lane_data[64 * lane +: 64] = lane_data[64 * lane +: 64] | (capture_data[64 * column +: 64] & {64{capture_first_column[(column + 8 - lane) % 8]}});
+                lane_word = lane_word | (capture_data[64 * column +: 64] & {64{capture_lane_columns[3 * lane +: 3] == column[2:0]}});
+            end
+            for (pixel = 0; pixel < 8; pixel = pixel + 1) begin
+                lane_data[64 * lane + 8 * pixel +: 8] = capture_lane_west[lane] ? lane_word[7:0]
+                                                      : capture_lane_east[lane] ? lane_word[63:56]
+                                                      : lane_word[8 * pixel +: 8];
             end
         end
     end
diff --git a/rtl/swf_banks.v b/rtl/swf_banks.v
index 9aae00d..1f9ce7c 100644
--- a/rtl/swf_banks.v
+++ b/rtl/swf_banks.v
@@ -9,7 +9,9 @@ module swf_banks (
     input  wire          read_parity,
     input  wire [7:0]    read_columns,
     input  wire [63:0]   read_address,
-    input  wire [7:0]    read_first_column,
+    input  wire [14:0]   read_lane_columns,
+    input  wire [4:0]    read_lane_west,
+    input  wire [4:0]    read_lane_east,
     input  wire [2:0]    read_byte_shift,
     input  wire          read_last,
 
@@ -23,7 +25,9 @@ module swf_banks (
     // CAPTURED COLUMNS
     output wire          capture_valid,
     output wire [511:0]  capture_data,
-    output wire [7:0]    capture_first_column,
+    output wire [14:0]   capture_lane_columns,
+    output wire [4:0]    capture_lane_west,
+    output wire [4:0]    capture_lane_east,
     output wire [2:0]    capture_byte_shift,
     output wire          capture_last
 );
@@ -258,14 +262,18 @@ module swf_banks (
     reg        access_valid;
     reg        access_parity;
     reg  [7:0] access_columns;
-    reg  [7:0] access_first_column;
+    reg  [14:0] access_lane_columns;
+    reg  [4:0] access_lane_west;
+    reg  [4:0] access_lane_east;
     reg  [2:0] access_byte_shift;
     reg        access_last;
 
     reg        bank_valid;
     reg        bank_parity;
     reg  [7:0] bank_columns;
-    reg  [7:0] bank_first_column;
+    reg  [14:0] bank_lane_columns;
+    reg  [4:0] bank_lane_west;
+    reg  [4:0] bank_lane_east;
     reg  [2:0] bank_byte_shift;
     reg        bank_last;
 
@@ -279,13 +287,17 @@ module swf_banks (
         end
         access_parity <= read_parity;
         access_columns <= read_columns;
-        access_first_column <= read_first_column;
+        access_lane_columns <= read_lane_columns;
+        access_lane_west <= read_lane_west;
+        access_lane_east <= read_lane_east;
         access_byte_shift <= read_byte_shift;
         access_last <= read_last;
 
         bank_parity <= access_parity;
         bank_columns <= access_columns;
-        bank_first_column <= access_first_column;
+        bank_lane_columns <= access_lane_columns;
+        bank_lane_west <= access_lane_west;
+        bank_lane_east <= access_lane_east;
         bank_byte_shift <= access_byte_shift;
         bank_last <= access_last;
     end
@@ -316,7 +328,9 @@ module swf_banks (
     endgenerate
 
     reg       column_valid;
-    reg [7:0] column_first_column;
+    reg [14:0] column_lane_columns;
+    reg [4:0] column_lane_west;
+    reg [4:0] column_lane_east;
     reg [2:0] column_byte_shift;
     reg       column_last;
 
@@ -325,7 +339,9 @@ module swf_banks (
             column_valid <= 1'b0;
         else
             column_valid <= bank_valid;
-        column_first_column <= bank_first_column;
+        column_lane_columns <= bank_lane_columns;
+        column_lane_west <= bank_lane_west;
+        column_lane_east <= bank_lane_east;
         column_byte_shift <= bank_byte_shift;
         column_last <= bank_last;
     end
@@ -333,7 +349,9 @@ module swf_banks (
     // OUTPUTS
     assign capture_valid = column_valid;
     assign capture_data = column_data;
-    assign capture_first_column = column_first_column;
+    assign capture_lane_columns = column_lane_columns;
+    assign capture_lane_west = column_lane_west;
+    assign capture_lane_east = column_lane_east;
     assign capture_byte_shift = column_byte_shift;
     assign capture_last = column_last;
 
diff --git a/rtl/swf_look.v b/rtl/swf_look.v
index 6a84e12..f8349e6 100644
--- a/rtl/swf_look.v
+++ b/rtl/swf_look.v
@@ -11,6 +11,8 @@ module swf_look #(
     input  wire [11:0]  record_px,
     input  wire [11:0]  record_py,
     input  wire [2:0]   record_ref,
+    input  wire [11:3]  record_width,
+    input  wire [11:3]  record_height,
     input  wire         way_write,
     input  wire [3:0]   way_row,
     input  wire [4:0]   way_column,
@@ -24,6 +26,8 @@ module swf_look #(
     output wire [11:0]  head_px,
     output wire [11:0]  head_py,
     output wire [2:0]   head_ref,
+    output wire [11:3]  head_width,
+    output wire [11:3]  head_height,
     output wire [13:0]  head_fill_count,
     input  wire [3:0]   map_row,
     output wire [50:0]  map_ways,
@@ -110,6 +114,7 @@ module swf_look #(
 
     // RECORDS
     wire [26:0]           origin_flat [0:LOOKAHEAD-1];
+    wire [17:0]           size_flat [0:LOOKAHEAD-1];
     wire [13:0]           count_flat [0:LOOKAHEAD-1];
     wire [ROWS*ROW_BITS-1:0] map_flat [0:LOOKAHEAD-1];
 
@@ -124,6 +129,7 @@ module swf_look #(
             wire        origin_clock;
             wire        count_clock;
             reg  [26:0] origin;
+            reg  [17:0] size;  // picture width and height in tiles
             reg  [13:0] fill_count;
 
             swf_clock_gate u_origin_gate (
@@ -135,6 +141,7 @@ module swf_look #(
 
             always @(posedge origin_clock) begin
                 origin <= {record_ref, record_py, record_px};
+                size <= {record_height, record_width};
             end
 
             swf_clock_gate u_count_gate (
@@ -149,6 +156,7 @@ module swf_look #(
             end
 
             assign origin_flat[record] = origin;
+            assign size_flat[record] = size;
             assign count_flat[record] = fill_count;
 
             for (row = 0; row < ROWS; row = row + 1) begin : g_row
@@ -175,12 +183,15 @@ module swf_look #(
 
     // HEAD RECORD
     wire [26:0] head_origin = origin_flat[head];
+    wire [17:0] head_size = size_flat[head];
     wire [ROWS*ROW_BITS-1:0] head_map = map_flat[head];
     reg  [ROW_BITS-1:0] map_ways_q;
 
     assign head_px = head_origin[11:0];
     assign head_py = head_origin[23:12];
     assign head_ref = head_origin[26:24];
+    assign head_width = head_size[8:0];
+    assign head_height = head_size[17:9];
     assign head_fill_count = count_flat[head];
 
     always @(posedge clk) begin
diff --git a/rtl/swf_pred.v b/rtl/swf_pred.v
index 8bc54bc..7c011ef 100644
--- a/rtl/swf_pred.v
+++ b/rtl/swf_pred.v
@@ -22,6 +22,8 @@ module swf_pred (
     output wire [11:0]  record_px,
     output wire [11:0]  record_py,
     output wire [2:0]   record_ref,
+    output wire [11:3]  record_width,
+    output wire [11:3]  record_height,
     output wire         way_write,
     output wire [3:0]   way_row,
     output wire [4:0]   way_column,
@@ -71,11 +73,15 @@ module swf_pred (
     reg          wide_window;
     reg          tall_window;
     reg  [13:0]  pitch;
+    reg  [8:0]   picture_last_x;  // XL, east picture column in tiles
+    reg  [8:0]   picture_last_y;  // YL, south picture row in tiles
     reg  [5:0]   window_seq;
     reg  [5:0]   open_count;
 
     reg  [8:0]   tile_x;
     reg  [8:0]   tile_y;
+    reg  [8:0]   clamped_x;  // tile_x held inside the picture
+    reg  [8:0]   clamped_y;  // tile_y held inside the picture
     reg  [4:0]   column_index;
     reg  [3:0]   row_index;
 
@@ -152,17 +158,19 @@ module swf_pred (
     assign record_px = window_px;
     assign record_py = window_py;
     assign record_ref = window_ref;
+    assign record_width = window_width;
+    assign record_height = window_height;
 
     // P0 ENTRY
     wire         p0_walk = (state == STATE_WALK);
     wire         p0_init = (state == STATE_INIT);
     wire         p0_valid = p0_walk | p0_init | ((state == STATE_SETUP) & frame_sweep);
-    wire [2:0]   walk_column = tile_x[2:0] + {walk_ref[0], 1'b0};
-    wire [2:0]   walk_row = tile_y[2:0] + tile_x[5:3] + {tile_x[4:3], 1'b0};
+    wire [2:0]   walk_column = clamped_x[2:0] + {walk_ref[0], 1'b0};
+    wire [2:0]   walk_row = clamped_y[2:0] + clamped_x[5:3] + {clamped_x[4:3], 1'b0};
     wire [5:0]   p0_set = p0_walk ? {walk_column, walk_row} : sweep_count;
-    wire [14:0]  p0_tag = {walk_ref, tile_x[8:3], tile_y[8:3]};
+    wire [14:0]  p0_tag = {walk_ref, clamped_x[8:3], clamped_y[8:3]};
     wire         p0_last = p0_walk ? tile_last : sweep_last;
-    wire [39:6]  p0_address = row_address + {29'd0, column_index};
+    wire [39:6]  p0_address = row_address + {25'd0, clamped_x};
     wire [7:0]   p0_pinned = pinned_flags[{p0_set, 3'd0} +: 8];
     wire [7:0]   scrub_clear;
     wire [7:0]   scrub_clear_p0 = (scrub_set == p0_set) ? scrub_clear : 8'd0;
@@ -247,6 +255,8 @@ module swf_pred (
         wide_window <= (window_px[2:0] != 3'd0);
         tall_window <= (window_py[2:0] != 3'd0);
         pitch <= window_pitch;
+        picture_last_x <= window_width + 9'd7;
+        picture_last_y <= window_height + 9'd7;
         window_seq <= open_count;
     end
 
@@ -274,7 +284,14 @@ module swf_pred (
     end
 
     // TILE POSITION
+    // The clamped position moves only while the walk is inside the picture.
+    // The evaluator keeps tx0 and ty0 below XL and YL, so a window starts
+    // inside or west and north of the picture. Tile 8 is the lower bound even
+    // for a slot of width or height 0, so that no read lies below the base.
     wire         walk_advance = p0_advance & p0_walk;
+    wire         inside_x = (tile_x[8:3] != 6'd0) & (tile_x < picture_last_x);
+    wire         inside_y = (tile_y[8:3] != 6'd0) & (tile_y < picture_last_y);
+    wire [8:0]   first_clamped_x = (first_tile_x[8:3] == 6'd0) ? 9'd8 : first_tile_x;
     wire         position_clock;
 
     swf_clock_gate u_position_gate (
@@ -288,27 +305,35 @@ module swf_pred (
         if (accept) begin
             tile_x <= window_px[11:3];
             tile_y <= window_py[11:3];
+            clamped_x <= (window_px[11:6] == 6'd0) ? 9'd8 : window_px[11:3];
+            clamped_y <= (window_py[11:6] == 6'd0) ? 9'd8 : window_py[11:3];
             column_index <= 5'd0;
             row_index <= 4'd0;
         end else if (column_end) begin
             tile_x <= first_tile_x;
             tile_y <= tile_y + 9'd1;
+            clamped_x <= first_clamped_x;
+            clamped_y <= clamped_y + {8'd0, inside_y};
             column_index <= 5'd0;
             row_index <= row_index + 4'd1;
         end else begin
             tile_x <= tile_x + 9'd1;
+            clamped_x <= clamped_x + {8'd0, inside_x};
             column_index <= column_index + 5'd1;
         end
     end
 
     // ROW ADDRESS
-    // The row address starts at base + ty0 pitch + tx0, formed by shift and
-    // add in the setup steps, and then steps by one pitch per tile row.
+    // The row address starts at base + (ty0' - 8) pitch - 8, formed by shift
+    // and add in the setup steps, and then steps by one pitch per tile row
+    // inside the picture. The lookup adds tx', which gives the picture tile
+    // (tx' - 8, ty' - 8).
     wire         multiply_step = (state == STATE_SETUP) & (setup_step > 4'd1);
     wire         offset_step = (state == STATE_SETUP) & (setup_step == 4'd1);
-    wire         row_step = walk_advance & column_end;
+    wire         row_step = walk_advance & column_end & inside_y;
+    wire [8:0]   picture_row = (window_py[11:6] == 6'd0) ? 9'd0 : window_py[11:3] - 9'd8;
     wire [39:6]  addend = multiply_step ? (multiplier[0] ? {12'd0, pitch_shift} : 34'd0)
-                        : offset_step ? {25'd0, first_tile_x}
+                        : offset_step ? 34'h3_ffff_fff8
                         : {20'd0, pitch};
     wire [39:6]  row_sum = row_address + addend;
     wire         address_clock;
@@ -331,7 +356,7 @@ module swf_pred (
         if (accept) begin
             row_address <= window_base;
             pitch_shift <= {8'd0, window_pitch};
-            multiplier <= window_py[11:3];
+            multiplier <= picture_row;
         end else begin
             row_address <= row_sum;
             pitch_shift <= {pitch_shift[20:0], 1'b0};
@@ -421,8 +446,8 @@ module swf_pred (
         p1_init <= p0_init;
         p1_set <= p0_set;
         p1_tag <= p0_tag;
-        p1_tile_x_low <= tile_x[2:0];
-        p1_tile_y_low <= tile_y[2:0];
+        p1_tile_x_low <= clamped_x[2:0];
+        p1_tile_y_low <= clamped_y[2:0];
         p1_address <= p0_address;
         p1_row <= row_index;
         p1_column <= column_index;
diff --git a/rtl/swf_regs.v b/rtl/swf_regs.v
index 1fa1b06..05aa0ba 100644
--- a/rtl/swf_regs.v
+++ b/rtl/swf_regs.v
@@ -41,7 +41,7 @@ module swf_regs (
 
     localparam [1:0]  OKAY = 2'b00;
     localparam [1:0]  SLVERR = 2'b10;
-    localparam [31:0] BLOCK_ID = 32'h5357_0100;
+    localparam [31:0] BLOCK_ID = 32'h5357_0101;
 
     // SLOT REGISTER LAYOUT
     // Word w of a slot sits at 0x100 + 0x40 n + 4 w. Each function gives the
diff --git a/rtl/swf_seq.v b/rtl/swf_seq.v
index 14231d4..6ea365a 100644
--- a/rtl/swf_seq.v
+++ b/rtl/swf_seq.v
@@ -11,6 +11,8 @@ module swf_seq (
     input  wire [11:0]  head_py,
     input  wire [2:0]   head_ref,
     /* verilator lint_on UNUSEDSIGNAL */
+    input  wire [11:3]  head_width,
+    input  wire [11:3]  head_height,
     input  wire [13:0]  head_fill_count,
     input  wire [50:0]  map_ways,
     output wire         head_pop,
@@ -25,7 +27,9 @@ module swf_seq (
     output wire         read_parity,
     output wire [7:0]   read_columns,
     output wire [63:0]  read_address,
-    output wire [7:0]   read_first_column,  // one-hot bank column of the beat's first tile
+    output wire [14:0]  read_lane_columns,  // bank column of each lane
+    output wire [4:0]   read_lane_west,
+    output wire [4:0]   read_lane_east,
     output wire [2:0]   read_byte_shift,
     output wire         read_last,
 
@@ -51,11 +55,17 @@ module swf_seq (
     reg  [5:0]  window_tile_x;  // tx0[5:0]
     reg  [2:0]  window_byte_shift;
     reg         window_ref_odd;
+    reg  [3:0]  west_columns;  // window tile columns west of the picture
+    reg  [4:0]  east_start;  // first window tile column east of the picture
+    reg  [2:0]  east_column;  // bank column of tile XL
+    reg  [2:0]  east_group;  // set row term of tile XL
+    reg  [6:0]  first_picture_row;  // window row of padded row 64
+    reg  [6:0]  last_picture_row;  // window row of padded row H + 63
 
     reg  [1:0]  beat_index;
     reg  [6:0]  row;
     reg  [2:0]  row_in_tile;
-    reg  [2:0]  tile_row_y;  // ty[2:0] of the current tile row
+    reg  [5:0]  clamped_row;  // Y'[5:0], the row held inside the picture
     reg  [3:0]  next_map_row;
 
     reg  [50:0] row_ways;
@@ -64,7 +74,9 @@ module swf_seq (
     reg         beat_parity;
     reg  [7:0]  beat_columns;
     reg  [63:0] beat_address;
-    reg  [7:0]  beat_first_column;
+    reg  [14:0] beat_lane_columns;
+    reg  [4:0]  beat_lane_west;
+    reg  [4:0]  beat_lane_east;
     reg  [2:0]  beat_byte_shift;
     reg         beat_last;
 
@@ -117,6 +129,13 @@ module swf_seq (
     end
 
     // WINDOW CONSTANTS
+    wire [8:0]  head_tile_x = head_px[11:3];
+    wire [5:0]  head_last_x = head_width[8:3] + 6'd7;  // XL[5:0]
+    wire [9:0]  head_east_start = {1'b0, head_width} + 10'd8 - {1'b0, head_tile_x};
+    wire [11:0] head_last_row = {head_height + 9'd7, 3'b111} - head_py;
+    wire        head_north = (head_py[11:6] == 6'd0);
+    wire        head_no_columns = (head_width == 9'd0);
+    wire        head_no_rows = (head_height == 9'd0);
     wire constants_clock;
 
     swf_clock_gate u_constants_gate (
@@ -130,9 +149,22 @@ module swf_seq (
         window_tile_x <= head_px[8:3];
         window_byte_shift <= head_px[2:0];
         window_ref_odd <= head_ref[0];
+        west_columns <= ((head_tile_x[8:3] == 6'd0) & ~head_no_columns) ? 4'd8 - {1'b0, head_tile_x[2:0]} : 4'd0;
+        east_start <= head_no_columns ? 5'd0
+                    : (head_east_start[9:5] != 5'd0) ? 5'd31
+                    : head_east_start[4:0];
+        east_column <= head_last_x[2:0] + {head_ref[0], 1'b0};
+        east_group <= head_last_x[5:3] + {head_last_x[4:3], 1'b0};
+        first_picture_row <= head_north ? 7'd64 - {1'b0, head_py[5:0]} : 7'd0;
+        last_picture_row <= (head_last_row[11:7] != 5'd0) ? 7'd127 : head_last_row[6:0];
     end
 
     // POSITION COUNTERS
+    // Rows above the picture read padded row 64 and rows below it row H + 63,
+    // while the way map row follows the unclamped row. A slot of width or
+    // height 0 puts every lane east of the picture and every row on row 63,
+    // as the clamp to XL and YL of 7 gives.
+    wire row_moves = (row >= first_picture_row) & (row < last_picture_row);
     wire counters_clock;
 
     swf_clock_gate u_counters_gate (
@@ -149,16 +181,16 @@ module swf_seq (
             beat_index <= 2'd0;
             row <= 7'd0;
             row_in_tile <= head_py[2:0];
-            tile_row_y <= head_py[5:3];
+            clamped_row <= head_no_rows ? 6'h3f : head_north ? 6'd0 : head_py[5:0];
             next_map_row <= 4'd1;
         end else begin
             beat_index <= beat_index + 2'd1;
             if (beat_index == 2'd3) begin
                 row <= row + 7'd1;
                 row_in_tile <= row_in_tile + 3'd1;
+                clamped_row <= clamped_row + {5'd0, row_moves};
             end
             if (row_advance) begin
-                tile_row_y <= tile_row_y + 3'd1;
                 next_map_row <= pop ? 4'd0 : next_map_row + 4'd1;
             end
         end
@@ -179,9 +211,14 @@ module swf_seq (
     end
 
     // LANES
-    // Lane i of a beat reads window tile column 4k + i.
+    // Lane i of a beat reads window tile column 4k + i, clamped to the
+    // picture. Lanes west of it read tile 8 and lanes east of it tile XL.
     wire [39:0] lane_address;
+    wire [14:0] lane_columns;
+    wire [4:0]  lane_west;
+    wire [4:0]  lane_east;
     wire        fifth_tile = (window_byte_shift != 3'd0);
+    wire [4:0]  lane_used = {fifth_tile, 4'b1111};
     wire [2:0]  first_column = window_tile_x[2:0] + {beat_index[0], 2'b00} + {window_ref_odd, 1'b0};
 
     genvar lane;
@@ -193,15 +230,26 @@ module swf_seq (
             wire [5:0] tile_x = window_tile_x + {1'b0, tile_column};
             /* verilator lint_on UNUSEDSIGNAL */
             wire [2:0] tile_group = tile_x[5:3];
-            wire [2:0] set_row = tile_row_y + tile_group + {tile_group[1:0], 1'b0};
+            wire       west = (tile_column < {1'b0, west_columns});
+            wire       east = (tile_column >= east_start);
+            wire [2:0] group_term = west ? 3'd3
+                                  : east ? east_group
+                                  : tile_group + {tile_group[1:0], 1'b0};
+            wire [2:0] set_row = clamped_row[5:3] + group_term;
             wire [2:0] way = row_ways[3 * tile_column +: 3];
 
-            assign lane_address[8 * lane +: 8] = {set_row, way, row_in_tile[2:1]};
+            assign lane_address[8 * lane +: 8] = {set_row, way, clamped_row[2:1]};
+            assign lane_columns[3 * lane +: 3] = west ? {1'b0, window_ref_odd, 1'b0}
+                                               : east ? east_column
+                                               : first_column + LANE[2:0];
+            assign lane_west[lane] = west;
+            assign lane_east[lane] = east;
         end
     endgenerate
 
     // BANK COLUMNS
-    wire [63:0] lane_address_wide = {24'd0, lane_address};
+    // Lanes that share a bank column name one clamped tile and carry the same
+    // address, so the column takes the OR of their addresses.
     wire [7:0]  next_columns;
     wire [63:0] next_address;
 
@@ -209,10 +257,18 @@ module swf_seq (
     generate
         for (column = 0; column < 8; column = column + 1) begin : g_column
             localparam [2:0] COLUMN = column;
-            wire [2:0] column_lane = COLUMN - first_column;
+            wire [4:0] column_lanes;
 
-            assign next_columns[column] = (column_lane < 3'd4) | ((column_lane == 3'd4) & fifth_tile);
-            assign next_address[8 * column +: 8] = lane_address_wide[8 * column_lane +: 8];
+            for (lane = 0; lane < 5; lane = lane + 1) begin : g_match
+                assign column_lanes[lane] = lane_used[lane] & (lane_columns[3 * lane +: 3] == COLUMN);
+            end
+
+            assign next_columns[column] = |column_lanes;
+            assign next_address[8 * column +: 8] = (lane_address[7:0] & {8{column_lanes[0]}})
+                                                 | (lane_address[15:8] & {8{column_lanes[1]}})
+                                                 | (lane_address[23:16] & {8{column_lanes[2]}})
+                                                 | (lane_address[31:24] & {8{column_lanes[3]}})
+                                                 | (lane_address[39:32] & {8{column_lanes[4]}});
         end
     endgenerate
 
@@ -231,10 +287,12 @@ module swf_seq (
             beat_valid <= 1'b0;
         else
             beat_valid <= generating;
-        beat_parity <= row_in_tile[0];
+        beat_parity <= clamped_row[0];
         beat_columns <= next_columns;
         beat_address <= next_address;
-        beat_first_column <= 8'd1 << first_column;
+        beat_lane_columns <= lane_columns;
+        beat_lane_west <= lane_west;
+        beat_lane_east <= lane_east;
         beat_byte_shift <= window_byte_shift;
         beat_last <= last_beat;
     end
@@ -256,7 +314,9 @@ module swf_seq (
     assign read_parity = beat_parity;
     assign read_columns = beat_columns;
     assign read_address = beat_address;
-    assign read_first_column = beat_first_column;
+    assign read_lane_columns = beat_lane_columns;
+    assign read_lane_west = beat_lane_west;
+    assign read_lane_east = beat_lane_east;
     assign read_byte_shift = beat_byte_shift;
     assign read_last = beat_last;
 
diff --git a/rtl/swf_top.v b/rtl/swf_top.v
index a9b132a..8839c2a 100644
--- a/rtl/swf_top.v
+++ b/rtl/swf_top.v
@@ -122,6 +122,8 @@ module swf_top #(
     wire [11:0]   record_px;
     wire [11:0]   record_py;
     wire [2:0]    record_ref;
+    wire [11:3]   record_width;
+    wire [11:3]   record_height;
     wire          way_write;
     wire [3:0]    way_row;
     wire [4:0]    way_column;
@@ -132,6 +134,8 @@ module swf_top #(
     wire [11:0]   head_px;
     wire [11:0]   head_py;
     wire [2:0]    head_ref;
+    wire [11:3]   head_width;
+    wire [11:3]   head_height;
     wire [13:0]   head_fill_count;
     wire [50:0]   map_ways;
     wire          head_pop;
@@ -260,6 +264,8 @@ module swf_top #(
         .record_px           (record_px),
         .record_py           (record_py),
         .record_ref          (record_ref),
+        .record_width        (record_width),
+        .record_height       (record_height),
         .way_write           (way_write),
         .way_row             (way_row),
         .way_column          (way_column),
@@ -287,6 +293,8 @@ module swf_top #(
         .record_px           (record_px),
         .record_py           (record_py),
         .record_ref          (record_ref),
+        .record_width        (record_width),
+        .record_height       (record_height),
         .way_write           (way_write),
         .way_row             (way_row),
         .way_column          (way_column),
@@ -297,6 +305,8 @@ module swf_top #(
         .head_px             (head_px),
         .head_py             (head_py),
         .head_ref            (head_ref),
+        .head_width          (head_width),
+        .head_height         (head_height),
         .head_fill_count     (head_fill_count),
         .map_row             (map_row),
         .map_ways            (map_ways),
@@ -342,12 +352,16 @@ module swf_top #(
     );
 
     // ROW READ
-    wire [7:0]    read_first_column;
+    wire [14:0]   read_lane_columns;
+    wire [4:0]    read_lane_west;
+    wire [4:0]    read_lane_east;
     wire [2:0]    read_byte_shift;
     wire          read_last;
     wire          capture_valid;
     wire [511:0]  capture_data;
-    wire [7:0]    capture_first_column;
+    wire [14:0]   capture_lane_columns;
+    wire [4:0]    capture_lane_west;
+    wire [4:0]    capture_lane_east;
     wire [2:0]    capture_byte_shift;
     wire          capture_last;
     wire          credit_return;
@@ -360,6 +374,8 @@ module swf_top #(
         .head_px              (head_px),
         .head_py              (head_py),
         .head_ref             (head_ref),
+        .head_width           (head_width),
+        .head_height          (head_height),
         .head_fill_count      (head_fill_count),
         .map_ways             (map_ways),
         .head_pop             (head_pop),
@@ -370,7 +386,9 @@ module swf_top #(
         .read_parity          (read_parity),
         .read_columns         (read_columns),
         .read_address         (read_address),
-        .read_first_column    (read_first_column),
+        .read_lane_columns    (read_lane_columns),
+        .read_lane_west       (read_lane_west),
+        .read_lane_east       (read_lane_east),
         .read_byte_shift      (read_byte_shift),
         .read_last            (read_last),
         .credit_return        (credit_return)
@@ -384,7 +402,9 @@ module swf_top #(
         .read_parity          (read_parity),
         .read_columns         (read_columns),
         .read_address         (read_address),
-        .read_first_column    (read_first_column),
+        .read_lane_columns    (read_lane_columns),
+        .read_lane_west       (read_lane_west),
+        .read_lane_east       (read_lane_east),
         .read_byte_shift      (read_byte_shift),
         .read_last            (read_last),
         .drain_valid          (drain_valid),
@@ -394,7 +414,9 @@ module swf_top #(
         .drain_accept         (drain_accept),
         .capture_valid        (capture_valid),
         .capture_data         (capture_data),
-        .capture_first_column (capture_first_column),
+        .capture_lane_columns (capture_lane_columns),
+        .capture_lane_west    (capture_lane_west),
+        .capture_lane_east    (capture_lane_east),
         .capture_byte_shift   (capture_byte_shift),
         .capture_last         (capture_last)
     );
@@ -405,7 +427,9 @@ module swf_top #(
         .scan_en              (scan_en),
         .capture_valid        (capture_valid),
         .capture_data         (capture_data),
-        .capture_first_column (capture_first_column),
+        .capture_lane_columns (capture_lane_columns),
+        .capture_lane_west    (capture_lane_west),
+        .capture_lane_east    (capture_lane_east),
         .capture_byte_shift   (capture_byte_shift),
         .capture_last         (capture_last),
         .credit_return        (credit_return),
