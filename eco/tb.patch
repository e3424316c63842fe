diff --git a/tb/README.rst b/tb/README.rst
index 6c18d5a..42bece4 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -5,6 +5,9 @@ The testbench ``swf_tb`` drives ``swf_top`` at its ports only and checks it
 against a reference model written from the specification (Achernar-SWF
 specification) and the interface description (Achernar-SWF interface). It
 builds with ``verilator --binary --timing`` and runs in the simulator as well.
+This is the bench of the unpadded level (``swf_eco``): every reference picture
+is stored without padding, every run reads pictures that way, and ``ID`` reads
+``0x53570101``.
 
 Structure
 ---------
@@ -23,9 +26,11 @@ Structure
        status bits as firmware sees them
    * - ``swf_dram_model.sv``
      - AXI4 read slave with a content-addressed memory
-   * - ``tests/cases/swf_homographies.hex``
-     - twelve parameter sets (affine, projective, rotations, degenerate
-       denominators, saturating translations), read with ``$readmemh``
+   * - ``tests/cases/swf_eco_homographies.hex``
+     - sixteen parameter sets (affine, projective, rotations, degenerate
+       denominators, saturating translations, and rotations of 30, 135, 210
+       and 300 degrees about the centre of a 1920 x 1080 picture), read with
+       ``$readmemh``
 
 ``clk`` runs at ``+period_ns`` (0.909 ns by default) and ``lite_clk`` is
 divided by two in the same process, so its rising edges fall in the same time
@@ -33,13 +38,23 @@ step as every second rising edge of ``clk``. Both resets are held for 8
 ``lite_clk`` cycles at the start. The scan inputs are held at 0, except in
 the part of the ``core_reset`` run that sets ``scan_mode``.
 
-The memory returns the byte at address ``A`` as a fixed hash of ``A``. The
-expected pixel at padded ``(x, y)`` of a window is then the byte at
-``base + (y >> 3) pitch + 64 (x >> 3) + 8 (y & 7) + (x & 7)``, with the base
-and pitch of the slot that was active when the request was taken. The first
-beat of a read comes a set round trip after its address handshake, 275 cycles
-(250 ns) unless the run sets a shorter one (see Round trips below). The
-model can return reads out of order, interleave their beats, leave random gaps
+The memory returns the byte at address ``A`` as a fixed hash of ``A``. A
+picture of ``W x H`` pixels is stored from ``base`` with ``pitch`` bytes a tile
+row, and the expected pixel at padded ``(x, y)`` of a window is the byte at
+``base + (v >> 3) pitch + 64 (u >> 3) + 8 (v & 7) + (u & 7)``, where
+``u = max(min(x, W + 63), 64) - 64`` and ``v = max(min(y, H + 63), 64) - 64``.
+Base, pitch and size are those of the slot that was active when the request
+was taken. Unless a run sets it, the pitch is ``8 W + 1024``, so that a tile
+row is followed by 1 KB that belongs to no picture.
+
+Every slot that the bench writes puts its picture on a list that the memory
+keeps for the whole run, because windows accepted before a swap still read the
+old picture. A read that is not wholly inside the tiles of one tile row of a
+listed picture is answered with SLVERR on every beat and fails the run.
+
+The first beat of a read comes a set round trip after its address handshake,
+275 cycles (250 ns) unless the run sets a shorter one (see Round trips
+below). The model can return reads out of order, interleave their beats, leave random gaps
 on ``arready`` and ``rvalid``, send error responses and wrong ``rlast``, and
 send stray beats on IDs with no read outstanding. It drops every read when
 ``rst_n`` is low.
@@ -56,6 +71,9 @@ errors, and otherwise reports any error at its end.
   low, and the AXI4-Lite slave holds B and R the same way;
 - reads are INCR, 16-byte beats, 4 or 8 beats, 64-byte aligned, inside one
   4 KB page, at most 16 outstanding, each on an ID with no read outstanding;
+- every read lies inside a stored picture, and each of its tiles is the
+  clamped tile of some position of a window that has been accepted and has
+  not finished streaming;
 - ``req_ready``, ``win_valid``, ``m_axi_arvalid`` and ``m_axi_rready`` are low
   from the third ``clk`` edge after ``rst_n`` falls to the second after it
   rises, ``win_valid`` also in the cycle after that, ``req_ready`` also for
@@ -90,6 +108,7 @@ Each run is selected with ``+test=NAME`` and seeded with ``+seed=N``.
    * - ``+test=workload +seed=1``
      - Eight slots set, affine and projective. Four windows of two cameras,
        which need at most 8 lines of any set, are repeated six times. The
+       two of camera 1 cross the west and north edges of the picture. The
        first pass waits on a low ``win_ready`` until its fills are done, and
        ``LOOK_PEAK`` must then read 3 or 4. The other passes run with
        ``win_ready`` high, and windows 8 to 23 must take 320 cycles each from
@@ -98,7 +117,10 @@ Each run is selected with ``+test=NAME`` and seeded with ``+seed=N``.
    * - ``+test=cameras +seed=2``
      - Four cameras, two references each, runs of 24 consecutive blocks of
        a block row with the two references of a block back to back, 250 ns
-       round trip. Fails above 561 cycles a window.
+       round trip. The runs go along the north edge (row 0), along the
+       south edge (row 67), start at the west edge (row 22) and end at the
+       east edge (row 50), with 8,400 tiles in all against 9,662 for runs
+       inside the picture. Fails above 561 cycles a window.
      - DR-1, DR-2, DR-12
    * - ``+test=dram +seed=3``
      - Out-of-order and interleaved read data, gaps on ``arready`` and
