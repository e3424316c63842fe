diff --git a/tb/README.rst b/tb/README.rst
index e151ed9..ab81f3b 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -5,9 +5,10 @@ The testbench ``swf_tb`` drives ``swf_top`` at its ports only and checks it
 against a reference model written from the specification (Achernar-SWF
 specification) and the interface description (Achernar-SWF interface). It
 builds with ``verilator --binary --timing`` and runs in the simulator as well.
-This is the bench of the unpadded level (``swf_eco``): every reference picture
-is stored without padding, every run reads pictures that way, and ``ID`` reads
-``0x53570101``.
+This is the bench of the metal-only revision (``swf_metal``) of the unpadded
+level: every reference picture is stored without padding, every run reads
+pictures that way, a slot never swapped in after ``rst_n`` shows the tile at
+address 0, and ``ID`` reads ``0x53570102``.
 
 Structure
 ---------
@@ -53,6 +54,11 @@ Every slot that the bench writes puts its picture on a list that the memory
 keeps for the whole run, because windows accepted before a swap still read the
 old picture. A read that is not wholly inside the tiles of one tile row of a
 listed picture is answered with SLVERR on every beat and fails the run.
+A slot never swapped in after ``rst_n`` has size 0 and base 0, so the formula
+above puts every pixel of its window at byte 0 of address 0. When a window of
+such a slot is taken, its slot goes on the list as a picture of the one tile
+at its base, and the memory answers that read with the response the run sets
+(see Slots of size 0 below).
 
 The first beat of a read comes a set round trip after its address handshake,
 the DRAM round trip of the specification (Refill reads) at the applied period,
@@ -109,7 +115,8 @@ Each run is selected with ``+test=NAME`` and seeded with ``+seed=N``. A run
 can also chain tests with a seed each, as in ``+test=capacity,victim
 +seed=12,14``, and every test after the first then starts from a core reset and
 the default settings. Sign-off takes twelve runs at most, so the design
-description runs ``victim`` this way, behind ``capacity``.
+description runs ``victim`` this way, behind ``capacity``, and ``unset_slots``
+behind ``lite_reset``.
 
 .. list-table::
    :header-rows: 1
@@ -241,6 +248,16 @@ description runs ``victim`` this way, behind ``capacity``.
        that the scrubber is just clearing (see Victim choice below). The reads
        of 128 named tiles are counted exactly.
      - Victim choice, Pins and retire
+   * - ``+test=unset_slots +seed=13``
+     - Windows of slots never swapped in after ``rst_n``, three alone from a
+       cleared cache and five between windows of swapped slots of the same
+       camera and of another camera. Three windows of a slot committed with
+       size 0 at ``py`` 0, 29 and 48, and a swap of slot 4 while its window of
+       size 0 streams. Every pixel must be byte 0 of the tile at address 0 as
+       the memory returned it, with OKAY, then after a core reset with SLVERR
+       and after another with DECERR. ``ID`` is read while the first window
+       streams and in the first cycle after ``lite_rst_n`` ends.
+     - Unpadded pictures, Registers, Resets, Slots, commit and swap
 
 Figures
 -------
@@ -314,12 +331,12 @@ Run lengths
 -----------
 
 Windows, reads and cycles follow from the seeds and the period alone. The table
-gives them at the default period of 0.909 ns, from runs of the bench built as
-the sign-off bench check builds it, with and without ``+long``. The processor
-times of the runs, which vary by up to a factor of two from one pass to the
-next, are kept with their spread in ``runs/bench_periods.rst``. The sign-off
-bench check runs the twelve runs four at a time and notes when their times add
-up to more than 40 s.
+gives them at the default period of 0.909 ns, and the cycles also at 0.833 ns,
+from runs of this bench built as the sign-off bench check builds it, and from
+``+long`` runs of it at 0.909 ns. The processor times of the runs, which vary
+by up to a factor of two from one pass to the next, are kept with their spread
+in ``runs/bench_periods.rst``. The sign-off bench check runs the twelve runs
+four at a time and notes when their times add up to more than 40 s.
 
 A run that reaches its cycle limit ends with a bench error. Each limit is 1.5
 times the longest passing run of its name, rounded up to a thousand cycles,
