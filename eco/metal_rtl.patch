--- a/rtl/swf_regs.v
+++ b/rtl/swf_regs.v
@@ -41,7 +41,7 @@
 
     localparam [1:0]  OKAY = 2'b00;
     localparam [1:0]  SLVERR = 2'b10;
-    localparam [31:0] BLOCK_ID = 32'h5357_0101;
+    localparam [31:0] BLOCK_ID = 32'h5357_0102;
 
     // SLOT REGISTER LAYOUT
     // Word w of a slot sits at 0x100 + 0x40 n + 4 w. Each function gives the
--- a/rtl/swf_seq.v
+++ b/rtl/swf_seq.v
@@ -137,7 +137,6 @@
     wire [11:0] head_last_row = {head_height + 9'd7, 3'b111} - head_py;
     wire        head_north = (head_py[11:6] == 6'd0);
     wire        head_no_columns = (head_width == 9'd0);
-    wire        head_no_rows = (head_height == 9'd0);
     wire constants_clock;
 
     swf_clock_gate u_constants_gate (
@@ -151,7 +150,11 @@
         window_tile_x <= head_px[8:3];
         window_byte_shift <= head_px[2:0];
         window_ref_odd <= head_ref[0];
-        west_columns <= ((head_tile_x[8:3] == 6'd0) & ~head_no_columns) ? 4'd8 - {1'b0, head_tile_x[2:0]} : 4'd0;
+        // Width 0 makes lane 0 of every beat a west lane, so that the whole
+        // window shows byte 0 of tile 8, as the predictor fills it.
+        west_columns <= head_no_columns ? 4'd15
+                      : (head_tile_x[8:3] == 6'd0) ? 4'd8 - {1'b0, head_tile_x[2:0]}
+                      : 4'd0;
         east_start <= head_no_columns ? 5'd0
                     : (head_east_start[9:5] != 5'd0) ? 5'd31
                     : head_east_start[4:0];
@@ -163,9 +166,7 @@
 
     // POSITION COUNTERS
     // Rows above the picture read padded row 64 and rows below it row H + 63,
-    // while the way map row follows the unclamped row. Width 0 reads tile 7
-    // and height 0 row 63, where the predictor fills tile 8 and row 64, so a
-    // slot of size 0 gives undefined pixels.
+    // while the way map row follows the unclamped row.
     wire row_moves = (row >= first_picture_row) & (row < last_picture_row);
     wire counters_clock;
 
@@ -183,7 +184,7 @@
             beat_index <= 2'd0;
             row <= 7'd0;
             row_in_tile <= head_py[2:0];
-            clamped_row <= head_no_rows ? 6'h3f : head_north ? 6'd0 : head_py[5:0];
+            clamped_row <= head_north ? 6'd0 : head_py[5:0];
             next_map_row <= 4'd1;
         end else begin
             beat_index <= beat_index + 2'd1;