@@ -109,7 +131,8 @@ Each run is selected with ``+test=NAME`` and seeded with ``+seed=N``.
    * - ``+test=stalls +seed=4``
      - Random stalls on ``win_ready``, ``m_axi_arready``, ``s_axil_bready``,
        ``s_axil_rready``, ``rvalid`` and ``req_valid``, out-of-order read
-       data, and register traffic while the windows stream.
+       data, and register traffic while the windows stream. One camera's
+       windows lie on the south-east corner.
      - DR-9
    * - ``+test=swaps +seed=5``
      - Commit and swap, a swap with older windows of the camera still in
@@ -125,13 +148,18 @@ Each run is selected with ``+test=NAME`` and seeded with ``+seed=N``.
        aliasing), writes to read-only registers, the three AW and W orders, a
        read and a write of one register in one cycle, ``COMMIT`` ones and
        zeros, status bits from swaps, missed swaps and a degenerate slot.
+       The slots that miss their swap have never held a picture, so no window
+       is asked of them.
      - Registers
    * - ``+test=core_reset +seed=7``
      - ``rst_n`` alone with 12 or more reads outstanding and ``win_ready``
        low, a request and a register read in the first cycle after the reset
        ends, a stray beat after release, the shadow slots kept, then a second
-       reset while a window streams. Then ``scan_mode`` high with ``scan_en``
-       low: windows and register accesses as usual, ``lite_rst_n`` with read
+       reset while a window streams. After each reset the first request is a
+       frame start, and a commit lands during the tag clear, so that its
+       window reads a picture and not the cleared active copy. Then
+       ``scan_mode`` high with ``scan_en`` low: windows and register
+       accesses as usual, ``lite_rst_n`` with read
        data waiting on a low ``s_axil_rready`` and ``rst_n`` with a window
        waiting on a low ``win_ready``, each of which must clear the outputs at
        the first edge after the port falls. Both resets again after
@@ -147,8 +175,16 @@ Each run is selected with ``+test=NAME`` and seeded with ``+seed=N``.
        windows clamped on all four sides, rotations of 90 and 180 degrees,
        degenerate and negative denominators, translations that saturate in
        both directions, rounding ties below zero and a base address with its
-       top byte set.
-     - Homography arithmetic, Window placement
+       top byte set. Then 15 windows on new pictures: three corners of
+       3840 x 2160 at the clamp limits (``px`` 0 or ``W``, ``py`` 0 or
+       ``H + 48``) after a pan of 16 pixels, so that two beats of each row lie
+       wholly west or east of the picture, block row 67 with the identity,
+       two windows at edges for each of the rotations of 30, 135, 210 and 300
+       degrees on 1920 x 1080, and two corners of 1000 x 600. Windows of
+       3840 x 2160 and 1920 x 1080 alternate at the east edge, and two slots
+       have the smallest pitch, ``8 W``. The bench checks that the windows
+       reach every limit, edge and corner.
+     - Homography arithmetic, Window placement, Unpadded pictures
    * - ``+test=protocol +seed=10``
      - A long hit run that wraps the pin numbers followed by new windows over
        the same sets with ``win_ready`` held low, ``win_ready`` low for up to
@@ -158,7 +194,8 @@ Each run is selected with ``+test=NAME`` and seeded with ``+seed=N``.
      - DR-3, DR-4, Pins and retire
    * - ``+test=random +seed=11``
      - Random runs of blocks over four cameras with stalls, out-of-order data,