@@ -329,7 +346,9 @@ finishes, and a design that keeps reading but never completes its windows is
 ended by the bench at about 1.5 times the run's own time. Sign-off's mutant
 check gives each run a processor limit of its own, which was 15 to 59 s in
 release 1.3, about 10 s and five times the run's time. A stall with no progress
-ends after 20,000 cycles.
+ends after 20,000 cycles. At 0.833 ns a design at the four-camera budget of 612
+cycles a window would need about 351,000 cycles in the three measured spans of
+``cameras`` and about 362,000 in all, below its limit of 463,000.
 
 .. list-table::
    :header-rows: 1
@@ -339,6 +358,7 @@ ends after 20,000 cycles.
      - Windows
      - Reads
      - Cycles
+     - Cycles at 0.833 ns
      - Cycles with ``+long``
      - Cycle limit
    * - ``workload``
@@ -346,6 +366,7 @@ ends after 20,000 cycles.
      - 24
      - 173
      - 12,676
+     - 12,976
      - 12,676
      - 21,000
    * - ``cameras``
@@ -353,6 +374,7 @@ ends after 20,000 cycles.
      - 576
      - 14,475
      - 288,664
+     - 308,042
      - 288,664
      - 463,000
    * - ``dram``
@@ -360,6 +382,7 @@ ends after 20,000 cycles.
      - 19
      - 743
      - 11,430
+     - 11,430
      - 16,730
      - 27,000
    * - ``stalls``
@@ -368,12 +391,14 @@ ends after 20,000 cycles.
      - 495
      - 14,202
      - 14,202
+     - 14,202
      - 23,000
    * - ``swaps``
      - 48, 128
      - 23
      - 2,026
      - 24,982
+     - 24,982
      - 26,656
      - 41,000
    * - ``registers``
@@ -381,6 +406,7 @@ ends after 20,000 cycles.
      - 7
      - 514
      - 17,478
+     - 17,478
      - 21,394
      - 34,000
    * - ``core_reset``
@@ -388,27 +414,23 @@ ends after 20,000 cycles.
      - 19
      - 1,586
      - 28,428
+     - 28,428
      - 40,506
      - 65,000
-   * - ``lite_reset``
-     - 48
-     - 18
-     - 1,463
-     - 16,016
-     - 16,016
-     - 25,000
    * - ``edges``
      - 48
      - 54
      - 1,548
      - 24,906
      - 24,906
+     - 24,906
      - 38,000
    * - ``protocol``
      - 48
      - 99
      - 1,600
      - 42,804
+     - 42,804
      - 58,088
      - 91,000
    * - ``random``
@@ -417,6 +439,7 @@ ends after 20,000 cycles.
      - 1,200
      - 16,592
      - 16,592
+     - 16,592
      - 26,000
    * - ``capacity,victim``
      - 48
@@ -424,24 +447,38 @@ ends after 20,000 cycles.
      - 2,116
      - 43,532
      - 43,532
+     - 43,532
      - 66,000
-
-The runs take 541,710 cycles in all, and 579,962 with ``+long``. The windows
-below the picture at the end of ``edges`` (see Drain below the picture) add 9
-windows and 3,426 cycles. Most of a run at the full round trip waits for tile
-reads, which arrive at about 0.095 tiles a cycle against about 0.25 at 48
-cycles, so such a run's length follows its misses more than its windows. A
-window streams for at least 320 cycles, which bounds most runs at the 48-cycle
-round trip. The ``cameras`` run takes 288,664 of the cycles and 19 to 36 s of
-processor time, depending on the load of the machine, so the twelve runs
-together take more than the 40 s at which the sign-off bench check adds its
-note (see Four cameras for its length).
+   * - ``lite_reset,unset_slots``
+     - 48
+     - 41
+     - 1,989
+     - 28,748
+     - 28,748
+     - 28,748
+     - 44,000
+
+The runs take 554,442 cycles in all at 0.909 ns, 574,120 at 0.833 ns and
+592,694 with ``+long``. The windows below the picture at the end of ``edges``
+(see Drain below the picture) add 9 windows and 3,426 cycles. Most of a run at
+the full round trip waits for tile reads, which arrive at about 0.095 tiles a
+cycle against about 0.25 at 48 cycles, so such a run's length follows its
+misses more than its windows. A window streams for at least 320 cycles, which
+bounds most runs at the 48-cycle round trip. The ``cameras`` run takes 288,664
+of the cycles and 19 to 36 s of processor time, depending on the load of the
+machine, so the twelve runs together take more than the 40 s at which the
+sign-off bench check adds its note (see Four cameras for its length).
+
+The table holds ``unset_slots`` as sign-off runs it, behind ``lite_reset``. On
+its own it takes 23 windows, 526 reads and 12,758 cycles at either period, with
+or without ``+long``, against a limit of 20,000, and ``lite_reset`` alone takes
+16,016 cycles against 25,000.
 
 The table holds ``victim`` as sign-off runs it, behind ``capacity``. On its own
