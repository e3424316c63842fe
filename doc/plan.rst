Achernar-SWF specification
==========================

Achernar-SWF fetches global-motion-compensated search windows for the motion
search engine of the encoder. For each 32 x 32 block request it warps the block
centre through the frame's homography, places a 128 x 80 luma window around
the warped point, makes the 8 x 8 tiles that the window covers resident in a
32 KiB tile cache, and streams the window as 320 beats of 256 bits. One
instance serves four 4K30 cameras with two reference pictures each.

The block is flat, on ASAP7, with a core clock of 1.1 GHz (909 ps). What is
seen at the ports and registers is given in the interface description
(Achernar-SWF interface). This document fixes the arithmetic, the cache
protocol, the pipelines, the reset behaviour and the physical plan. The
reference model in ``tb/swf_ref_model.sv`` follows this document bit for bit.

Data flow
---------

Requests enter on the west edge, tile reads leave and return on the north
edge, and windows leave on the east edge.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Register file
     - ``swf_regs``
     - AXI4-Lite slave on ``lite_clk``, shadow slots, commit and status
   * - Active set
     - ``swf_hset``
     - active slots on ``clk``, committed flags, swap at frame start
   * - Transform evaluator
     - ``swf_xform``
     - request port, warp of the block centre, window origin and clamp
   * - Origin predictor
     - ``swf_pred``
     - tile walk, tag pipeline, pins and scrubber, refill requests, sweep
   * - Lookahead queue
     - ``swf_look``
     - ``LOOKAHEAD`` window records with their way maps
   * - Refill engine
     - ``swf_refill``
     - AXI4 read master, refill buffers, drain into the banks, done count
   * - Sequencer
     - ``swf_seq``
     - window start, five bank reads a beat, retire
   * - Bank array
     - ``swf_banks``
     - 16 data banks, their address registers and column capture
   * - Aligner
     - ``swf_align``
     - lane rotate, byte shift, skid buffer and ``win_`` port

Every macro, clock gate and synchronizer sits behind a wrapper
(``swf_sram_256x64``, ``swf_rf_64x64``, ``swf_rf_128x64``,
``swf_clock_gate``, ``swf_sync``, ``swf_reset_sync``).

Homography arithmetic
---------------------

Each reference slot holds eight parameters ``h0`` to ``h7``, each a 32-bit
two's-complement word with its own scale:

.. list-table::
   :header-rows: 1

   * - Parameters
     - Meaning
     - Value of one LSB
   * - ``h0``, ``h1``, ``h3``, ``h4``
     - linear part
     - 2^-16
   * - ``h2``, ``h5``
     - translation, pixels
     - 2^-16
   * - ``h6``, ``h7``
     - projective part, per pixel
     - 2^-32

The block centre is ``xc = 32 bx + 16`` and ``yc = 32 by + 16`` (unsigned,
12 bits). The evaluator forms, exactly and with no rounding:

- ``nx = h0 xc + h1 yc + h2`` and ``ny = h3 xc + h4 yc + h5`` (scale 2^-16,
  signed 46 bits),
- ``d = h6 xc + h7 yc + 2^32`` (scale 2^-32, signed 46 bits).

The warped centre is ``nx 2^16 / d`` pixels. A denominator below 2^28
(1/16) is degenerate: ``d`` is then replaced by 2^28 and the slot's
degenerate flag in ``STATUS`` is set. The result is rounded half away from
zero and saturated:

- ``q = floor((|nx| 2^17 + d) / (2 d))``, computed on magnitudes,
- ``xw = sign(nx) min(q, 32767)``, a signed 16-bit pixel position,

and ``yw`` likewise from ``ny``. When ``h6 = h7 = 0`` the division reduces to
``xw = sign(nx) min(floor((|nx| + 2^15) / 2^16), 32767)``, and the evaluator
takes that path without dividing. Both paths give the same value.

The evaluator shares one multiplier between the six products, accumulating
4-bit digits in carry-save form, and gives every 46-bit add a cycle of its
own. The divider is a restoring one that produces one quotient bit every two
cycles, with the saturation check as its first step. A request takes at most 86 cycles from its handshake to the
placed window (56 when the first step saturates, 24 on the affine path), and
the next request is evaluated while the predictor walks the previous window.

Window placement
----------------

In the base design, reference pictures are stored with 64 pixels of padding
on each side, so a picture of ``W x H`` pixels spans ``-64`` to ``W + 63`` in
x. Window positions are given in padded coordinates ``p = picture coordinate + 64``.
``W`` and ``H`` are multiples of 8, from 128 x 80 to 3840 x 2160.

- ``px = clamp(xw, 0, W)`` (the window's left column, padded; the origin
  ``xw - 64`` in picture coordinates is ``xw`` in padded ones),