-       error responses and frame starts with new parameter sets.
+       error responses and frame starts with new parameter sets. Half of the
+       starting blocks lie within three blocks of an edge.
      - all of the above together
    * - ``+test=capacity +seed=12``
      - Groups of five windows on the tile grid that use all 512 lines (see
@@ -219,8 +256,9 @@ Run lengths
 
 The sign-off bench check runs the twelve runs four at a time and notes when
 their run times add up to more than 40 s. Windows, reads and cycles follow
-from the seeds alone. The seconds are those of the latest check, which shared
-the machine with the layout flow, and they change with its load.
+from the seeds alone. The seconds are wall times of the Verilator build, run
+four at a time on a machine shared with other jobs, and they change with its
+load.
 
 .. list-table::
    :header-rows: 1
@@ -234,84 +272,89 @@ the machine with the layout flow, and they change with its load.
    * - ``workload``
      - 275
      - 24
-     - 223
-     - 13,556
-     - 2.3
+     - 173
+     - 12,676
+     - 1.9
    * - ``cameras``
      - 275
      - 192
-     - 5,635
-     - 107,530
-     - 21.5
+     - 4,616
+     - 90,342
+     - 11.9
    * - ``dram``
      - 275
      - 19
-     - 796
-     - 17,586
-     - 4.0
+     - 792
+     - 17,498
+     - 2.6
    * - ``stalls``
      - 48
      - 16
-     - 704
-     - 14,980
-     - 2.7
+     - 508
+     - 14,132
+     - 2.3
    * - ``swaps``
      - 128
      - 23
-     - 2,043
-     - 26,682
-     - 4.6
+     - 2,044
+     - 26,690
+     - 3.1
    * - ``registers``
      - 48
      - 7
-     - 655
-     - 22,488
-     - 4.6
+     - 514
+     - 21,394
+     - 2.5
    * - ``core_reset``
      - 275
      - 17
-     - 1,361
-     - 34,614
-     - 6.2
+     - 1,400
+     - 35,102
+     - 5.9
    * - ``lite_reset``
      - 48
      - 18
-     - 1,458
+     - 1,461
      - 15,816
-     - 3.3
+     - 2.3
    * - ``edges``
      - 48
-     - 24
-     - 1,776
-     - 17,760
-     - 3.8
+     - 39
+     - 1,297
+     - 18,056
+     - 3.2
    * - ``protocol``
      - 275
      - 99
-     - 1,702
-     - 59,516
-     - 12.1
+     - 1,726
+     - 59,864
+     - 8.6
    * - ``random``
      - 48
-     - 21
-     - 1,486
-     - 17,138
-     - 4.2
+     - 28
+     - 1,146
+     - 18,142
+     - 2.3
    * - ``capacity``
      - 48
      - 50
      - 1,809
-     - 35,088
-     - 7.9
-
-The runs take 382,754 cycles and 77 s in all under that load, and about 41 s
-of processor time on a quiet machine, of which ``cameras`` takes 11 s. Most of
-a run at the full round trip waits for tile reads, which arrive at about 0.095
-tiles a cycle, so such a run's length follows its misses more than its
-windows. The ``cameras`` run keeps four runs of 24 blocks because fewer runs
-move its figure. With two runs, the start of the first run, which the figure
-counts from the end of the first window, weighs twice as much, and the figure
-reads 561.0 although the second run alone takes 528.1 cycles a window.
+     - 35,078
+     - 4.4
+
+The runs take 364,790 cycles and 51 s in all. The base bench took 382,754
+cycles and 52 s on the same machine in the same hour, so the added edge
+windows cost less than the reads that clamped tiles save. Most of a run at the
+full round trip waits for tile reads, which arrive at about 0.095 tiles a
+cycle, so such a run's length follows its misses more than its windows. The
+``cameras`` run keeps four runs of 24 blocks because fewer runs move its
+figure. With two runs, the start of the first run, which the figure counts
+from the end of the first window, weighs twice as much, and in the base bench
+the figure read 561.0 although the second run alone took 528.1 cycles a
+window.
+
+The Verilator build takes about 30 minutes, most of it one C++ file that holds
+the run sequence, against 19 minutes for the base bench.
 
 Full groups
 -----------
@@ -365,6 +408,10 @@ Where the interface leaves the order free, the bench keeps out of the race:
   after the last swap of its camera has been seen;
 - ``STATUS`` and ``COMMIT`` are read back 8 cycles after the write that
   changed them;
+- no window is asked of a slot whose active copy holds no picture (after a
+  core reset, or after a missed swap of a slot never committed). The
+  interface says only that such a window reads the tile at ``BASE``, and
+  gives no pixel values for it;
 - a stray beat is sent with ``arready`` low in that cycle, so that no read
   can start on its ID at the same edge.
 
diff --git a/tb/swf_dram_model.sv b/tb/swf_dram_model.sv
index 398e0da..96895e8 100644
--- a/tb/swf_dram_model.sv
+++ b/tb/swf_dram_model.sv
@@ -54,6 +54,7 @@ module swf_dram_model (
     int unsigned  sent [16];
     longint       first_cycle [16];
     longint       issue_order [16];
+    logic         outside [16];                // read not inside a stored picture, answered with SLVERR
     longint       cycle;
     longint       issued;
     int           current;                     // read being returned when beats do not interleave
@@ -147,6 +148,7 @@ module swf_dram_model (
         logic last;
         logic next_arready;
         logic stray_now;
+        logic read_outside;
 
         if (cycle == 0) begin
             random_state = (seed == 0) ? 32'h1 : seed;
@@ -189,6 +191,11 @@ module swf_dram_model (
                 if ({1'b0, araddr[11:0]} + 13'(16 * (int'(arlen) + 1)) > 13'h1000) begin
                     protocol_error($sformatf("read at %h of %0d beats crosses 4 KB", araddr, arlen + 1));
                 end
+                read_outside = !inside_stored_picture(araddr, 16 * (int'(arlen) + 1));
+                if (read_outside) begin
+                    protocol_error($sformatf("read at %h of %0d beats on ID %0d lies outside every stored picture",
+                                             araddr, arlen + 1, arid));
+                end
                 if (busy[arid]) begin
                     protocol_error($sformatf("ID %0d reused while its read is outstanding", arid));
                 end else begin
@@ -196,6 +203,7 @@ module swf_dram_model (
                     address[arid] = araddr;
                     beats[arid] = int'(arlen) + 1;
                     sent[arid] = 0;
+                    outside[arid] = read_outside;
                     first_cycle[arid] = cycle + longint'(round_trip) - 1;
                     issue_order[arid] = issued;
                     issued++;
@@ -285,7 +293,10 @@ module swf_dram_model (
                         rresp <= RESP_OKAY;
                         rlast <= last;
                         current = choice;
-                        if (chance_per_mille(int'(error_per_mille))) begin
+                        if (outside[choice]) begin
+                            rresp <= RESP_SLVERR;
+                            error_on_channel = 1'b1;
+                        end else if (chance_per_mille(int'(error_per_mille))) begin
                             rresp <= (next_random() % 2 == 0) ? 2'b10 : 2'b11;
                             error_on_channel = 1'b1;
                         end else if (chance_per_mille(int'(rlast_error_per_mille))) begin
@@ -330,6 +341,7 @@ module swf_dram_model (
             sent[i] = 0;
             first_cycle[i] = 0;
             issue_order[i] = 0;
+            outside[i] = 1'b0;
         end
     end
 
diff --git a/tb/swf_ref_model.sv b/tb/swf_ref_model.sv
index a9f183d..b6a3587 100644
--- a/tb/swf_ref_model.sv
+++ b/tb/swf_ref_model.sv
@@ -28,8 +28,18 @@ package swf_ref_model;
         logic [11:0]        py;
         logic [39:0]        base;
         logic [19:0]        pitch;
+        logic [11:0]        width;
+        logic [11:0]        height;
     } window_t;
 
+    // Reference picture as firmware stores it, without padding.
+    typedef struct packed {
+        logic [39:0] base;
+        logic [19:0] pitch;
+        logic [11:0] width;
+        logic [11:0] height;
+    } picture_t;
+
     localparam int WINDOW_BEATS = 320;
     localparam longint ONE_32 = 64'sh1_0000_0000;
     localparam longint DEGENERATE_LIMIT = 64'sh1000_0000;
@@ -42,7 +52,7 @@ package swf_ref_model;
     localparam logic [11:0] ADDR_ERROR_COUNT  = 12'h010;
     localparam logic [11:0] ADDR_WINDOW_COUNT = 12'h014;
     localparam logic [11:0] ADDR_LOOK_PEAK    = 12'h018;
-    localparam logic [31:0] ID_VALUE          = 32'h5357_0100;
+    localparam logic [31:0] ID_VALUE          = 32'h5357_0101;
 
     localparam logic [1:0] RESP_OKAY   = 2'b00;
     localparam logic [1:0] RESP_SLVERR = 2'b10;
@@ -69,6 +79,44 @@ package swf_ref_model;
         return beat;
     endfunction
 
+    // STORED PICTURES
+    // Every picture that firmware has placed in memory during the run. Older
+    // pictures stay, because windows accepted before a swap still read them.
+    picture_t stored_pictures [$];
+
+    function automatic void store_picture(slot_t slot);
+        picture_t picture;
+        picture.base = {slot.base, 6'b0};
+        picture.pitch = {slot.pitch, 6'b0};
+        picture.width = {slot.width, 3'b0};
+        picture.height = {slot.height, 3'b0};
+        foreach (stored_pictures[i]) begin
+            if (stored_pictures[i] == picture) begin
+                return;
+            end
+        end
+        stored_pictures.push_back(picture);
+    endfunction
+
+    // A read is inside a picture when all its bytes lie in the tiles of one tile row.
+    function automatic bit inside_stored_picture(logic [39:0] address, int bytes);
+        longint offset;
+        longint row;
+        longint column;
+        foreach (stored_pictures[i]) begin
+            if (stored_pictures[i].pitch != 0 && address >= stored_pictures[i].base) begin
+                offset = longint'(address - stored_pictures[i].base);
+                row = offset / longint'(stored_pictures[i].pitch);
+                column = offset % longint'(stored_pictures[i].pitch);
+                if (row < longint'(stored_pictures[i].height) / 8
+                    && column + longint'(bytes) <= 8 * longint'(stored_pictures[i].width)) begin
+                    return 1'b1;
+                end
+            end
+        end
+        return 1'b0;
+    endfunction
+
     // HOMOGRAPHY
 
     function automatic logic signed [15:0] round_saturate(longint numerator, longint denominator);
@@ -148,6 +196,8 @@ package swf_ref_model;
         window.py = clamp(longint'(yw) + 24, height + 48);
         window.base = {slot.base, 6'b0};
         window.pitch = {slot.pitch, 6'b0};
+        window.width = {slot.width, 3'b0};
+        window.height = {slot.height, 3'b0};
         return window;
     endfunction
 
@@ -182,14 +232,73 @@ package swf_ref_model;
         return (int'(window.py) + 79) >> 3;
     endfunction
 
+    // Tiles outside the picture are looked up as the nearest edge tile. The
+    // lower bound is applied last, as the predictor does.
+    function automatic int clamp_tile_x(window_t window, int tx);
+        int last;
+        int clamped;
+        last = int'(window.width) / 8 + 7;
+        clamped = (tx > last) ? last : tx;
+        return (clamped < 8) ? 8 : clamped;
+    endfunction
+
+    function automatic int clamp_tile_y(window_t window, int ty);
+        int last;
+        int clamped;
+        last = int'(window.height) / 8 + 7;
+        clamped = (ty > last) ? last : ty;
+        return (clamped < 8) ? 8 : clamped;
+    endfunction
+
+    // Whether the read of the tile at an address serves one of the window's lookups.
+    function automatic bit window_needs_tile(window_t window, logic [39:0] address);
+        longint offset;
+        longint tx;
+        longint ty;
+        if (window.pitch == 0 || address < window.base) begin
+            return 1'b0;
+        end
+        offset = longint'(address - window.base);
+        ty = offset / longint'(window.pitch) + 8;
+        offset = offset % longint'(window.pitch);
+        tx = offset / 64 + 8;
+        return offset % 64 == 0
+            && tx >= clamp_tile_x(window, first_tile_x(window)) && tx <= clamp_tile_x(window, last_tile_x(window))
+            && ty >= clamp_tile_y(window, first_tile_y(window)) && ty <= clamp_tile_y(window, last_tile_y(window));
+    endfunction
+
     // WINDOW CONTENT
 
+    // Set and tag of the lookup at a window position, after the edge clamp.
+    function automatic logic [5:0] lookup_set(window_t window, int tx, int ty);
+        return set_index(window.ref_index, 9'(clamp_tile_x(window, tx)), 9'(clamp_tile_y(window, ty)));
+    endfunction
+
+    function automatic logic [14:0] lookup_tag(window_t window, int tx, int ty);
+        return tile_tag(window.ref_index, 9'(clamp_tile_x(window, tx)), 9'(clamp_tile_y(window, ty)));
+    endfunction
+
+    // A padded position outside the picture takes the nearest edge pixel.
+    function automatic int clamp_pixel(int position, int size);
+        int high;
+        high = (position > size + 63) ? size + 63 : position;
+        return (high < 64) ? 0 : high - 64;
+    endfunction
+
     function automatic logic [39:0] pixel_address(window_t window, int x, int y);
+        int column;
+        int row;
+        column = clamp_pixel(x, int'(window.width));
+        row = clamp_pixel(y, int'(window.height));
         return window.base
-             + 40'(y >> 3) * 40'(window.pitch)
-             + 40'(64 * (x >> 3))
-             + 40'(8 * (y & 7))
-             + 40'(x & 7);
+             + 40'(row >> 3) * 40'(window.pitch)
+             + 40'(64 * (column >> 3))
+             + 40'(8 * (row & 7))
+             + 40'(column & 7);
+    endfunction
+
+    function automatic logic [39:0] tile_address(window_t window, int tx, int ty);
+        return window.base + 40'(ty - 8) * 40'(window.pitch) + 40'(64 * (tx - 8));
     endfunction
 
     function automatic logic [255:0] window_beat(window_t window, int beat);
diff --git a/tb/swf_tb.sv b/tb/swf_tb.sv
index bcc9389..67c0f39 100644
--- a/tb/swf_tb.sv
+++ b/tb/swf_tb.sv
@@ -179,7 +179,7 @@ module swf_tb;
     longint      cycle_limit;
 
     // PARAMETER SETS
-    localparam int SET_COUNT = 12;
+    localparam int SET_COUNT = 16;
     logic [31:0] homography_words [0:8*SET_COUNT+7];
 
     // RANDOM NUMBERS
@@ -355,8 +355,8 @@ module swf_tb;
         end
         for (int ty = first_tile_y(window); ty <= last_tile_y(window); ty++) begin
             for (int tx = first_tile_x(window); tx <= last_tile_x(window); tx++) begin
-                set = int'(set_index(window.ref_index, 9'(tx), 9'(ty)));
-                tag = tile_tag(window.ref_index, 9'(tx), 9'(ty));
+                set = int'(lookup_set(window, tx, ty));
+                tag = lookup_tag(window, tx, ty);
                 found = -1;
                 for (int way = 0; way < 8; way++) begin
                     if (found < 0 && cache_line[set][way] == {1'b1, tag}) begin
@@ -425,9 +425,11 @@ module swf_tb;
                     windows_started++;
                 end
                 if (win_data !== expected_data) begin
-                    fail($sformatf("window %0d (ref %0d, px %0d, py %0d) beat %0d: data %h, expected %h",
-                                   expected[0].number, expected[0].ref_index, expected[0].px, expected[0].py,
-                                   beat_index, win_data, expected_data));
+                    fail($sformatf({"window %0d (ref %0d, %0d x %0d, px %0d, py %0d) row %0d beat %0d: ",
+                                    "data %h, expected %h"},
+                                   expected[0].number, expected[0].ref_index, expected[0].width, expected[0].height,
+                                   expected[0].px, expected[0].py, beat_index / 4, beat_index % 4, win_data,
+                                   expected_data));
                 end
                 if (win_last !== (beat_index == WINDOW_BEATS - 1)) begin
                     fail($sformatf("window %0d beat %0d: win_last %b", expected[0].number, beat_index, win_last));
@@ -467,6 +469,26 @@ module swf_tb;
         end
     end
 
+    // READ ADDRESSES
+    // Every tile of a read is the clamped tile of a lookup of a window that waits.
+    always @(posedge clk) begin
+        logic [39:0] address;
+        bit          needed;
+        if (m_axi_arvalid && m_axi_arready && core_armed && core_live) begin
+            for (int tile = 0; tile < (int'(m_axi_arlen) + 1) / 4; tile++) begin
+                address = m_axi_araddr + 40'(64 * tile);
+                needed = 1'b0;
+                foreach (expected[i]) begin
+                    needed |= window_needs_tile(expected[i], address);
+                end
+                if (!needed) begin
+                    fail($sformatf("read at %h of %0d beats: tile %0d at %h is not looked up by any waiting window",
+                                   m_axi_araddr, m_axi_arlen + 1, tile, address));
+                end
+            end
+        end
+    end
+
     // PORT PROTOCOL
     logic         last_win_valid;
     logic         last_win_ready;
@@ -735,7 +757,13 @@ module swf_tb;
     endtask
 
     // SLOTS
-    function automatic slot_t make_slot(int parameter_set, logic [39:0] base, int width, int height);
+    // Tile rows are stored 1 KB apart beyond their own 8 W bytes unless a run
+    // asks for a pitch, so that a read past the east edge misses the picture.
+    function automatic int picture_pitch(int width, int pitch);
+        return (pitch == 0) ? 8 * width + 1024 : pitch;
+    endfunction
+
+    function automatic slot_t make_slot(int parameter_set, logic [39:0] base, int width, int height, int pitch = 0);
         slot_t slot;
         for (int i = 0; i < 8; i++) begin
             slot.h[i] = homography_words[8 * parameter_set + i];
@@ -743,13 +771,14 @@ module swf_tb;
         slot.base = base[39:6];
         slot.width = 9'(width / 8);
         slot.height = 9'(height / 8);
-        slot.pitch = 14'((width + 128) / 8);
+        slot.pitch = 14'(picture_pitch(width, pitch) / 64);
         return slot;
     endfunction
 
     // Identity with a shift in pixels. A shift of (-16, -40) puts the window
     // of block (bx, by) at px = 32 bx, py = 32 by, on the tile grid.
-    function automatic slot_t shift_slot(logic [39:0] base, int shift_x, int shift_y);
+    function automatic slot_t shift_slot(logic [39:0] base, int shift_x, int shift_y, int width = 3840,
+                                         int height = 2160, int pitch = 0);
         slot_t slot;
         slot.h = '0;
         slot.h[0] = 32'h0001_0000;
@@ -757,9 +786,9 @@ module swf_tb;
         slot.h[2] = 32'(shift_x * 65536);
         slot.h[5] = 32'(shift_y * 65536);
         slot.base = base[39:6];
-        slot.width = 9'(3840 / 8);
-        slot.height = 9'(2160 / 8);
-        slot.pitch = 14'((3840 + 128) / 8);
+        slot.width = 9'(width / 8);
+        slot.height = 9'(height / 8);
+        slot.pitch = 14'(picture_pitch(width, pitch) / 64);
         return slot;
     endfunction
 
@@ -774,6 +803,7 @@ module swf_tb;
         int pick;
         int swap;
         logic [31:0] word;
+        store_picture(value);
         for (int i = 0; i < 13; i++) begin
             order[i] = i;
         end
@@ -798,8 +828,8 @@ module swf_tb;
 
     // A base of 0 stands for the slot's own default base.
     task automatic configure_slot(input int slot, input int parameter_set, input int width = 3840,
-                                  input int height = 2160, input logic [39:0] base = 40'h0);
-        write_slot(slot, make_slot(parameter_set, (base == 40'h0) ? slot_base(slot) : base, width, height));
+                                  input int height = 2160, input logic [39:0] base = 40'h0, input int pitch = 0);
+        write_slot(slot, make_slot(parameter_set, (base == 40'h0) ? slot_base(slot) : base, width, height, pitch));
     endtask
 
     // A commit is kept clear of every frame start of its cameras: the earlier
@@ -919,7 +949,8 @@ module swf_tb;
 
     // TEST: SUSTAINED HIT WORKLOAD
     // The four windows below use at most 8 lines of any set, so after the
-    // first pass every lookup hits and nothing is evicted.
+    // first pass every lookup hits and nothing is evicted. The windows of
+    // slot 3 cross the west and north edges of the picture.
     task automatic test_workload();
         request_t group [4];
         int       peak;
@@ -940,8 +971,8 @@ module swf_tb;
 
         group[0] = '{block_x: 8'd77, block_y: 8'd32, ref_index: 3'd0, frame_start: 1'b1};
         group[1] = '{block_x: 8'd78, block_y: 8'd32, ref_index: 3'd0, frame_start: 1'b0};
-        group[2] = '{block_x: 8'd21, block_y: 8'd27, ref_index: 3'd3, frame_start: 1'b1};
-        group[3] = '{block_x: 8'd22, block_y: 8'd27, ref_index: 3'd3, frame_start: 1'b0};
+        group[2] = '{block_x: 8'd0, block_y: 8'd0, ref_index: 3'd3, frame_start: 1'b1};
+        group[3] = '{block_x: 8'd1, block_y: 8'd0, ref_index: 3'd3, frame_start: 1'b0};
         check_group_fits(group);
 
         // The first pass waits on a low win_ready until its fills are done, so
@@ -986,15 +1017,15 @@ module swf_tb;
             window = place(slot, group[i], 0);
             for (int ty = first_tile_y(window); ty <= last_tile_y(window); ty++) begin
                 for (int tx = first_tile_x(window); tx <= last_tile_x(window); tx++) begin
-                    set = int'(set_index(group[i].ref_index, 9'(tx), 9'(ty)));
+                    set = int'(lookup_set(window, tx, ty));
                     known = 1'b0;
                     for (int k = 0; k < tags[set].size(); k++) begin
-                        if (tags[set][k] == tile_tag(group[i].ref_index, 9'(tx), 9'(ty))) begin
+                        if (tags[set][k] == lookup_tag(window, tx, ty)) begin
                             known = 1'b1;
                         end
                     end
                     if (!known) begin
-                        tags[set].push_back(tile_tag(group[i].ref_index, 9'(tx), 9'(ty)));
+                        tags[set].push_back(lookup_tag(window, tx, ty));
                     end
                 end
             end
@@ -1007,14 +1038,23 @@ module swf_tb;
     endtask
 
     // TEST: FOUR CAMERAS AT THE ASSUMED ROUND TRIP
+    // The runs reach the picture edges as a scheduler's order does: camera 0
+    // runs along the north edge, camera 1 along the south edge, camera 2
+    // starts at the west edge and camera 3 ends at the east edge. Their
+    // homographies keep 20 to 60 rows of most windows outside the picture
+    // while the runs still bring nearly as many new tiles as inside it.
     task automatic test_cameras();
         int     rounds;
         int     count;
         int     peak;
         longint cycles;
         int     reference_set [8];
+        int     first_block [4];
+        int     block_row [4];
 
         reference_set = '{1, 0, 2, 3, 0, 1, 3, 2};
+        first_block = '{48, 48, 0, 96};
+        block_row = '{0, 67, 22, 50};
         for (int slot = 0; slot < 8; slot++) begin
             configure_slot(slot, reference_set[slot]);
         end
@@ -1024,9 +1064,9 @@ module swf_tb;
         for (int round = 0; round < rounds; round++) begin
             for (int camera = 0; camera < 4; camera++) begin
                 for (int block = 0; block < 24; block++) begin
-                    push_request(2 * camera, 16 + 5 * camera + 24 * round + block, 8 + 14 * camera,
+                    push_request(2 * camera, first_block[camera] + 24 * round + block, block_row[camera],
                                  round == 0 && block == 0);
-                    push_request(2 * camera + 1, 16 + 5 * camera + 24 * round + block, 8 + 14 * camera);
+                    push_request(2 * camera + 1, first_block[camera] + 24 * round + block, block_row[camera]);
                 end
             end
         end
@@ -1122,9 +1162,10 @@ module swf_tb;
             push_request(0, 30 + block, 12, block == 0);
             push_request(1, 30 + block, 12);
         end
+        // along the south-east corner
         for (int block = 0; block < 4; block++) begin
-            push_request(4, 70 + block, 40, block == 0);
-            push_request(5, 70 + block, 40);
+            push_request(4, 116 + block, 67, block == 0);
+            push_request(5, 116 + block, 67);
         end
 
         // register traffic while the windows stream
@@ -1152,7 +1193,7 @@ module swf_tb;
             for (int bx = 40; bx < 110 && block_x < 0; bx++) begin
                 request = '{block_x: 8'(bx), block_y: 8'(by), ref_index: 3'(slot), frame_start: 1'b0};
                 window = place(model.active[slot], request, 0);
-                if (int'(set_index(3'(slot), 9'(last_tile_x(window)), 9'(last_tile_y(window)))) == target) begin
+                if (int'(lookup_set(window, last_tile_x(window), last_tile_y(window))) == target) begin
                     block_x = bx;
                     block_y = by;
                 end
@@ -1426,8 +1467,10 @@ module swf_tb;
         reg_check(ADDR_COMMIT);
 
         // swaps, missed swaps and a degenerate slot through the status bits
+        // Slots 1 and 3 miss their swaps and keep an active copy with no picture,
+        // so no window is asked of them.
         push_request(0, 3, 3, 1'b1);
-        push_request(1, 3, 3);
+        push_request(0, 4, 3);
         push_request(2, 5, 4, 1'b1);
         push_request(4, 6, 2, 1'b1);
         push_request(6, 1, 1, 1'b1);
@@ -1492,6 +1535,10 @@ module swf_tb;
         if (data !== 32'h0 || response !== RESP_OKAY) begin
             fail($sformatf("WINDOW_COUNT after the core reset reads %h response %b", data, response));
         end
+
+        // The reset cleared the active copies. The commit lands during the tag
+        // clear, well before the waiting frame start is taken, so its window has a picture.
+        reg_write(ADDR_COMMIT, 32'h0000_0003);
         reg_check(ADDR_COMMIT);
         reg_check(ADDR_STATUS);
         send_stray_beat();
@@ -1525,7 +1572,8 @@ module swf_tb;
         wait_cycles(100);
         core_reset_pulse(8);
         wait_cycles(2);
-        push_request(2, 10, 40);
+        push_request(2, 10, 40, 1'b1);
+        reg_write(ADDR_COMMIT, 32'h0000_000C);
         wait_quiet();
         check_core_registers();
         commit(8'h0F);
@@ -1726,6 +1774,81 @@ module swf_tb;
         end
         wait_quiet();
         check_core_registers();
+        unpadded_edges();
+    endtask
+
+    // Windows at the clamp limits, rotations round the circle, a picture whose
+    // sides are not multiples of 64, and cameras of two picture sizes in turn.
+    // The first eight windows alternate between 3840 x 2160 and 1920 x 1080,
+    // mostly at the east edge, so a clamp taken from the next window's slot
+    // reads the wrong tiles.
+    task automatic unpadded_edges();
+        request_t requests [15];
+        logic [39:0] base [8];
+
+        for (int slot = 0; slot < 8; slot++) begin
+            base[slot] = slot_base(slot) + 40'h0800_0000;
+        end
+        write_slot(0, shift_slot(base[0], -16, -40));
+        write_slot(1, shift_slot(base[1], 0, 0));
+        configure_slot(2, 12, 1920, 1080, base[2]);
+        configure_slot(3, 13, 1920, 1080, base[3]);
+        configure_slot(4, 14, 1920, 1080, base[4]);
+        configure_slot(5, 15, 1920, 1080, base[5], 8 * 1920);
+        configure_slot(6, 1, 1000, 600, base[6], 8 * 1000);
+        commit(8'h7F);
+
+        // slot 0: block (bx, by) at px 32 bx, py 32 by; slot 1: identity
+        requests = '{'{block_x: 8'd0,   block_y: 8'd0,  ref_index: 3'd0, frame_start: 1'b1},
+                     '{block_x: 8'd54,  block_y: 8'd0,  ref_index: 3'd2, frame_start: 1'b1},
+                     '{block_x: 8'd119, block_y: 8'd67, ref_index: 3'd1, frame_start: 1'b0},
+                     '{block_x: 8'd4,   block_y: 8'd0,  ref_index: 3'd3, frame_start: 1'b0},
+                     '{block_x: 8'd120, block_y: 8'd69, ref_index: 3'd0, frame_start: 1'b0},
+                     '{block_x: 8'd0,   block_y: 8'd33, ref_index: 3'd4, frame_start: 1'b1},
+                     '{block_x: 8'd60,  block_y: 8'd67, ref_index: 3'd1, frame_start: 1'b0},
+                     '{block_x: 8'd59,  block_y: 8'd33, ref_index: 3'd5, frame_start: 1'b0},
+                     '{block_x: 8'd0,   block_y: 8'd69, ref_index: 3'd0, frame_start: 1'b0},
+                     '{block_x: 8'd58,  block_y: 8'd19, ref_index: 3'd2, frame_start: 1'b0},
+                     '{block_x: 8'd0,   block_y: 8'd10, ref_index: 3'd3, frame_start: 1'b0},
+                     '{block_x: 8'd54,  block_y: 8'd0,  ref_index: 3'd4, frame_start: 1'b0},
+                     '{block_x: 8'd1,   block_y: 8'd0,  ref_index: 3'd5, frame_start: 1'b0},
+                     '{block_x: 8'd0,   block_y: 8'd0,  ref_index: 3'd6, frame_start: 1'b1},
+                     '{block_x: 8'd31,  block_y: 8'd18, ref_index: 3'd6, frame_start: 1'b0}};
+        check_edges_reached(requests);
+        foreach (requests[i]) begin
+            push_request(requests[i].ref_index, requests[i].block_x, requests[i].block_y, requests[i].frame_start);
+        end
+        wait_quiet();
+        check_core_registers();
+    endtask
+
+    // Bits: the four clamp limits, the four edges crossed, the four corners.
+    task automatic check_edges_reached(input request_t requests [15]);
+        window_t window;
+        bit [11:0] reached;
+        int width;
+        int height;
+        reached = '0;
+        foreach (requests[i]) begin
+            window = place(model.shadow[requests[i].ref_index], requests[i], 0);
+            width = int'(window.width);
+            height = int'(window.height);
+            reached[0] |= (window.px == 0);
+            reached[1] |= (int'(window.px) == width);
+            reached[2] |= (window.py == 0);
+            reached[3] |= (int'(window.py) == height + 48);
+            reached[4] |= (window.px < 64);
+            reached[5] |= (int'(window.px) + 127 > width + 63);
+            reached[6] |= (window.py < 64);
+            reached[7] |= (int'(window.py) + 79 > height + 63);
+            reached[8] |= window.px < 64 && window.py < 64;
+            reached[9] |= window.px < 64 && int'(window.py) + 79 > height + 63;
+            reached[10] |= int'(window.px) + 127 > width + 63 && window.py < 64;
+            reached[11] |= int'(window.px) + 127 > width + 63 && int'(window.py) + 79 > height + 63;
+        end
+        if (reached != '1) begin
+            fail($sformatf("bench setup: edge windows reach %b of the limits, edges and corners", reached));
+        end
     endtask
 
     // TEST: DIRECTED CACHE PROTOCOL CASES
@@ -1804,8 +1927,8 @@ module swf_tb;
             for (int other = bx + 5; other < bx + 40 && first_x < 0; other++) begin
                 request.block_x = 8'(other);
                 second = place(model.active[slot], request, 0);
-                if (set_index(3'(slot), 9'(last_tile_x(first)), 9'(last_tile_y(first)))
-                    == set_index(3'(slot), 9'(first_tile_x(second)), 9'(first_tile_y(second)))) begin
+                if (lookup_set(first, last_tile_x(first), last_tile_y(first))
+                    == lookup_set(second, first_tile_x(second), first_tile_y(second))) begin
                     first_x = bx;
                     second_x = other;
                 end
@@ -1845,13 +1968,13 @@ module swf_tb;
             window = place(model.shadow[group[i].ref_index], group[i], 0);
             for (int ty = first_tile_y(window); ty <= last_tile_y(window); ty++) begin
                 for (int tx = first_tile_x(window); tx <= last_tile_x(window); tx++) begin
-                    set = int'(set_index(group[i].ref_index, 9'(tx), 9'(ty)));
+                    set = int'(lookup_set(window, tx, ty));
                     known = 1'b0;
                     for (int k = 0; k < tags[set].size(); k++) begin
-                        known |= (tags[set][k] == tile_tag(group[i].ref_index, 9'(tx), 9'(ty)));
+                        known |= (tags[set][k] == lookup_tag(window, tx, ty));
                     end
                     if (!known) begin
-                        tags[set].push_back(tile_tag(group[i].ref_index, 9'(tx), 9'(ty)));
+                        tags[set].push_back(lookup_tag(window, tx, ty));
                     end
                 end
             end
@@ -2013,6 +2136,14 @@ module swf_tb;
     endtask
 
     // TEST: RANDOM TRAFFIC
+    // Half of the draws fall within three blocks of an edge of the picture.
+    function automatic int random_block(int count);
+        if (chance(50)) begin
+            return chance(50) ? random_below(3) : count - 1 - random_below(3);
+        end
+        return random_below(count);
+    endfunction
+
     task automatic test_random();
         int camera;
         int length;
@@ -2034,15 +2165,15 @@ module swf_tb;
         end
         commit(8'hFF);
         for (int i = 0; i < 4; i++) begin
-            block_x[i] = 10 + random_below(80);
-            block_y[i] = 5 + random_below(50);
+            block_x[i] = random_block(120);
+            block_y[i] = random_block(68);
             push_request(2 * i, block_x[i], block_y[i], 1'b1);
         end
         for (int run = 0; run < 4; run++) begin
             camera = random_below(4);
             length = 1 + random_below(4);
             for (int block = 0; block < length; block++) begin
-                block_x[camera] = (block_x[camera] + 1) % 110;
+                block_x[camera] = (block_x[camera] + 1) % 120;
                 push_request(2 * camera, block_x[camera], block_y[camera]);
                 push_request(2 * camera + 1, block_x[camera], block_y[camera]);
             end
@@ -2148,9 +2279,9 @@ module swf_tb;
         for (int i = 0; i < 8 * SET_COUNT + 8; i++) begin
             homography_words[i] = '0;
         end
-        $readmemh("tests/cases/swf_homographies.hex", homography_words);
+        $readmemh("tests/cases/swf_eco_homographies.hex", homography_words);
         if (homography_words[8 * SET_COUNT] !== 32'h5357_F00D) begin
-            fail("parameter sets not read from tests/cases/swf_homographies.hex");
+            fail("parameter sets not read from tests/cases/swf_eco_homographies.hex");
             finish_run();
         end
 