-it takes 13 windows, 307 reads and 8,492 cycles, with or without ``+long``,
-against a limit of 13,000, and ``capacity`` alone takes 35,078 cycles against
-53,000. In the sign-off bench check the chained run took 5.2 s of
-processor time, of which ``victim`` takes about 0.6 s.
+it takes 13 windows, 307 reads and 8,492 cycles at either period, with or
+without ``+long``, against a limit of 13,000, and ``capacity`` alone takes
+35,078 cycles against 53,000. In the sign-off bench check the chained run took
+6.4 s of processor time, of which ``victim`` takes about 0.6 s.
 
 Edge tile in lane 4
 -------------------
@@ -798,6 +835,57 @@ within 2,000 cycles. Each must be dropped and counted as a stray beat in
 ``STRAY_COUNT`` and ``STATUS``, not as an error, and every window must be
 right.
 
+Slots of size 0
+---------------
+
+A slot that has not been swapped in since ``rst_n`` holds 0 in every active
+register. Its homography is 0, so ``nx = ny = 0`` and ``xw = yw = 0`` for every
+block, and its windows all lie at ``px = 0`` and ``py = 24``. Every lookup
+clamps to tile (8, 8), and the block reads the 64 bytes at address 0 in one
+read of 4 beats and shows byte 0 of them in every pixel. The line carries the
+tag of tile (8, 8) of the slot's reference index, so a frame start of the
+camera clears it and the next window reads it again. The other runs ask no
+window of such a slot.
+
+The memory's hash maps address 0 to 0, which a bank never written also reads
+in a two-state simulator, so the memory returns 0xA5 for that byte instead. An
+error response to the read carries the inverted bytes, so that the windows
+show the tile as returned and not as stored. The ``unset_slots`` run changes
+the response only after a core reset, because a line filled earlier keeps its
+bytes, and fails as a bench setup error unless each error response was given
+to some read.
+
+No block position moves the window of a slot never swapped in, so the other
+rows of the clamp (``py`` from 0 to 48) need a homography. The run commits
+slot 6 with only its parameters written, the identity shifted by (-16, -43)
+pixels, and ``WIDTH``, ``HEIGHT``, ``BASE`` and ``PITCH`` left at 0. Blocks
+(5, 0), (6, 1) and (7, 2) then give ``py = 32 by - 3`` clamped to 0, 29 and
+48, all at ``px = 0``, with a window of slot 7 (never swapped in) between
+them. The window at 29 covers 11 tile rows and starts at row 5 of its first
+tile. The interface sets no ``WIDTH`` below 128 or ``HEIGHT`` below 80, so
+these windows go beyond what it promises. We keep them because the revision
+acts on the active width and height alone, and the clamp rule of the
+unpadded pictures gives the same pixel. The run fails as a bench setup error
+when the model does not place the three windows at these rows or one of them
+is not checked. Every pixel of such a window is the same byte, so the ports
+show its content but not its row.
+
+A swap can also land while a window of size 0 streams. With ``win_ready``
+high in half the cycles, the run takes a window of slot 4 of size 0, and
+after its first beat writes slot 4 with a 1920 x 1080 picture, commits it
+and presents a frame start of slot 4, then a window of slot 5 (a missed
+swap) and another of slot 4. ``COMMIT`` and ``STATUS`` are read 8 cycles
+after the frame start is taken and must show the swap, and the run fails as
+a bench setup error when the streaming window has already ended by then. In
+the sign-off run the read returned at beat 113 of 320. The streaming window
+must stay of size 0 to its last beat, and both windows of slot 4 behind it
+show the new picture.
+
+The read of ``ID`` after ``lite_rst_n`` is presented after the second
+``lite_clk`` edge that sees the port high, while ``s_axil_arready`` is still
+low, and the run checks this against its copy of the synchronizer. The
+``lite_reset`` run presents its first read, of ``COMMIT``, one cycle later.
+
 Readings of the interface
 -------------------------
 
