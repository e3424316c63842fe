Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and read only the requirements and the plan. They worked concrete cases
through it and reported each fault with its failing case. A second reading of
the plan against the requirements added DR-13 to DR-17. The table keeps each
case, the fix now in the specification and the run that covers it. Bench runs
are named by their ``+test=`` argument (see the testbench note). Results are
those of the full sign-off run on layout 5 (RTL of commit 79f0383) and of
``make model``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Block (10, 5) in reference 0 then reference 1 with equal motion needs
       12 lines of one set and 66 of one bank column. Every window waits for
       the one before it to retire, and the four-camera rate is missed.
     - serious
     - Bank column offset for reference 1, set row hashed with ``tx[5:3]``.
       ``LOOKAHEAD`` never above the occupancy that the traffic model
       reaches.
     - ``model/set_load.py``; ``cameras``: 543.2 cycles a window, 3 records
       filled, passes
   * - DR-2
     - 16 reads of one 64-byte tile keep 1 KB in flight, enough only for a
       186 ns round trip. At 250 ns the block fetches 74% of what four cameras
       need.
     - serious
     - A read fetches one tile or two neighbouring tiles of a tile row, two
       slots an ID, 2 KB in flight (about 360 ns). The assumed round trip is
       250 ns.
     - ``cameras`` at 250 ns: 543.2 cycles a window against 561, passes
   * - DR-3
     - With 5-bit pin numbers, a line left pinned by window ``t`` reads as
       pinned by window ``t + 32``, which then waits for itself and hangs.
     - serious
     - A pinned flag per line, cleared by a scrubber one set a cycle after
       the line's window retires.
     - Murphi message model, no error; ``protocol`` (long hit run, then new
       windows in the same sets), passes
   * - DR-4
     - With ``win_ready`` held low the predictor can request up to
       ``LOOKAHEAD`` x 187 fills. A narrow fill number wraps, and a later
       window starts before its fills are done.
     - serious
     - Fill counts of 14 bits with serial comparison (4,488 fills at most).
     - ``protocol`` (``win_ready`` low over many windows with misses),
       passes
   * - DR-5
     - Lookup ``n`` misses and writes way ``v`` at the edge that ends P2,
       when lookup ``n + 2`` reads the old set and takes a second way with
       the same tag. The frame-start sweep can likewise leave an old line
       valid.
     - serious
     - A second bypass from the write that landed at the edge that started
       P1. The sweep runs through the same pipeline.
     - Murphi tag-pipeline model, no error; RTL assertion on duplicate
       tags, which holds in every run of ``make sim`` (the sign-off bench
       build leaves assertions out); ``swaps`` (frame start right after a
       miss), passes
   * - DR-6
     - After ``rst_n`` with 16 reads outstanding, the first new miss reuses
       ID 0 and the old read's beats fill the new tile.
     - serious
     - ``rst_n`` is the NoC port's ARESETn, and the integration notes require
       the port to drop earlier responses. Stray beats are dropped and
       counted.
     - ``core_reset`` (memory model resets with ``rst_n``, stray beat after
       release), passes
   * - DR-7
     - With ``win_ready`` low the output stage's clock gate is closed, so a
       pulse on ``rst_n`` never reaches it and ``win_valid`` shows a stale
       beat after release.
     - serious
     - Every clock gate's enable includes its domain's reset.
     - ``core_reset`` (``rst_n`` with ``win_ready`` low), passes
   * - DR-8
     - A frame start while ``lite_rst_n`` is low copies cleared slots and
       reads DRAM address 0 for a whole frame.
     - serious
     - ``lite_rst_n`` clears the committed flags. A frame start with nothing
       committed keeps the active copy and sets a missed-swap bit.
     - ``lite_reset``, passes
   * - DR-9
     - A ready input seen only through a register loses a beat, repeats one,
       or halves the rate.
     - serious
     - The four ready inputs drive their output register's load directly.
       ``win_ready`` has 562 ps to reach its enables.
     - ``stalls``, passes; ``win_ready`` paths meet the 320 ps budget in
       sign-off timing
   * - DR-10
     - About 23,000 scan flops give 58.6% on the first core estimate, and the
       west quarter holds 85% to 103% of its area.
     - serious
     - Starting utilization measured with scan flops. Core sized from the
       first synthesis. ``swf_look`` and ``swf_seq`` in the middle band.
     - floorplan check: 56.0% starting utilization, passes; density map of
       the first placement
   * - DR-11
     - Over the macros only M6 runs east, about 490 tracks for 576 gather and
       write-bus nets.
     - minor
     - The gather runs inside the middle band on M4 and M6.
     - global route of layout 5: no overflow, 0.3% of the die above what
       detailed routing can fill; detailed route with no violation
   * - DR-12
     - Where a window ends and the next begins on rows of one parity, a bank
       is read for 8 cycles in a row.
     - minor
     - The specification states 8 busy cycles at most. The drain still
       progresses.
     - ``cameras``, passes
   * - DR-13
     - Reference 1 of block ``n`` and reference 0 of block ``n + 1`` put
       their three-column residue in the same bank column (66 tiles for 64
       lines) with an offset of four columns.
     - serious
     - Reference 1 is offset by two bank columns and the set row is
       ``ty + 3 tx[5:3]``.
     - ``model/set_load.py``; ``cameras``: 543.2 cycles a window, passes
   * - DR-14
     - A hit in P2 pins an unpinned way while the next lookup, in P1, sees it
       unpinned and takes it as victim, overwriting a tile still to be
       streamed. The scrubber may also clear a pin in the cycle in which it
       is renewed.
     - serious
     - P2's pin is forwarded to P1 for hits and misses, and a new pin wins
       over the scrubber's clear.
     - Murphi tag-pipeline model, no error; ``protocol`` (last and first
       tiles of two windows in one set), passes
   * - DR-15
     - An unsynchronized reset assertion reaches synchronous-reset flops at
       different edges, leaving a half-cleared slot that a frame start then
       copies, or ``win_valid`` metastable.
     - serious
     - Each reset port drives only a synchronizer, so assertion and release
       are both synchronous.
     - sign-off crossings (reset scheme), passes; ``core_reset``,
       ``lite_reset``, pass
   * - DR-16
     - Picture geometry held live in the register file changes under a
       running frame when ``lite_rst_n`` pulses or firmware writes it.
     - serious
     - Width, height and pitch are part of each slot, swapped at frame start
       with the homography and base.
     - ``lite_reset``, ``swaps``, pass
   * - DR-17
     - A scheduler that rotates cameras block by block leaves nothing to
       reuse, and each window reads 187 tiles.
     - serious
     - The interface requires runs of at least 24 blocks of one camera,
       each block's references back to back.
     - ``cameras`` at that order: 543.2 cycles a window, passes