- ``py = clamp(yw + 24, 0, H + 48)`` (its top row, padded, from ``yw - 40``).

The clamp keeps the window inside the padded picture in the base design. The
window covers padded columns ``px`` to ``px + 127`` and rows ``py`` to
``py + 79``.

Tiles, sets and banks
---------------------

A tile is 8 x 8 pixels of one reference. Its coordinates are
``tx = px >> 3`` and ``ty = py >> 3`` in the padded picture (9 bits each). A
window covers tile columns ``tx0 = px >> 3`` to ``tx1 = (px + 127) >> 3``
(16 or 17) and tile rows ``ty0 = py >> 3`` to ``ty1 = (py + 79) >> 3``
(10 or 11), at most 187 tiles.

A tile of reference ``ref`` (3 bits, camera x 2 + reference) maps as follows:

- bank column ``c = (tx[2:0] + 2 ref[0]) mod 8``,
- set row ``s = (ty[2:0] + 3 tx[5:3]) mod 8``,
- set index ``{c, s}`` (64 sets of 8 ways),
- tag ``{valid, ref[2:0], tx[8:3], ty[8:3]}`` (16 bits).

The tag and the set index name exactly one tile, because ``tx[2:0]`` follows
from ``c`` and ``ref[0]``, and ``ty[2:0]`` from ``s`` and ``tx[5:3]``. The
offset of two bank columns for reference 1 keeps consecutive windows of a
camera (reference 0, reference 1, next block, and so on, four tile columns
apart) on different bank columns for their three-column residues. The factor
3 on ``tx[5:3]`` spreads the three tile columns that share a bank column over
different set rows, so that one window needs at most five ways of a set.
``model/set_load.py`` enumerates window pairs for this mapping.

Row ``r`` (0 to 7) of the tile held in way ``w`` of set ``{c, s}`` is stored
in bank column ``c``, parity ``r[0]``, at word address ``{s, w, r[2:1]}``
(8 bits). The banks are ``u_banks/u_bank_p<parity>_c<column>``. A word is one
tile row of 8 pixels, pixel ``i`` in bits ``[8i+7:8i]``.

Tag arrays
^^^^^^^^^^

``u_pred/u_tag0`` holds ways 0 to 3 and ``u_pred/u_tag1`` ways 4 to 7. Word
``{c, s}`` holds way ``w`` in bits ``[16(w mod 4)+15 : 16(w mod 4)]``. A tag
is written through the write mask, so one way changes and the others keep
their value.

Cache protocol
--------------

The predictor walks each window's tiles in tile-row order (``ty0`` to
``ty1``, and in each row ``tx0`` to ``tx1``), one lookup a cycle. A hit
records the way. A miss takes a victim way, writes its tag, requests a fill
and records the way. Either way the line is pinned for the window, and the
way goes into the window's way map at index ``(ty - ty0, tx - tx0)``.

Pins and retire
^^^^^^^^^^^^^^^

Each of the 512 lines has a pinned flag and the sequence number of the last
window that pinned it (6 bits, the window count modulo 64). The scrubber's
clear writes the number of the last window that the walker accepted. A pinned
line is
never a victim. A window retires when the sequencer has issued its last bank
read. A scrubber visits one set a cycle (64 cycles a pass) and clears the
pinned flag of each line whose window has retired, that is whose sequence
number lies outside the range of windows from the oldest unretired one to the
newest walked one. Sequence numbers span at most ``LOOKAHEAD + 2`` live
windows, and a retired line is scrubbed within 64 cycles, long before its
number can come round again. When the scrubber's clear and a new pin meet on
one line in one cycle, the pin wins.

No interlock holds the walker until a scrub pass has followed the retire of
the previous holder of a sequence number, because the timing rules it out: a
number returns only after 64 windows have opened, at least 38 of them after
the old holder retired, and each takes at least 170 cycles of walking against
a 64-cycle scrub pass. The message model abstracts time, so it carries that
interlock as an explicit guard, and removing the guard gives the deadlock of
DR-3.

Victim choice
^^^^^^^^^^^^^

On a miss the walker takes, among the unpinned ways of the set, the lowest
invalid way. Otherwise it takes the way named by the set's victim hint, or,
when a pin has taken that way since the hint was set, the next unpinned way
after it in way order (way 7 is followed by way 0).