@@ -810,10 +898,6 @@ Where the interface leaves the order free, the bench keeps out of the race:
   after the last swap of its camera has been seen;
 - ``STATUS`` and ``COMMIT`` are read back 8 cycles after the write that
   changed them;
-- no window is asked of a slot whose active copy holds no picture (after a
-  core reset, or after a missed swap of a slot never committed). The
-  interface says only that such a window reads the tile at ``BASE``, and
-  gives no pixel values for it;
 - a random stray beat is sent with ``arready`` low in that cycle, so that no
   read can start on its ID at the same edge. Only the three beats of
   ``dram`` above meet a read's address handshake, on purpose.
diff --git a/tb/swf_dram_model.sv b/tb/swf_dram_model.sv
index 4ca19d7..8c1f00c 100644
--- a/tb/swf_dram_model.sv
+++ b/tb/swf_dram_model.sv
@@ -15,6 +15,7 @@ module swf_dram_model (
     input  wire [9:0]    stray_per_mille,
     input  wire          stray_request,       // send one stray beat as soon as the channel is free
     input  wire          stray_at_address,    // while high, put a stray beat on the ID of a waiting read address
+    input  wire [1:0]    base_tile_response,  // rresp of every beat of a read by a slot of size 0
     input  wire [31:0]   seed,
 
     // READ ADDRESS
@@ -42,6 +43,7 @@ module swf_dram_model (
     output int unsigned  stray_beats,          // beats taken on an ID with no read outstanding
     output int unsigned  address_strays,       // stray beats taken at the address handshake of their ID
     output int unsigned  reordered_reads,      // reads started ahead of an older one
+    output int unsigned  base_tile_reads,      // reads by a slot of size 0
     output int unsigned  arready_gaps,
     output int unsigned  rvalid_gaps,
     output int unsigned  protocol_errors
@@ -57,6 +59,7 @@ module swf_dram_model (
     longint       first_cycle [16];
     longint       issue_order [16];
     logic         outside [16];                // read not inside a stored picture, answered with SLVERR
+    logic         base_tile [16];              // read by a slot of size 0
     longint       cycle;
     longint       issued;
     int           current;                     // read being returned when beats do not interleave
@@ -153,6 +156,7 @@ module swf_dram_model (
         logic stray_now;
         logic address_stray_now;
         logic read_outside;
+        logic read_base_tile;
 
         if (cycle == 0) begin
             random_state = (seed == 0) ? 32'h1 : seed;
@@ -196,7 +200,8 @@ module swf_dram_model (
                 if ({1'b0, araddr[11:0]} + 13'(16 * (int'(arlen) + 1)) > 13'h1000) begin
                     protocol_error($sformatf("read at %h of %0d beats crosses 4 KB", araddr, arlen + 1));
                 end
-                read_outside = !inside_stored_picture(araddr, 16 * (int'(arlen) + 1));
+                read_base_tile = base_tile_read(araddr, 16 * (int'(arlen) + 1));
+                read_outside = !read_base_tile && !inside_stored_picture(araddr, 16 * (int'(arlen) + 1));
                 if (read_outside) begin
                     protocol_error($sformatf("read at %h of %0d beats on ID %0d lies outside every stored picture",
                                              araddr, arlen + 1, arid));
@@ -209,11 +214,15 @@ module swf_dram_model (
                     beats[arid] = int'(arlen) + 1;
                     sent[arid] = 0;
                     outside[arid] = read_outside;
+                    base_tile[arid] = read_base_tile;
                     first_cycle[arid] = cycle + longint'(round_trip) - 1;
                     issue_order[arid] = issued;
                     issued++;
                     outstanding++;
                     reads_total <= reads_total + 1;
+                    if (read_base_tile) begin
+                        base_tile_reads <= base_tile_reads + 1;
+                    end
                     if (outstanding > 16) begin
                         protocol_error("more than 16 reads outstanding");
                     end
@@ -324,6 +333,10 @@ module swf_dram_model (
                         if (outside[choice]) begin
                             rresp <= RESP_SLVERR;
                             error_on_channel = 1'b1;
+                        end else if (base_tile[choice]) begin
+                            rdata <= base_tile_beat(address[choice] + 40'(16 * beat), base_tile_response);
+                            rresp <= base_tile_response;
+                            error_on_channel = base_tile_response != RESP_OKAY;
                         end else if (chance_per_mille(int'(error_per_mille))) begin
                             rresp <= (next_random() % 2 == 0) ? 2'b10 : 2'b11;
                             error_on_channel = 1'b1;
@@ -351,6 +364,7 @@ module swf_dram_model (
         stray_beats = 0;
         address_strays = 0;
         reordered_reads = 0;
+        base_tile_reads = 0;
         arready_gaps = 0;
         rvalid_gaps = 0;
         protocol_errors = 0;
@@ -372,6 +386,7 @@ module swf_dram_model (
             first_cycle[i] = 0;
             issue_order[i] = 0;
             outside[i] = 1'b0;
+            base_tile[i] = 1'b0;
         end
     end
 
diff --git a/tb/swf_ref_model.sv b/tb/swf_ref_model.sv
index 29bafa3..fddc6fb 100644
--- a/tb/swf_ref_model.sv
+++ b/tb/swf_ref_model.sv
@@ -30,6 +30,7 @@ package swf_ref_model;
         logic [19:0]        pitch;
         logic [11:0]        width;
         logic [11:0]        height;
+        logic [1:0]         base_response;  // answer to the read of a slot of size 0
     } window_t;
 
     // Reference picture as firmware stores it, without padding.
@@ -52,7 +53,7 @@ package swf_ref_model;
     localparam logic [11:0] ADDR_ERROR_COUNT  = 12'h010;
     localparam logic [11:0] ADDR_WINDOW_COUNT = 12'h014;
     localparam logic [11:0] ADDR_LOOK_PEAK    = 12'h018;
-    localparam logic [31:0] ID_VALUE          = 32'h5357_0101;
+    localparam logic [31:0] ID_VALUE          = 32'h5357_0102;
 
     localparam logic [1:0] RESP_OKAY   = 2'b00;
     localparam logic [1:0] RESP_SLVERR = 2'b10;
@@ -63,8 +64,14 @@ package swf_ref_model;
 
     // CONTENT-ADDRESSED MEMORY
 
+    // The hash maps address 0 to 0, which a bank never written also reads in a
+    // two-state simulator, so that byte gets a value of its own. Only a slot of
+    // size 0 reads it.
     function automatic logic [7:0] memory_byte(logic [39:0] address);
         logic [63:0] mixed;
+        if (address == 40'h0) begin
+            return 8'hA5;
+        end
         mixed = {24'b0, address} * 64'h9E37_79B9_7F4A_7C15;
         mixed = mixed ^ (mixed >> 29);
         mixed = mixed * 64'hBF58_476D_1CE4_E5B9;
@@ -79,6 +86,12 @@ package swf_ref_model;
         return beat;
     endfunction
 
+    // An error answer to the read of a slot of size 0 carries the inverted
+    // bytes, so that its windows show the tile as returned and not as stored.
+    function automatic logic [127:0] base_tile_beat(logic [39:0] address, logic [1:0] response);
+        return (response == RESP_OKAY) ? memory_beat(address) : ~memory_beat(address);
+    endfunction
+
     // STORED PICTURES
     // Every picture that firmware has placed in memory during the run. Older
     // pictures stay, because windows accepted before a swap still read them.
@@ -117,6 +130,18 @@ package swf_ref_model;
         return 1'b0;
     endfunction
 
+    // A slot of size 0 (never swapped in after rst_n) reads only the tile at
+    // its base.
+    function automatic bit base_tile_read(logic [39:0] address, int bytes);
+        foreach (stored_pictures[i]) begin
+            if (stored_pictures[i].width == 0 && stored_pictures[i].height == 0
+                && address == stored_pictures[i].base && bytes == 64) begin
+                return 1'b1;
+            end
+        end
+        return 1'b0;
+    endfunction
+
     // HOMOGRAPHY
 
     function automatic logic signed [15:0] round_saturate(longint numerator, longint denominator);
@@ -198,6 +223,7 @@ package swf_ref_model;
         window.pitch = {slot.pitch, 6'b0};
         window.width = {slot.width, 3'b0};
         window.height = {slot.height, 3'b0};
+        window.base_response = RESP_OKAY;
         return window;
     endfunction
 
@@ -255,12 +281,15 @@ package swf_ref_model;
         longint offset;
         longint tx;
         longint ty;
-        if (window.pitch == 0 || address < window.base) begin
+        if (address < window.base) begin
             return 1'b0;
         end
         offset = longint'(address - window.base);
-        ty = offset / longint'(window.pitch) + 8;
-        offset = offset % longint'(window.pitch);
+        ty = 8;
+        if (window.pitch != 0) begin
+            ty = offset / longint'(window.pitch) + 8;
+            offset = offset % longint'(window.pitch);
+        end
         tx = offset / 64 + 8;
         return offset % 64 == 0
             && tx >= clamp_tile_x(window, first_tile_x(window)) && tx <= clamp_tile_x(window, last_tile_x(window))
@@ -301,14 +330,21 @@ package swf_ref_model;
         return window.base + 40'(ty - 8) * 40'(window.pitch) + 40'(64 * (tx - 8));
     endfunction
 
+    // In a picture of size 0 every pixel clamps to byte 0 of the tile at BASE,
+    // which shows as the memory returned it.
     function automatic logic [255:0] window_beat(window_t window, int beat);
         logic [255:0] data;
         int row;
         int column;
+        bit inverted;
         row = int'(window.py) + beat / 4;
         column = int'(window.px) + 32 * (beat % 4);
+        inverted = window.width == 0 && window.height == 0 && window.base_response != RESP_OKAY;
         for (int i = 0; i < 32; i++) begin
             data[8*i +: 8] = memory_byte(pixel_address(window, column + i, row));
+            if (inverted) begin
+                data[8*i +: 8] = ~data[8*i +: 8];
+            end
         end
         return data;
     endfunction
diff --git a/tb/swf_tb.sv b/tb/swf_tb.sv
index 9f959d0..829a976 100644
--- a/tb/swf_tb.sv
+++ b/tb/swf_tb.sv
@@ -123,6 +123,7 @@ module swf_tb;
     logic [9:0]  stray_per_mille;
     logic        stray_request;
     logic        stray_at_address;
+    logic [1:0]  base_tile_response;
     logic [31:0] dram_seed;
     int unsigned reads_total;
     int unsigned reads_outstanding;
@@ -131,6 +132,7 @@ module swf_tb;
     int unsigned stray_beats;
     int unsigned address_strays;
     int unsigned reordered_reads;
+    int unsigned base_tile_reads;
     int unsigned arready_gaps;
     int unsigned rvalid_gaps;
     int unsigned dram_protocol_errors;
@@ -148,6 +150,7 @@ module swf_tb;
         .stray_per_mille       (stray_per_mille),
         .stray_request         (stray_request),
         .stray_at_address      (stray_at_address),
+        .base_tile_response    (base_tile_response),
         .seed                  (dram_seed),
         .arvalid               (m_axi_arvalid),
         .arready               (m_axi_arready),
@@ -169,6 +172,7 @@ module swf_tb;
         .stray_beats           (stray_beats),
         .address_strays        (address_strays),
         .reordered_reads       (reordered_reads),
+        .base_tile_reads       (base_tile_reads),
         .arready_gaps          (arready_gaps),
         .rvalid_gaps           (rvalid_gaps),
         .protocol_errors       (dram_protocol_errors)
@@ -426,6 +430,10 @@ module swf_tb;
         logic [31:0] reserved;
         if (req_valid && req_ready && core_armed && core_live) begin
             window = model.accept(presented);
+            if (window.width == 0 && window.height == 0) begin
+                window.base_response = base_tile_response;
+                store_picture(model.active[presented.ref_index]);
+            end
             place_lines(window, presented.frame_start);
             expected.push_back(window);
             requests_accepted++;
@@ -2855,6 +2863,172 @@ module swf_tb;
         check_core_registers();
     endtask
 
+    // A slot never swapped in warps every block to (0, 0), so its windows all
+    // sit at py = 24. Other rows of the clamp (0 to 48) need a homography with
+    // the size, base and pitch left at 0, which firmware can commit.
+    function automatic slot_t size_zero_slot(int shift_x, int shift_y);
+        slot_t slot;
+        slot = '0;
+        slot.h[0] = 32'h0001_0000;
+        slot.h[4] = 32'h0001_0000;
+        slot.h[2] = 32'(shift_x * 65536);
+        slot.h[5] = 32'(shift_y * 65536);
+        return slot;
+    endfunction
+
+    task automatic size_zero_rows();
+        slot_t    slot;
+        request_t request;
+        int       first;
+        int       rows [3];
+        window_t  window;
+
+        // py = 32 by - 3 before the clamp, px = 32 bx before it
+        slot = size_zero_slot(-16, -43);
+        rows = '{0, 29, 48};
+        write_slot(6, slot);
+        commit(8'h40);
+        first = model.accepted;
+        for (int by = 0; by < 3; by++) begin
+            request = '{block_x: 8'(5 + by), block_y: 8'(by), ref_index: 3'd6, frame_start: by == 0};
+            window = place(slot, request, 0);
+            if (window.px != 0 || int'(window.py) != rows[by]) begin
+                fail($sformatf("bench setup: window of size 0 at px %0d, py %0d, meant for py %0d", window.px,
+                               window.py, rows[by]));
+            end
+            push_request(6, 5 + by, by, by == 0);
+            if (by == 1) begin
+                push_request(7, 6, 1);
+            end
+        end
+        wait_quiet();
+        check_core_registers();
+        for (int number = first; number < first + 4; number++) begin
+            if (!window_last_beat.exists(number)) begin
+                fail($sformatf("bench setup: window %0d of size 0 was not checked", number));
+            end
+        end
+    endtask
+
+    // Slot 4 is written, committed and swapped in while a window that it
+    // placed with size 0 streams. COMMIT and STATUS show the swap before that
+    // window's last beat, and the windows behind it use the new picture.
+    task automatic swap_under_size_zero_window();
+        int number;
+        int started;
+
+        reg_write(ADDR_STATUS, 32'h0000_0030);
+        wait_cycles(8);
+        reg_check(ADDR_STATUS);
+
+        win_ready_percent = 50;
+        number = model.accepted;
+        started = windows_started;
+        push_request(4, 20, 12);
+        while (windows_started == started) begin
+            @(posedge clk);
+        end
+        write_slot(4, make_slot(3, slot_base(4), 1920, 1080));
+        commit(8'h10);
+        push_request(4, 21, 12, 1'b1);
+        push_request(5, 21, 12);
+        push_request(4, 22, 12);
+        while (model.accepted <= number + 1) begin
+            @(posedge clk);
+        end
+        wait_cycles(8);
+        reg_check(ADDR_COMMIT);
+        reg_check(ADDR_STATUS);
+        if (window_last_beat.exists(number)) begin
+            fail($sformatf("bench setup: window %0d of size 0 ended before the swap of slot 4 was read back",
+                           number));
+        end
+        $display("unset_slots: swap of slot 4 read back at beat %0d of window %0d", beat_index, number);
+        win_ready_percent = 100;
+        wait_quiet();
+        check_core_registers();
+    endtask
+
+    // TEST: SLOTS NEVER SWAPPED IN
+    // After rst_n every active copy is 0, so each pixel of such a slot's
+    // window is byte 0 of the tile at address 0. The memory's answer to that
+    // read changes only after a core reset, because a line filled before it
+    // would keep the old bytes.
+    task automatic test_unset_slots();
+        logic [1:0]  error_response [2];
+        int unsigned reads;
+        int          started;
+        int          checked;
+
+        round_trip = 48;
+
+        // alone, from a cleared cache
+        started = windows_started;
+        checked = windows_checked;
+        push_request(5, 10, 10, 1'b1);
+        push_request(5, 11, 10);
+        push_request(4, 12, 10);
+        while (windows_started == started) begin
+            @(posedge clk);
+        end
+        reg_check(ADDR_ID);
+        if (windows_checked != checked) begin
+            fail("bench setup: ID read did not end while the first window streamed");
+        end
+
+        // ID in the first cycle after lite_rst_n ends
+        lite_reset_pulse(6);
+        repeat (2) @(posedge lite_clk);
+        @(negedge clk);
+        if (lite_sync2 !== 1'b1 || lite_sync3 !== 1'b0) begin
+            fail("bench setup: ID read not in the first cycle after the AXI4-Lite reset");
+        end
+        reg_check(ADDR_ID);
+        wait_quiet();
+        check_core_registers();
+
+        // between windows of swapped slots of the same camera and of another
+        configure_slot(0, 1);
+        configure_slot(2, 2);
+        commit(8'h05);
+        push_request(0, 40, 20, 1'b1);
+        push_request(1, 40, 20);
+        push_request(0, 41, 20);
+        push_request(2, 60, 30, 1'b1);
+        push_request(1, 42, 20);
+        push_request(2, 61, 30);
+        push_request(7, 61, 30);
+        push_request(2, 62, 30);
+        wait_quiet();
+        check_core_registers();
+
+        // other rows of the clamp, and a swap under a streaming window
+        size_zero_rows();
+        swap_under_size_zero_window();
+
+        // the tile at address 0 answered with SLVERR, then DECERR
+        error_response = '{RESP_SLVERR, 2'b11};
+        for (int i = 0; i < 2; i++) begin
+            core_reset_pulse(8);
+            base_tile_response = error_response[i];
+            reads = base_tile_reads;
+            if (i == 0) begin
+                commit(8'h01);
+                push_request(0, 50, 20, 1'b1);
+                push_request(1, 50, 20);
+                push_request(0, 51, 20);
+            end else begin
+                push_request(3, 0, 0, 1'b1);
+            end
+            wait_quiet();
+            check_core_registers();
+            if (base_tile_reads == reads) begin
+                fail($sformatf("bench setup: no read of address 0 answered with response %b", error_response[i]));
+            end
+        end
+        $display("unset_slots: %0d reads of the tile at address 0", base_tile_reads);
+    endtask
+
     // CYCLE LIMITS
     // A run ends with an error at its limit, half as long again as its longest passing
     // run, so that a design that keeps reading but never finishes is ended by the bench.
@@ -2874,6 +3048,8 @@ module swf_tb;
             "capacity":   return 53000;
             "victim":     return 13000;
             "capacity,victim": return 66000;
+            "unset_slots": return 20000;
+            "lite_reset,unset_slots": return 44000;
             default: begin
                 $display("BENCH ERROR: no cycle limit for run %s", name);
                 return 0;
@@ -2933,6 +3109,7 @@ module swf_tb;
         stray_per_mille = 10'd0;
         stray_request = 1'b0;
         stray_at_address = 1'b0;
+        base_tile_response = RESP_OKAY;
         round_trip = round_trip_cycles();
     endtask
 
@@ -2951,6 +3128,7 @@ module swf_tb;
             "random":      test_random();
             "capacity":    test_capacity();
             "victim":      test_victim();
+            "unset_slots": test_unset_slots();
             default:       fail($sformatf("unknown test %s", name));
         endcase
         wait_quiet();