Late change
-----------

The plan of the late change (specification, Late change: unpadded pictures,
and the interface's section on unpadded pictures) was read against the
requirements in two ways. A reading of the specification, the interface and
the RTL of commit 79f0383 gave DR-18 to DR-22, and one reviewer who read only
the requirements and the change's plan gave DR-23 to DR-26. Results are those
of the change's runs named in ``runs/eco.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-18
     - Identity homography, 3840 x 2160, block row 67: ``py`` = 2184, and
       tile rows 278 to 282 clamp to 277. Positions left out of the walk keep
       an older window's ways in way map rows 5 to 9, and a row counter held
       at 277 never retires the window.
     - serious
     - Every position is walked with the clamped tag, set and address, and
       its way written at the unclamped index. Repeats hit.
     - ``edges`` (block row 67 of 3840 x 2160, bottom corners), ``cameras`` along the south edge; pass
   * - DR-19
     - ``px`` = 0 after a 16-pixel pan: beats 0 and 1 hold no picture pixel,
       and pixel 0 arrives with beat 2, too late for beat 0's output.
     - serious
     - A beat with lanes west of the picture reads the edge tile's bank
       column in its own beat, and those lanes show byte 0 of that tile.
     - ``edges`` (clamp-limit corners after a 16-pixel pan), ``workload`` across the west edge; pass
   * - DR-20
     - Per-byte edge selects need over 300 cells against 38 spares beside the
       aligner, and a stage of their own lengthens the credit loop to 8
       cycles with 7 credits (about 366 cycles a window).
     - serious
     - A per-byte select behind the base's lane rotate in cycle 4, with the
       edge pixel picked in cycle 3, on new cells beside ``u_align`` and
       ``u_banks``. Latency and credits unchanged.
     - ``workload`` on unpadded pictures: 320 cycles a window; timing on the change's database in ``runs/eco.rst``
   * - DR-21
     - Camera 0 at 3840 x 2160 then camera 1 at 1920 x 1080: a clamp fed from
       the evaluator's live size clamps camera 0's last window at camera 1's
       edge.
     - serious
     - The predictor registers the last tile column and row at accept, and
       the window record carries width and height to the sequencer.
     - ``edges`` (3840 and 1920 windows alternating at the east edge); pass
   * - DR-22
     - With ``PITCH`` the padded tile row and padded rows 8 to 277 clamped,
       row 277 of a 4K picture is read 215,040 bytes past its end.
     - serious
     - ``BASE`` is tile (0, 0) of the stored picture, ``PITCH`` its tile row,
       and the padding is subtracted before the address is formed.
     - every run: the memory model fails any read outside a stored picture (pitch 8 W + 1024, so a read past the east edge lands in no picture); pass
   * - DR-23
     - ``px`` = 0, three positions clamp to one tile. The third lookup needs
       the first's landed tag and the second's pin at once; a set-level
       "newest write wins" takes the second, a hit with no tag, misses and
       allocates a second way with the same tag.
     - serious
     - The bypasses merge way by way and field by field (tag from the newest
       tag write, pin from either), as the RTL of the base already does. The
       plan states it, and the model checks runs of repeats.
     - Murphi tag-pipeline model with back-to-back repeats of one tile (2.8 M states, no error; the landed-write bypass cut off is caught); the RTL assertion of one way per tile in the four-state simulator's runs; pass
   * - DR-24
     - After ``rst_n`` a slot has width and height 0, so ``XL`` = 7 and
       ``min(max(tx, 8), 7)`` = 7, an address 64 bytes below ``BASE``.
     - minor
     - The lower bound is applied last, ``max(min(tx, XL), 8)``, so such a
       request reads the tile at ``BASE``. Width and height above 3840 and
       2160 are stated as unsupported.
     - not covered by a run: the bench sends no window of a sizeless slot, because such a window's pixels are undefined
   * - DR-25
     - ``ID`` is unchanged while ``BASE`` and ``PITCH`` change meaning, so
       firmware cannot tell which pitch to write (31,744 or 30,720 bytes at
       3840).
     - minor
     - ``ID`` of the changed design reads ``0x53570101``.
     - ``registers``: ``ID`` reads ``0x53570101``; pass
   * - DR-26
     - Above the picture with ``px mod 8`` not 0, two bank columns are read
       in all four beats of a row for up to 256 cycles, which holds the
       parity's whole drain and the tile slots. Estimated at about 3% of the
       four-camera rate in edge block rows.
     - minor
     - The four-camera run includes windows at the top and bottom edges and
       must stay within 561 cycles a window.
     - ``cameras`` along the north and south edges: 453.2 cycles a window against 561; pass

Metal-only revision
-------------------

One reviewer read the requirements, the plan of the metal-only revision
(specification, Metal-only revision), the interface, the late change's patch,
the register block and the spare and change scripts, and worked cases through
them. Results are those of the runs named in ``runs/metal.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-27
     - A slot never swapped in, ``W = H = 0``, ``px`` = 0, ``py`` = 24.
       Every lane is an east lane and takes byte 7 of the edge word, so
       moving the sequencer to tile 8 and row 64 alone still streams pixel
       (7, 0), not (0, 0). Making all 17 columns west needs a wider
       register, which metal cannot add.
     - serious
     - For width 0 the count of west columns loads 15, so lane 0 of every
       beat is west and takes byte 0. For height 0 the clamped row takes the
       north rule and loads 0. No register is added.
     - ``unset_slots``: windows of never-swapped slots alone and between
       windows of swapped slots of the same and other cameras, every pixel
       against the model; passes on ``swf_metal``, fails in every size-0 beat
       on ``swf_eco``
   * - DR-28
     - After ``rst_n``, ``BASE`` = ``PITCH`` = ``W`` = ``H`` = 0, so a
       request to a never-swapped slot reads 4 beats at address 0, against
       the rule that the block reads only inside the stored picture, and an
       error response makes the pixels whatever was returned.
     - minor
     - The window is a function of that tile only, and the interface states
       the read and its response as they are. The integration notes tell
       firmware to commit every slot of a camera before its first request.
       Removing the read is not in this revision.
     - ``unset_slots``: the tile at address 0 answered with OKAY, SLVERR and
       DECERR, the pixels checked against the bytes as returned; passes
   * - DR-29
     - The read address resets to 0, the ``ID`` offset, so an OR at the read
       data flop's input loads 1 in ``lite_rst_n`` where the RTL loads 0, and
       equivalence fails on resets. The read multiplexer also carries values
       launched by ``clk`` (``WINDOW_COUNT`` from the aligner, 220 um away),
       timed at 909 ps, and the detour to a spare group lands on them. No tie
       lies near the register block for bit 0's constant.
     - serious
     - The bit-1 term is taken from the layout's existing ``ID`` select,
       which already carries the register reset, so it adds nothing in reset.
       Bit 0 loses its term by moving one input of its multiplexer to an
       existing net, which needs no tie. Every path into ``s_axil_rdata[1]``
       and ``[0]`` is timed at one ``clk`` period, as before.
     - sign-off ``equiv`` with the patched RTL, resets included; ``unset_slots``
       reads ``ID`` in traffic and in the first cycle after ``lite_rst_n``
       ends; sign-off timing of both endpoints, named in ``runs/metal.rst``

The plan also corrected one fact: the change stage prints only a count of
spares for each group, so the revision reads the free families from the
database. The row-address group had no inverter and no XOR2 left.


Faster speed grade
------------------

The plan of the faster speed grade (specification, Faster speed grade) was
reviewed in the same way and gave DR-30 to DR-34. Step 1, the bench at any
period and the study, covers DR-33 and DR-34 and measures DR-31. DR-30 to
DR-32 are covered in step 2 by the layout of ``swf_fast``, which is not built
yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-30
     - A sixth row-read stage for timing. The sequencer holds 7 credits in a
       3-bit count and the aligner 6 skid entries, both sized for 5 cycles,
       so the loop issues 7 beats in 8 cycles and a hit window takes about
       366 cycles against 320.
     - serious
     - The row read stays at 5 cycles where it can. A sixth stage comes with
       an eighth credit (a 4-bit count) and a seventh skid entry, weighed in
       area.
     - step 2: the locked ``workload`` and ``stalls`` runs at 833 ps on
       ``swf_fast`` and the project's row-read depth check; not run yet
   * - DR-31
     - The base started at 56.0% in 249.075 x 166.050 um. The revision's
       function adds about 1,230 cells and timing work adds more, so a fresh
       netlist starts above 56% in that outline, outside the floorplan
       check's window.
     - serious
     - 56% stays. The outline of ``swf_fast`` is set, 3:2, from its own
       netlist at RTL freeze, with its die area goal added then, and the
       pins keep their edges and order. Each timing change is weighed in
       area.
     - the study's synthesis at 833 ps: 56.68% in the base outline, 56% in
       250.695 x 167.130 um (``runs/speed_study.rst``); the floorplan check
       and die goal of ``swf_fast`` in step 2
   * - DR-32
     - ``constraints/swf_func.sdc`` sets 909 ps for every level. Editing it
       resynthesizes ``swf_eco`` and ``swf_metal`` at 833 ps and breaks their
       byte-for-byte rebuilds, and leaving it times ``swf_fast`` at 909 ps.
     - serious
     - The period becomes a value that each level sets, and ``swf_fast`` gets
       modes of its own. Step 1 leaves the SDC as it is and makes the
       study's 833 ps copy in the build folder.
     - step 2: a clean build of all four levels, with the released DEFs
       equal to release 1.3's; not run yet
   * - DR-33
     - At 833 ps the four-camera run takes 300-cycle round trips, and a design
       at its 612-cycle budget needs about 117,000 cycles in the measured
       span alone. A cycle limit chosen at 909 ps may end a correct run, or
       let a stalled one run into sign-off's own time limit.
     - serious
     - The round trip and the budget are times in the bench. All twelve runs
       are timed on the revision's RTL and final netlist at 909 and 833 ps,
       and each run's cycle limit is set from them.
     - ``make bench-times`` (``runs/bench_periods.rst``): the twelve runs on
       the RTL and the final netlist at both periods, with the limits set
       from them; in the function checks the limit ended two mutants of
       ``swf`` and one of ``swf_eco`` in ``workload`` with the bench's own
       message; pass
   * - DR-34
     - For width 0 the evaluator places ``px`` in [0, W], so ``px`` is
       always 0, and counts of 13, 14 and 15 west columns give the same
       reads and pixels at every row. A test of other columns or counts
       cannot tell them apart.
     - minor
     - The specification states why the three counts are equal. The size-0
       cases gain other rows and a swap of the slot while its window
       streams, not other columns.
     - specification, Slots of size 0; ``unset_slots`` at ``py`` 0, 24, 29
       and 48 and a swap of slot 4 while its size-0 window streams, every
       pixel against the model; passes on ``swf_metal``, and every size-0
       window fails on the RTL of ``swf_eco``

Function fixes after release 1.3
--------------------------------

Four faults of the released function were mended in the base RTL, so that
every level carries them: the victim choice (specification, Victim choice),
commits written while the core is in reset, ready and valid outputs in the
first cycle of a reset, and a stray beat at its ID's address handshake. One
reviewer who had no part in the mends read the requirements, the
specification, the interface and the changed RTL, ran the bench and directed
cases in the simulator and placed timing on the first layout, and tried to
break them. Results are those of the runs named in ``runs/fixes.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-35
     - The bench still expected the ready and valid outputs to fall after the
       third edge of a reset, so ``core_reset`` and ``capacity`` failed on
       the mended RTL (``m_axi_rready`` low out of reset).
     - serious
     - The bench's reset windows count from the second edge, for both
       domains, and a request and AXI4-Lite accesses in the cycle after that
       edge must not be taken.
     - ``core_reset`` and ``lite_reset`` with accesses in the cycle after the second edge; fail on release 1.3's RTL, pass on the mended RTL
   * - DR-36
     - In ``scan_mode`` the synchronizers are bypassed, so the reset port
       reaches the gated ready and valid outputs at once, and ``win_valid``
       fell within a cycle while ``win_ready`` was low.
     - minor
     - Test mode only. The specification states it (Clocks, resets and
       modes), and the bench's scan-mode part of ``core_reset`` expects it.
     - the scan-mode part of ``core_reset``; pass
   * - DR-37
     - Two ``COMMIT`` writes of one slot during a core reset flipped its
       toggle twice while the seen copy held, so the change vanished and the
       next frame start reported a missed swap.
     - serious
     - The seen copy follows the toggles in every cycle, and changes seen
       while the core alone is in reset are held and applied when it ends.
     - ``core_reset``: two commits of one slot in the core reset; pass
   * - DR-38
     - The scrubber's compare tree wrote the hint registers directly: 791 ps
       of logic from the scrub counter through the 64-to-1 read of the set's
       numbers, the worst setup path of the first layout at global route
       (+22.9 ps).
     - minor
     - The tree's result is registered and the hint written a cycle after
       the visit, when the scrubber's next select marks the visited set.
     - sign-off timing of layout 9 and the later levels (``runs/fixes.rst``)
   * - DR-39
     - ``m_axi_rid`` fed a 16-to-1 read of the busy flags ahead of a register,
       a third exception to registering every port at the block edge.
     - minor
     - The beat's edge registers the address handshake of that edge and its
       ID, and a beat on that ID is dropped as a stray. ``m_axi_rid`` goes
       only to its register.
     - ``dram`` and ``core_reset`` with stray beats at the handshake edge; fail on release 1.3's RTL, pass on the mended RTL
   * - DR-40
     - The recorded figures, the specification's cell count and the
       interface's run figures were those of release 1.3, so sign-off's
       record check would fail.
     - minor
     - New full sign-off runs recorded, and the documents carry the new
       figures.
     - ``runs/signoff.csv`` and ``runs/fixes.rst``
   * - DR-41
     - No test checks the victim rule's details. A mutant that drops the
       order between lines cleared at earlier visits and at this visit gave
       501.3 cycles a window and passed the four-camera run; reversing the
       order (736) and a hint held at 0 (639) failed it.
     - minor
     - The bench's ``victim`` run counts the reads of 128 tiles around a
       window whose misses meet lines cleared at earlier visits with newer
       numbers and lines cleared at the latest visit with older pins.
     - ``capacity,victim``; fails on copies of the RTL with that mutant, the
       hint held at 0, the order reversed, the hint's compare of ways 4 and 5
       against 6 and 7 stuck, and release 1.3's round-robin choice; passes at
       the three levels