The scrubber sets the hint of each set it visits to the oldest way that is
unpinned after the visit. A line cleared at an earlier visit is older than one
cleared at this visit, because its window retired first. Lines cleared at
earlier visits are ordered by the number that their clear wrote, and lines
cleared at this visit by the number of their last pin, both counted back from
the next window to open, modulo 64. Ties go to the lowest way. The hint thus
names the line whose last window retired first, up to ties between lines
cleared while the walker accepted no window, and a line unused for 64 windows
or more may count as recent. The hint is written in the cycle after the
visit, so it is at most 65 cycles old when it is read in P1. The tile figures
under Sizes and margins and the run figures of the interface assume that the
tiles shared by neighbouring windows stay cached, and this rule is what keeps
them there.

When every way is pinned the walker stalls until the scrubber frees one. A
stalled P1 reads its set again at every edge, with the scrubber's clears of
that cycle folded into its pin mask, because a held first read would let a
later pin go unseen (the tag pipeline model finds a pinned victim otherwise).
The protocol itself leaves the victim policy free: any unpinned way is safe.

Fills and the done count
^^^^^^^^^^^^^^^^^^^^^^^^

Every miss gets a fill number, counted modulo 2^14 in the order of the misses.
When a window's last lookup completes, its record takes the count of fills
requested so far. The refill engine keeps a done count that advances over
fills whose data has drained into both parities, in fill order, although AXI
returns reads out of order. The sequencer starts a window only when the done
count has reached the window's fill count (serial comparison on 14 bits).
This also covers hits on lines whose fill was requested by an earlier window
and is still in flight. With ``LOOKAHEAD`` of 24 at most 24 x 187 = 4,488
fills can be requested while the head window waits, well inside 2^13.

Tag pipeline
^^^^^^^^^^^^

- P0 registers the set index and tag of the next tile.
- P1 is the tag read: both arrays are read, the 8 tags are compared, hit,
  way and victim are chosen (with the pin state and the victim hint of the
  set), and all are registered at the end of P1.
- P2 writes the set: on a miss the victim's tag (through the write mask), in
  every case the pin and sequence number of the line, the way into the way
  map, and on a miss the fill request.

The tag array takes P2's write at the edge that ends P2, which is also the
edge at which the lookup two places behind is read, and a read at the edge of
a write to the same word returns the old word. P1 therefore has exactly two
bypasses, both of tag and pin: from the write in P2, and from the write that
landed at the edge that started P1's read. The walker stalls, and only then,
when every way of the set is pinned, when the refill queue is full, when the
lookahead queue has no free record, and while the frame-start sweep holds the
tag port. No set ever holds two valid ways with the same tag, and an
assertion in ``swf_pred`` checks this on the set as P2 writes it.

The pin flags of the set are read from flops in P0 and registered with the tag
read, so both bypasses carry pins as well as tags. A window is taken from the
evaluator only after the previous window's last lookup has left P2, and its
setup (``ty0`` times the pitch, 9 shift-and-add steps, overlapping the sweep)
takes about 12 cycles. Within one window two lookups one or two places apart
never share a set under the mapping above, so in normal operation the
bypasses act only between the frame-start sweep and the first lookups of the
window behind it. They are kept, because the sweep and the tag clear after
reset use the same pipeline.

The refill request is built in P2. A miss waits in a pending request register
until the refill queue takes it. The next miss joins it into one read when the
pending miss is ``(tx, ty)`` and the new one ``(tx + 1, ty)`` of the same
reference, address bits ``[11:6]`` of the pending miss are not all ones (the
pair does not cross a 4 KB boundary), and the queue has not yet taken the
pending request. The request queue in the refill engine holds 4 reads, and a
miss in P2 holds the pipeline only while the pending request has not been
taken.

Refill reads
^^^^^^^^^^^^

Tile ``(tx, ty)`` of a reference lies in DRAM at
``base + ty pitch + 64 tx``, where ``base`` (64-byte aligned) and ``pitch``
(the bytes of one padded tile row, 64-byte aligned) come from the reference's
slot. A read fetches one tile (4 beats of 128 bits) or two neighbouring tiles
of one tile row (8 beats) when two misses pair by the rule given under Tag
pipeline. Beat ``k`` of a tile carries row ``2k`` in bits ``[63:0]`` and row
``2k + 1`` in bits ``[127:64]``. A read is issued only with a free ID (16) and
free tile slots (32, two an ID), so 2 KB can be in flight. Tile slot
``f mod 32`` holds fill ``f``, so the slots free up in fill order. Rows go to
``u_refill/u_rbuf0`` (even rows) and ``u_refill/u_rbuf1`` (odd rows) at
address ``{slot, k}``. The two buffers drain independently into their
parity's banks, one row a cycle each, in any cycle in which the sequencer does
not read that bank. Reads always win. Each parity drains in fill order, and a
row that the bank did not accept is read from the buffer again. A fill is done
when all eight rows are in the banks, and the done count follows one cycle
after the second parity finishes. An ID counts as outstanding from the first
``clk`` edge after its address handshake. A beat that transfers at the edge of
that handshake cannot answer the read (AXI4 read transaction dependencies), so
it is dropped and counted as a stray beat like any beat whose ID has no read
outstanding. Fill numbers and tile slots are taken when a request loads into
the AR register.

