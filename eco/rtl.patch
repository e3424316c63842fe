diff --git a/rtl/swf_align.v b/rtl/swf_align.v
index 05de283..dc9777e 100644
--- a/rtl/swf_align.v
+++ b/rtl/swf_align.v
@@ -8,6 +8,8 @@ module swf_align (
     input  wire          capture_valid,
     input  wire [511:0]  capture_data,
     input  wire [7:0]    capture_first_column,
+    input  wire [4:0]    capture_replicate,
+    input  wire [7:0]    capture_edge_pixel,
     input  wire [2:0]    capture_byte_shift,
     input  wire          capture_last,
     output wire          credit_return,
@@ -41,6 +43,21 @@ module swf_align (
         end
     end
 
+    // EDGE REPLICATION
+    // A lane outside the picture shows the edge pixel in all its bytes. The
+    // rotate result is kept as a net, so that the select sits behind the
+    // base's rotate and the change does not build the rotate anew. Its top
+    // byte is never shifted out and is left out of the net.
+    (* keep *) wire [311:0] rotated_data = lane_data[311:0];
+    wire [311:0] replicated_data;
+
+    genvar pixel;
+    generate
+        for (pixel = 0; pixel < 39; pixel = pixel + 1) begin : g_pixel
+            assign replicated_data[8 * pixel +: 8] = capture_replicate[pixel / 8] ? capture_edge_pixel : rotated_data[8 * pixel +: 8];
+        end
+    endgenerate
+
     reg         rotate_valid;
     reg [319:0] rotate_data;
     reg [2:0]   rotate_byte_shift;
@@ -63,7 +80,7 @@ module swf_align (
     );
 
     always @(posedge rotate_clock) begin
-        rotate_data <= lane_data;
+        rotate_data <= {lane_data[319:312], replicated_data};
         rotate_byte_shift <= capture_byte_shift;
         rotate_last <= capture_last;
     end
diff --git a/rtl/swf_banks.v b/rtl/swf_banks.v
index 9aae00d..fa73a70 100644
--- a/rtl/swf_banks.v
+++ b/rtl/swf_banks.v
@@ -10,6 +10,9 @@ module swf_banks (
     input  wire [7:0]    read_columns,
     input  wire [63:0]   read_address,
     input  wire [7:0]    read_first_column,
+    input  wire [2:0]    read_edge_column,
+    input  wire [4:0]    read_replicate,
+    input  wire          read_edge_west,
     input  wire [2:0]    read_byte_shift,
     input  wire          read_last,
 
@@ -24,6 +27,8 @@ module swf_banks (
     output wire          capture_valid,
     output wire [511:0]  capture_data,
     output wire [7:0]    capture_first_column,
+    output wire [4:0]    capture_replicate,
+    output wire [7:0]    capture_edge_pixel,
     output wire [2:0]    capture_byte_shift,
     output wire          capture_last
 );
@@ -259,6 +264,9 @@ module swf_banks (
     reg        access_parity;
     reg  [7:0] access_columns;
     reg  [7:0] access_first_column;
+    reg  [2:0] access_edge_column;
+    reg  [4:0] access_replicate;
+    reg        access_edge_west;
     reg  [2:0] access_byte_shift;
     reg        access_last;
 
@@ -266,6 +274,9 @@ module swf_banks (
     reg        bank_parity;
     reg  [7:0] bank_columns;
     reg  [7:0] bank_first_column;
+    reg  [2:0] bank_edge_column;
+    reg  [4:0] bank_replicate;
+    reg        bank_edge_west;
     reg  [2:0] bank_byte_shift;
     reg        bank_last;
 
@@ -280,17 +291,24 @@ module swf_banks (
         access_parity <= read_parity;
         access_columns <= read_columns;
         access_first_column <= read_first_column;
+        access_edge_column <= read_edge_column;
+        access_replicate <= read_replicate;
+        access_edge_west <= read_edge_west;
         access_byte_shift <= read_byte_shift;
         access_last <= read_last;
 
         bank_parity <= access_parity;
         bank_columns <= access_columns;
         bank_first_column <= access_first_column;
+        bank_edge_column <= access_edge_column;
+        bank_replicate <= access_replicate;
+        bank_edge_west <= access_edge_west;
         bank_byte_shift <= access_byte_shift;
         bank_last <= access_last;
     end
 
     // PARITY SELECT AND CAPTURE
+    wire [511:0] selected_data;
     wire [511:0] column_data;
 
     generate
@@ -299,6 +317,7 @@ module swf_banks (
             reg [63:0] word;
             wire [63:0] even_word = bank_read_data[64 * column +: 64];
             wire [63:0] odd_word = bank_read_data[64 * (8 + column) +: 64];
+            wire [63:0] selected_word = bank_parity ? odd_word : even_word;
 
             swf_clock_gate u_capture_gate (
                 .clk         (clk),
@@ -308,15 +327,27 @@ module swf_banks (
             );
 
             always @(posedge capture_clock) begin
-                word <= bank_parity ? odd_word : even_word;
+                word <= selected_word;
             end
 
+            assign selected_data[64 * column +: 64] = selected_word;
             assign column_data[64 * column +: 64] = word;
         end
     endgenerate
 
+    // EDGE PIXEL
+    // The edge pixel is selected here, before capture, rather than in the
+    // aligner from the captured words. Extra loads on the captured words make
+    // synthesis map the rotate differently, and the change could then not
+    // keep the rotate cells of the closed layout.
+    wire [7:0] west_pixel = selected_data[64 * bank_edge_column +: 8];
+    wire [7:0] east_pixel = selected_data[64 * bank_edge_column + 56 +: 8];
+    wire [7:0] edge_pixel = bank_edge_west ? west_pixel : east_pixel;
+
     reg       column_valid;
     reg [7:0] column_first_column;
+    reg [4:0] column_replicate;
+    reg [7:0] column_edge_pixel;
     reg [2:0] column_byte_shift;
     reg       column_last;
 
@@ -326,6 +357,8 @@ module swf_banks (
         else
             column_valid <= bank_valid;
         column_first_column <= bank_first_column;
+        column_replicate <= bank_replicate;
+        column_edge_pixel <= edge_pixel;
         column_byte_shift <= bank_byte_shift;
         column_last <= bank_last;
     end
@@ -334,6 +367,8 @@ module swf_banks (
     assign capture_valid = column_valid;
     assign capture_data = column_data;
     assign capture_first_column = column_first_column;
+    assign capture_replicate = column_replicate;
+    assign capture_edge_pixel = column_edge_pixel;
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
@@ -22,6 +22,8 @@
     output wire [11:0]  record_px,
     output wire [11:0]  record_py,
     output wire [2:0]   record_ref,
+    output wire [11:3]  record_width,
+    output wire [11:3]  record_height,
     output wire         way_write,
     output wire [3:0]   way_row,
     output wire [4:0]   way_column,
@@ -71,11 +73,15 @@
     reg          wide_window;
     reg          tall_window;
     reg  [13:0]  pitch;
+    reg  [8:0]   picture_last_x;  // XL, east picture column in tiles
+    reg  [8:0]   picture_last_y;  // YL, south picture row in tiles
     reg  [5:0]   window_seq;
     reg  [5:0]   open_count;
 
-    reg  [8:0]   tile_x;
-    reg  [8:0]   tile_y;
+    reg  [8:0]   walk_x;  // walk position, outside the picture too
+    reg  [8:0]   walk_y;
+    reg  [8:0]   tile_x;  // walk_x held inside the picture
+    reg  [8:0]   tile_y;  // walk_y held inside the picture
     reg  [4:0]   column_index;
     reg  [3:0]   row_index;
 
@@ -152,6 +158,8 @@
     assign record_px = window_px;
     assign record_py = window_py;
     assign record_ref = window_ref;
+    assign record_width = window_width;
+    assign record_height = window_height;
 
     // P0 ENTRY
     wire         p0_walk = (state == STATE_WALK);
@@ -162,7 +170,7 @@
     wire [5:0]   p0_set = p0_walk ? {walk_column, walk_row} : sweep_count;
     wire [14:0]  p0_tag = {walk_ref, tile_x[8:3], tile_y[8:3]};
     wire         p0_last = p0_walk ? tile_last : sweep_last;
-    wire [39:6]  p0_address = row_address + {29'd0, column_index};
+    wire [39:6]  p0_address = row_address + {25'd0, tile_x};
     wire [7:0]   p0_pinned = pinned_flags[{p0_set, 3'd0} +: 8];
     wire [7:0]   scrub_clear;
     wire [7:0]   scrub_clear_p0 = (scrub_set == p0_set) ? scrub_clear : 8'd0;
@@ -247,6 +255,8 @@
         wide_window <= (window_px[2:0] != 3'd0);
         tall_window <= (window_py[2:0] != 3'd0);
         pitch <= window_pitch;
+        picture_last_x <= window_width + 9'd7;
+        picture_last_y <= window_height + 9'd7;
         window_seq <= open_count;
     end
 
@@ -274,7 +284,14 @@
     end
 
     // TILE POSITION
+    // The clamped position moves only while the walk is inside the picture.
+    // The evaluator keeps tx0 and ty0 below XL and YL, so a window starts
+    // inside or west and north of the picture. Tile 8 is the lower bound even
+    // for a slot of width or height 0, so that no read lies below the base.
     wire         walk_advance = p0_advance & p0_walk;
+    wire         inside_x = (walk_x[8:3] != 6'd0) & (walk_x < picture_last_x);
+    wire         inside_y = (walk_y[8:3] != 6'd0) & (walk_y < picture_last_y);
+    wire [8:0]   first_clamped_x = (first_tile_x[8:3] == 6'd0) ? 9'd8 : first_tile_x;
     wire         position_clock;
 
     swf_clock_gate u_position_gate (
@@ -286,29 +303,37 @@
 
     always @(posedge position_clock) begin
         if (accept) begin
-            tile_x <= window_px[11:3];
-            tile_y <= window_py[11:3];
+            walk_x <= window_px[11:3];
+            walk_y <= window_py[11:3];
+            tile_x <= (window_px[11:6] == 6'd0) ? 9'd8 : window_px[11:3];
+            tile_y <= (window_py[11:6] == 6'd0) ? 9'd8 : window_py[11:3];
             column_index <= 5'd0;
             row_index <= 4'd0;
         end else if (column_end) begin
-            tile_x <= first_tile_x;
-            tile_y <= tile_y + 9'd1;
+            walk_x <= first_tile_x;
+            walk_y <= walk_y + 9'd1;
+            tile_x <= first_clamped_x;
+            tile_y <= tile_y + {8'd0, inside_y};
             column_index <= 5'd0;
             row_index <= row_index + 4'd1;
         end else begin
-            tile_x <= tile_x + 9'd1;
+            walk_x <= walk_x + 9'd1;
+            tile_x <= tile_x + {8'd0, inside_x};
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
@@ -331,7 +356,7 @@
         if (accept) begin
             row_address <= window_base;
             pitch_shift <= {8'd0, window_pitch};
-            multiplier <= window_py[11:3];
+            multiplier <= picture_row;
         end else begin
             row_address <= row_sum;
             pitch_shift <= {pitch_shift[20:0], 1'b0};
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
index 14231d4..0c73207 100644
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
@@ -26,6 +28,9 @@ module swf_seq (
     output wire [7:0]   read_columns,
     output wire [63:0]  read_address,
     output wire [7:0]   read_first_column,  // one-hot bank column of the beat's first tile
+    output wire [2:0]   read_edge_column,  // bank column of the edge tile
+    output wire [4:0]   read_replicate,  // lanes outside the picture
+    output wire         read_edge_west,
     output wire [2:0]   read_byte_shift,
     output wire         read_last,
 
@@ -51,11 +56,17 @@ module swf_seq (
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
@@ -65,6 +76,9 @@ module swf_seq (
     reg  [7:0]  beat_columns;
     reg  [63:0] beat_address;
     reg  [7:0]  beat_first_column;
+    reg  [2:0]  beat_edge_column;
+    reg  [4:0]  beat_replicate;
+    reg         beat_edge_west;
     reg  [2:0]  beat_byte_shift;
     reg         beat_last;
 
@@ -117,6 +131,13 @@ module swf_seq (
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
@@ -130,9 +151,22 @@ module swf_seq (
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
+    // while the way map row follows the unclamped row. Width 0 reads tile 7
+    // and height 0 row 63, where the predictor fills tile 8 and row 64, so a
+    // slot of size 0 gives undefined pixels.
+    wire row_moves = (row >= first_picture_row) & (row < last_picture_row);
     wire counters_clock;
 
     swf_clock_gate u_counters_gate (
@@ -149,16 +183,16 @@ module swf_seq (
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
@@ -179,8 +213,11 @@ module swf_seq (
     end
 
     // LANES
-    // Lane i of a beat reads window tile column 4k + i.
+    // Lane i of a beat reads window tile column 4k + i, clamped to the
+    // picture. Lanes west of it read tile 8 and lanes east of it tile XL.
     wire [39:0] lane_address;
+    wire [4:0]  lane_west;
+    wire [4:0]  lane_east;
     wire        fifth_tile = (window_byte_shift != 3'd0);
     wire [2:0]  first_column = window_tile_x[2:0] + {beat_index[0], 2'b00} + {window_ref_odd, 1'b0};
 
@@ -193,15 +230,39 @@ module swf_seq (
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
+            assign lane_west[lane] = west;
+            assign lane_east[lane] = east;
         end
     endgenerate
 
+    // EDGE TILE
+    // A beat never has lanes on both sides of a picture of 128 pixels or
+    // more, and its west lanes start at lane 0.
+    wire [4:0] replicate = lane_west | lane_east;
+    wire       edge_active = |replicate;
+    wire       edge_west = lane_west[0];
+    wire [2:0] edge_column = edge_west ? {1'b0, window_ref_odd, 1'b0} : east_column;
+
     // BANK COLUMNS
-    wire [63:0] lane_address_wide = {24'd0, lane_address};
+    // Columns of lanes outside the picture stay idle, apart from the edge
+    // column. A column with no lane of the beat is read only as the edge
+    // column of a beat that lies wholly outside the picture, where lane 0 is
+    // clamped to the edge tile, so such a column takes lane 0's address.
+    // Without a fifth tile, lane 4 can name way map entry 16, which the walk
+    // leaves stale, so lane 4's column is treated the same way.
+    wire [7:0]  edge_address = lane_address[7:0];
+    wire [7:0]  fifth_address = fifth_tile ? lane_address[39:32] : edge_address;
+    wire [63:0] column_addresses = {edge_address, edge_address, edge_address, fifth_address, lane_address[31:0]};
+    wire [7:0]  replicate_wide = {3'd0, replicate};
     wire [7:0]  next_columns;
     wire [63:0] next_address;
 
@@ -210,9 +271,12 @@ module swf_seq (
         for (column = 0; column < 8; column = column + 1) begin : g_column
             localparam [2:0] COLUMN = column;
             wire [2:0] column_lane = COLUMN - first_column;
+            wire       lane_here = (column_lane < 3'd4) | ((column_lane == 3'd4) & fifth_tile);
+            wire       lane_inside = lane_here & ~replicate_wide[column_lane];
+            wire       edge_here = edge_active & (edge_column == COLUMN);
 
-            assign next_columns[column] = (column_lane < 3'd4) | ((column_lane == 3'd4) & fifth_tile);
-            assign next_address[8 * column +: 8] = lane_address_wide[8 * column_lane +: 8];
+            assign next_columns[column] = lane_inside | edge_here;
+            assign next_address[8 * column +: 8] = column_addresses[8 * column_lane +: 8];
         end
     endgenerate
 
@@ -231,10 +295,13 @@ module swf_seq (
             beat_valid <= 1'b0;
         else
             beat_valid <= generating;
-        beat_parity <= row_in_tile[0];
+        beat_parity <= clamped_row[0];
         beat_columns <= next_columns;
         beat_address <= next_address;
         beat_first_column <= 8'd1 << first_column;
+        beat_edge_column <= edge_column;
+        beat_replicate <= replicate;
+        beat_edge_west <= edge_west;
         beat_byte_shift <= window_byte_shift;
         beat_last <= last_beat;
     end
@@ -257,6 +324,9 @@ module swf_seq (
     assign read_columns = beat_columns;
     assign read_address = beat_address;
     assign read_first_column = beat_first_column;
+    assign read_edge_column = beat_edge_column;
+    assign read_replicate = beat_replicate;
+    assign read_edge_west = beat_edge_west;
     assign read_byte_shift = beat_byte_shift;
     assign read_last = beat_last;
 
diff --git a/rtl/swf_top.v b/rtl/swf_top.v
index a9b132a..e978bca 100644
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
@@ -343,11 +353,16 @@ module swf_top #(
 
     // ROW READ
     wire [7:0]    read_first_column;
+    wire [2:0]    read_edge_column;
+    wire [4:0]    read_replicate;
+    wire          read_edge_west;
     wire [2:0]    read_byte_shift;
     wire          read_last;
     wire          capture_valid;
     wire [511:0]  capture_data;
     wire [7:0]    capture_first_column;
+    wire [4:0]    capture_replicate;
+    wire [7:0]    capture_edge_pixel;
     wire [2:0]    capture_byte_shift;
     wire          capture_last;
     wire          credit_return;
@@ -360,6 +375,8 @@ module swf_top #(
         .head_px              (head_px),
         .head_py              (head_py),
         .head_ref             (head_ref),
+        .head_width           (head_width),
+        .head_height          (head_height),
         .head_fill_count      (head_fill_count),
         .map_ways             (map_ways),
         .head_pop             (head_pop),
@@ -371,6 +388,9 @@ module swf_top #(
         .read_columns         (read_columns),
         .read_address         (read_address),
         .read_first_column    (read_first_column),
+        .read_edge_column     (read_edge_column),
+        .read_replicate       (read_replicate),
+        .read_edge_west       (read_edge_west),
         .read_byte_shift      (read_byte_shift),
         .read_last            (read_last),
         .credit_return        (credit_return)
@@ -385,6 +405,9 @@ module swf_top #(
         .read_columns         (read_columns),
         .read_address         (read_address),
         .read_first_column    (read_first_column),
+        .read_edge_column     (read_edge_column),
+        .read_replicate       (read_replicate),
+        .read_edge_west       (read_edge_west),
         .read_byte_shift      (read_byte_shift),
         .read_last            (read_last),
         .drain_valid          (drain_valid),
@@ -395,6 +418,8 @@ module swf_top #(
         .capture_valid        (capture_valid),
         .capture_data         (capture_data),
         .capture_first_column (capture_first_column),
+        .capture_replicate    (capture_replicate),
+        .capture_edge_pixel   (capture_edge_pixel),
         .capture_byte_shift   (capture_byte_shift),
         .capture_last         (capture_last)
     );
@@ -406,6 +431,8 @@ module swf_top #(
         .capture_valid        (capture_valid),
         .capture_data         (capture_data),
         .capture_first_column (capture_first_column),
+        .capture_replicate    (capture_replicate),
+        .capture_edge_pixel   (capture_edge_pixel),
         .capture_byte_shift   (capture_byte_shift),
         .capture_last         (capture_last),
         .credit_return        (credit_return),