The design assumes a DRAM round trip of 250 ns from the address handshake to
the first data beat, taken to the nearest whole cycle (275 cycles at 909 ps,
300 at 833 ps). At about 44 new tiles a window, 2 KB in flight covers a round
trip of about 360 ns at the four-camera rate.

Frame start
^^^^^^^^^^^

A request with the frame-start flag first copies each committed slot of its
camera from the shadow into the active set and clears its committed flag. A
slot that is not committed keeps its active copy and sets its missed-swap bit
in ``STATUS``. The request's window then enters the predictor, which first
sweeps all 64 sets through the tag pipeline, with its bypasses, and clears the
valid bit of every line of the camera's two reference indices. Lines that
older windows still pin stay in the banks until those windows retire. Earlier
windows of the camera were placed with the old slot and carry its base and
pitch in their records, so their fills still read the old picture.

Row read
^^^^^^^^

A window streams 80 rows of 4 beats. Beat ``k`` of row ``y`` holds padded
pixels ``px + 32k`` to ``px + 32k + 31`` of padded row ``py + y``, pixel
``px + 32k + i`` in bits ``[8i+7:8i]``. It covers tile columns
``4k`` to ``4k + 4`` of the window (the fifth only when ``px mod 8`` is not 0),
and the beat reads exactly the banks of those tiles, of parity ``(py + y)[0]``
and all in different bank columns. No other bank is read, because a read
holds off the refill drain of its bank in that cycle.

- Cycle 1: the sequencer's five bank addresses are registered.
- Cycle 2: the banks are read.
- Cycle 3: the parity select and the column capture registers.
- Cycle 4: the lane rotate puts the columns in tile order.
- Cycle 5: the byte shift by ``px mod 8`` into the skid buffer or output
  register.

The latency from issued address to registered output is exactly 5 cycles,
inside the 6 that the search engine's schedule allows. The sequencer issues a
beat only when the skid buffer has room for every beat in flight, so
``win_ready`` can fall in any cycle without losing data. Windows follow each
other with no idle beat, so a hit stream gives exactly 320 cycles a window.

- The sequencer releases the head record when it loads the record's last way
  map row, and fetches the next head's first row and checks its fill count
  while the current window ends, at least 4 beats ahead.
- ``retire`` is a registered pulse one cycle after the read of beat 319 is
  issued.
- The skid buffer holds 6 beats, and the credit loop back to the sequencer is
  7 cycles long with a registered credit return, so nothing from ``win_ready``
  reaches the bank reads or the drain arbitration.
- The output register loads when ``win_ready`` is high, ``win_valid`` low or
  the reset asserted, through one clock gate, and every beat that arrives is
  written to a free skid entry whether it is kept or not, so the skid enables
  never see ``win_ready``.
- Each parity has one write data register shared by its 8 banks. The enable,
  write and address registers are per bank and drive the macro pins directly.

Clocks, resets and modes
------------------------

``lite_clk`` is divided by two from ``clk`` outside the block, and its rising
edges coincide with every second rising edge of ``clk`` at the ports. The two
are related clocks and are timed together. Register values cross between the
domains as ordinary timed paths.

Each reset port feeds only the first stage of a two-flop synchronizer in its
own domain, so assertion and release are both synchronous, and every flop of
a domain enters and leaves reset at the same edge. Flops use synchronous
resets, because no ASAP7 scan flop has an asynchronous reset. Every clock
gate's enable includes its domain's reset, so a gated register still sees the
reset edge. Every ready and valid output is its port register ANDed with its
domain's synchronized reset, and is low from the edge at which the reset takes
effect. This is the second exception to registering every port directly at the
block edge, beside the ready inputs that drive their output register's load.
Both clocks must run while a reset is asserted, for at least 4 ``lite_clk``
cycles.

- ``rst_n`` alone resets the whole core domain: requests, windows in flight,
  the cache tags, pins, the refill engine and its outstanding reads, the
  active set, the committed flags and the status bits. ``m_axi_rready`` is
  low in reset, and afterwards any R beat whose ID has no read outstanding is
  dropped and counted. The NoC port must be reset with ``rst_n`` (it is the
  interface's ARESETn). After release the predictor clears all 64 tag sets
  (64 cycles) before ``req_ready`` rises. The register file keeps its shadow
  slots.
- ``lite_rst_n`` alone resets the AXI4-Lite slave and the shadow slots, and
  clears the committed flags in the core domain. A frame start then finds no
  committed slot, keeps the active copy and sets the missed-swap bits. The
  core keeps running.

In ``shift`` mode both clock ports run at 100 MHz with ``scan_mode`` and
``scan_en`` at 1. ``scan_mode`` bypasses the reset synchronizers, so a reset
port reaches the flops at the next edge and the ready and valid outputs at
once, and ``scan_en`` drives the test enable of every clock gate. There are 16 chains,
each within one clock domain, balanced in length.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Window rate, four cameras
     - one every 561 cycles
     - 4 cameras x 2 references x 120 x 68 blocks x 30 frames = 1,958,400
       windows a second, or 510.6 ns a window, in whole cycles rounded down
       (612 at 833 ps)
   * - Hit rate
     - one every 320 cycles
     - 80 rows x 4 beats, no idle beat
   * - New tiles a window
     - about 44
     - the next block's window moves 4 tile columns, 4 x 11, with the shared
       tiles kept by the victim choice, for homographies within 1 degree of
       rotation and 1% of zoom with shifts of up to 64 pixels
   * - Fill bandwidth
     - 2 KB in flight, 360 ns
     - 32 tiles x 64 B at 44 tiles per 561 cycles
   * - Output port slack for ``win_ready``
     - 562 ps
     - 909 - 320 - 27 ps to the output register enables
   * - ``LOOKAHEAD``
     - 8 records
     - the four-camera traffic fills 3 records in the base and 6 in the late
       change, so the lowest accepted value
   * - Cells after synthesis
     - 45,094, of which 19,454 registers
     - at ``LOOKAHEAD`` = 8; the plan's 48,000 assumed 16 records

Unit interfaces
---------------

Every unit on ``clk`` has the ports ``clk``, ``rst_n`` (the synchronized core
reset, active low, synchronous) and ``scan_en`` (test enable of its clock
gates). ``swf_regs`` has ``lite_clk`` and ``lite_rst_n`` (synchronized)
instead. The reset synchronizers are in ``swf_top``. A slot is packed as
``{pitch[19:6], height[11:3], width[11:3], base[39:6], h7, ..., h0}``, 322
bits, ``h0`` in the low bits.

.. list-table::
   :header-rows: 1

   * - From, to
     - Signals
     - Meaning
   * - regs to hset
     - ``shadow_slots[2575:0]``, ``commit_toggle[7:0]``, ``lite_in_reset``,
       ``status_clear_toggle``, ``status_clear_mask[17:0]``
     - shadow slots (slot ``n`` at ``[322n+321:322n]``); a commit or a
       ``STATUS`` clear flips its toggle on ``lite_clk``; the core acts once
       on each change; ``lite_in_reset`` is high while the register domain is
       in reset
   * - hset, refill, align, look to regs
     - ``committed[7:0]``, ``status[17:0]``, ``stray_count[15:0]``,
       ``error_count[15:0]``, ``window_count[31:0]``, ``look_peak[4:0]``
     - read-back values, on ``clk``
   * - hset to refill
     - ``status_clear[17:0]``
     - one-cycle clear pulses for the status bits held there
   * - xform to hset
     - ``swap_valid``, ``swap_camera[1:0]``, ``select_slot[2:0]``,
       ``degenerate_valid``, ``degenerate_slot[2:0]``
     - swap request (one cycle), parameter select, degenerate event
   * - hset to xform
     - ``selected_slot[321:0]``
     - active copy of the selected slot, registered, one cycle after
       ``select_slot``
   * - pred to xform
     - ``init_done``
     - the tag clear after reset has finished; ``req_ready`` waits for it
   * - xform to pred
     - ``window_valid``, ``window_ready``, ``window_frame_start``,
       ``window_ref[2:0]``, ``window_px[11:0]``, ``window_py[11:0]``,
       ``window_base[39:6]``, ``window_pitch[19:6]``,
       ``window_width[11:3]``, ``window_height[11:3]``
     - one placed window
   * - pred to look
     - ``record_open``, ``record_px[11:0]``, ``record_py[11:0]``,
       ``record_ref[2:0]``, ``way_write``, ``way_row[3:0]``,
       ``way_column[4:0]``, ``way_value[2:0]``, ``record_close``,
       ``record_fill_count[13:0]``
     - open a record at the tail, write one way map entry, close it with its
       fill count
   * - look to pred
     - ``record_free``
     - a record can be opened
   * - look to seq
     - ``head_valid``, ``head_px[11:0]``, ``head_py[11:0]``,
       ``head_ref[2:0]``, ``head_fill_count[13:0]``, ``map_ways[50:0]``
     - the oldest closed record; ``map_ways`` holds the 17 ways of the head's
       tile row ``map_row``, column ``j`` at ``[3j+2:3j]``, one cycle after
       ``map_row``
   * - seq to look, pred
     - ``head_pop``, ``map_row[3:0]``, ``retire``
     - release the head record; select a way map row; the head window has
       issued its last bank read
   * - pred to refill
     - ``fill_valid``, ``fill_ready``, ``fill_address[39:6]``, ``fill_pair``,
       ``fill_column[2:0]``, ``fill_line0[5:0]``, ``fill_line1[5:0]``
     - a read of one tile, or two with ``fill_pair``; ``fill_line`` is
       ``{set row, way}``, and the second tile's bank column is
       ``fill_column + 1``; fill numbers follow the order of tiles
   * - refill to seq
     - ``done_count[13:0]``
     - fills done in order
   * - refill to banks
     - ``drain_valid[1:0]``, ``drain_column[5:0]``, ``drain_address[15:0]``,
       ``drain_data[127:0]``, ``drain_accept[1:0]``
     - one row write per parity (index 0 is parity 0), held until accepted
   * - seq to banks
     - ``read_valid``, ``read_parity``, ``read_columns[7:0]``,
       ``read_address[63:0]``
     - next cycle's bank reads, registered in ``swf_banks`` (cycle 1)

A drain is accepted in a cycle in which the sequencer does not read its bank.
The signals between ``swf_seq``, ``swf_banks`` and ``swf_align`` that carry a
beat's column order, byte shift, last flag and buffer credit are internal to
the row read.

Late change: unpadded pictures
------------------------------

After closure the SoC stops padding its reference pictures, to save DRAM
bandwidth. The change (level ``swf_eco``) clamps tile addresses at the picture
edge and replicates edge pixels in the aligner, for windows that cross any
edge at any rotation. Outline, pins, pin order and every target stay as they
are. The base behaviour above stays as it was built, and the change is a
patch in ``eco/`` on a copy of the RTL and bench.

Inside the block every coordinate stays padded, and the evaluator's window
clamp is unchanged, so windows reach as far outside the picture as before.
The picture occupies padded columns 64 to ``W + 63`` and rows 64 to
``H + 63``, that is tile columns 8 to ``XL = W/8 + 7`` and tile rows 8 to
``YL = H/8 + 7``. A window of the changed design equals the base design's
window on the same picture padded by edge replication, 64 pixels on each
side.

Walk and tags
^^^^^^^^^^^^^

The predictor walks every position of the window in the base order, and looks
up the clamped tile ``tx' = max(min(tx, XL), 8)``, ``ty' = max(min(ty, YL),
8)``. The lower bound is applied last, so that a slot with no picture size
(all zero after ``rst_n``) reads tile (0, 0) at ``BASE`` and never below it. Set, tag and address all come from ``(tx', ty')``, and the way goes into
the way map at the unclamped index ``(ty - ty0, tx - tx0)``, so every way map
entry is written. One tile can now stand at many positions of a window, up to
9 by 9 at a corner, in runs of up to 9 consecutive lookups and in up to 9
consecutive tile rows. All but the first lookup hit, through the P2 bypass,
the landed-write bypass or the tag array. In a run of three, the third lookup
needs both bypasses at once: the tag from the landed write of the first and
the pin from the second in P2, which as a hit writes no tag. The bypasses
therefore merge way by way and field by field: a way's tag and valid bit come
from the newest tag write to that way (P2, else the landed write, else the
array), and its pin is set by either. The tag pipeline has no new stall or
bypass, and no set holds two valid ways with one tag. The tag-pipeline model
checks runs of repeated tiles, and the frame-start sweep followed by a repeat.

The predictor registers ``XL`` and ``YL`` when it accepts a window, and the
window record carries the picture's width and height to the sequencer, because
the evaluator presents the next window's slot as soon as a window is accepted.
Windows of cameras with different picture sizes are therefore clamped each at
their own edges.

Refill reads
^^^^^^^^^^^^

``BASE`` is the byte address of tile (0, 0) of the stored picture, and
``PITCH`` the bytes of one of its tile rows (at least ``8 W``, 64-byte
aligned). Clamped tile ``(tx', ty')`` is read at::

    BASE + (ty' - 8) PITCH + 64 (tx' - 8)

so every read lies inside the stored picture. Two misses pair into one read
under the base rule (Tag pipeline), applied to clamped coordinates. Repeats of
a clamped tile hit, so no pair passes the picture's east edge, and the 4 KB
rule is unchanged.

Row read
^^^^^^^^

Window row ``y`` is padded row ``Y = py + y``, and its clamped row is
``Y' = max(min(Y, H + 63), 64)``. The sequencer reads way map row
``(Y >> 3) - ty0``, which holds the ways of the clamped tile row, and uses
parity ``Y'[0]``, word address bits ``Y'[2:1]`` and set row from ``Y' >> 3``.

Lane ``i`` of beat ``k`` covers window tile column ``j = 4k + i``, tile column
``tx = tx0 + j``, and reads the base's bank column for it, ``first + i``. A
lane inside the picture (``8 <= tx <= XL``) reads at
``{set row of (tx, ty'), way of map entry j, Y'[2:1]}``. A lane outside it
reads nothing and shows the edge pixel instead: byte 0 of tile 8's word for a
lane with ``tx < 8``, byte 7 of tile ``XL``'s word for a lane with
``tx > XL``. A picture is at least 128 pixels wide, so a beat never has lanes
beyond both edges.

A beat reads exactly these bank columns: those of its lanes inside the
picture, and the edge column (tile 8's column at the west edge, tile
``XL``'s at the east edge) when any lane lies outside. The edge column is
already among the lanes' columns unless the beat lies wholly outside the
picture. In that case it is read at the edge tile's address, which lane 0
carries, because a lane outside the picture walks the clamped tile. No other
column is read, because every read holds off the refill drain of its bank
for that cycle.

The edge pixel is selected from the edge column's word in cycle 3, beside
the parity select, and captured with the words. The lane rotate of cycle 4
is the base's, and a per-byte select behind it puts the edge pixel into
every byte of each lane outside the picture. The byte shift of cycle 5 is
unchanged. Besides the base's one-hot first column, the sequencer's beat
register and the bank pipeline carry the 3-bit edge column, a 5-bit
replicate mask and the edge side, and the last stage carries the edge
pixel. The base's rotate logic is kept as it is, so the change on the
closed layout does not build it anew.

The row read still takes exactly 5 cycles from issued address to registered
output, the skid buffer and its 7 credits are unchanged, and a hit stream
still gives 320 cycles a window.

Drain near the top and bottom edges
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Rows above the picture all read parity 0 and rows below it parity 1, for up to
64 rows (256 cycles) of a window. Reads win, so a drain into that parity can
wait that long, and a later window whose fills are behind it starts late. The
current window never waits on the drain, because its fills are done before it
starts. With ``px mod 8`` not 0, two bank columns are read in every beat of a
row, so one stalled drain holds its whole parity. The four-camera run on
unpadded pictures includes windows at the top and bottom edges and must stay
within 561 cycles a window.

Identification
^^^^^^^^^^^^^^

``BASE`` and ``PITCH`` change meaning, so the ``ID`` register of the changed
design reads ``0x53570101``. Firmware checks the version before it programs a
slot. ``WIDTH`` is at most 3840 and ``HEIGHT`` at most 2160 in both designs;
larger values are not supported.

Metal-only revision
-------------------

Once the late change is handed off, its base layers are taken as built, and a
second change is made in metal alone as level ``swf_metal``. Every cell and
filler of the change's final layout keeps its master and place. Only signal
wires and vias on M1 to M7 and the connections of free spares change. Pins,
pin order, outline, the M8 and M9 grid and every target stay as they are. The
revision is a patch in ``eco/`` on the change's patched RTL and bench, and
``make metal`` builds it from the change's final database.

Slots of size 0
^^^^^^^^^^^^^^^

A slot that was never swapped in after ``rst_n`` has every active register at
0, so ``W = H = 0``, ``XL = YL = 7`` and ``BASE = PITCH = 0``. The evaluator's
window clamp then holds ``px`` at 0 and ``py`` between 0 and 48. The
predictor already clamps every position to tile (8, 8), because the lower
bound is applied last, and reads that one tile at ``BASE``. The interface's
clamp rule gives column ``max(min(x, 63), 64) = 64`` and row 64, so every
pixel of such a window is pixel (0, 0) of that tile, byte 0 as the block
fetched it.

In ``swf_eco`` the sequencer treated width 0 as a window wholly east of the
picture, so every lane took byte 7 of tile 7, and height 0 as wholly south,
so every row read row 63. Tile 7 and row 63 are never filled for such a slot,
so the window streamed whatever other windows had left in the banks. The
revision changes two loads of the sequencer's window constants and nothing
else:

- For width 0 the count of west columns loads 15. Lane 0 of every beat
  (window tile columns 0, 4, 8 and 12) is then a west lane, so every beat
  reads tile 8's bank column at lane 0's address and shows its byte 0 in
  every lane. Lane 3 of beat 3 (tile column 15) stays an east lane, which
  shows the same edge pixel.
- For height 0 the clamped row takes the north rule like any other slot:
  ``py`` is at most 48, so it loads 0 and never moves, because the first
  picture row of the window (``64 - py``) lies below its last
  (``63 - py``).

A count of west columns from 13 to 15 gives the same window, and 15 is the
value that sets every bit of the register, which suits a change made from
spares. No register is added. For width 0 the evaluator places ``px`` in
[0, W], so ``px`` is always 0, the window has 16 tile columns and no fifth
tile, and lane ``i`` of beat ``k`` is window tile column ``4k + i``. The
first east column also loads 0 for width 0, so every lane is an east lane and
is replicated whatever the count. A beat then reads only the edge column at
lane 0's address, and lane 0 alone decides which edge pixel it shows. Lane 0
of beat ``k`` is column ``4k``, at most 12, so with 13, 14 or 15 it is a west
lane in every beat, and every beat reads tile 8's bank column and shows byte
0 of its word in all 32 pixels. The three counts differ only in whether lanes
1 to 3 of beat 3 (columns 13 to 15) are also west lanes, which no read or
pixel uses. With 12 or less, lane 0 of beat 3 would be an east lane only and
that beat would show byte 7 of tile 7, as ``swf_eco`` did in every beat. The
row logic does not use the count, and for height 0 the clamped row stays at
0, so every row at every ``py`` from 0 to 48 reads row 0 of the tile at
``BASE``.

The read itself stays. ``BASE`` is 0 after ``rst_n``, so a request to such a
slot reads the 4 beats at address 0, and the window shows byte 0 of them as
returned, also with an error response. The integration notes tell firmware to
commit every slot of a camera before that camera's first request.

Identification
^^^^^^^^^^^^^^

``ID`` reads ``0x53570102``. Bit 0 loses the term that sets it and bit 1
gains one. The read address register resets to 0, the ``ID`` offset, so the
term for bit 1 must take effect only where the read data register's reset
does not, as the RTL's reset branch loads 0. Paths into ``s_axil_rdata[0]``
and ``[1]`` keep the timing of every read data bit: values launched by ``clk``
(``STATUS``, the counters, ``WINDOW_COUNT``) are timed at one ``clk``
period, and no exception is added.

Build in metal
^^^^^^^^^^^^^^

The late change's stage leaves 69 spares in three groups, placed at the
predictor's tile address stage, the sequencer's row address and the aligner.
Their families are read from the database, because the change's stage records
only a count for each group. A spare is free when every input other than a
clock is driven by a tie cell and its output drives nothing. Its inputs share
one ``TIELO``. A spare put to use leaves its tie driving nothing, and the tie
stays.

The stage synthesizes the patched RTL, finds the changed endpoints as the late
change's stage does, and maps each onto the start layout: the endpoint's pin,
or an input pin of its layout cone, takes a spare tie, an existing net, or a
function of its present net and one existing net (XOR, NAND or NOR in one
spare, OR or AND in two). A NAND2 or NOR2 with joined inputs, or an AOI22 or
OAI22 with paired inputs, stands in for an inverter, NOR or NAND where the
group has none left. Each choice is proven equal by SAT on every endpoint it
reaches before it is kept. Setup starts from +34.4 ps at SS and hold from
+7.9 ps at FF in the change's sign-off run, and no cell can be added, so the
choice weighs the spares used and the wire they add.

Faster speed grade
------------------

The encoder's faster bin runs the core clock at 1.2 GHz (833 ps), and the
fetcher shares that clock with the search engine. Level ``swf_fast`` will be
the function of ``swf_metal`` laid out anew at that period, with ``lite_clk``
at 1,666 ps. Uncertainty, OCV, corners and the port budgets in ps stay as
they are, because the neighbours' delays do not shrink with our clock. Hits
stay at 320 cycles a window, and the four-camera budget and the round trip
follow the period by the rules above (612 and 300 cycles).

The work has two steps. First the bench learns to run at any period and is
timed at both, and the study in ``runs/speed_study.rst`` measures what the
layout, synthesis and four-camera traffic of ``swf_metal`` give at 833 ps.
The bench is then locked for the speed work, so that nothing in it moves
while the design is pushed.

The starting utilization stays at 56%. The outline of ``swf_fast`` is set,
3:2, from its own netlist at 56% once its RTL is frozen, and the pins keep
their edges and order. The period becomes a value that each level sets, so
that ``swf``, ``swf_eco`` and ``swf_metal`` rebuild byte for byte. A change
to the RTL for timing is made only for a path that a report at 833 ps names,
and the row read stays at 5 cycles where it can, because a sixth stage needs
an eighth credit and a seventh skid entry to keep the hit rate.

RTL freeze
----------

The RTL is frozen at commit 79f0383. A later change to ``rtl/`` needs a
reason from a sign-off report, a review or a failing test, and its commit
states that reason.
