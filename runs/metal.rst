Metal-only revision
===================

The revision (level ``swf_metal``) defines the windows of a slot that was
never swapped in after ``rst_n`` and sets ``ID`` to ``0x53570102``, on the late
change's final database with its base layers kept (specification, Metal-only
revision). It is made as patches on the change's patched RTL and bench
(``eco/metal_rtl.patch``, ``eco/metal_tb.patch``) and as a scripted stage on
change run 8's final database (``make metal``).

The start database is change run 8 as ``make eco-final`` rebuilds it from the
committed files: its DEF has SHA-256 ``f92e287d26d6...``. Two metal runs were
made. Run 1 is ``make metal`` at commit 8217e85, with a full sign-off run.
Run 2 is the stage of commit 8339aff, which differs in one spare input. It was
built from a clean checkout of commit 1683f0c (release 1.3), and its full
sign-off run there (``signoff run signoff/swf_metal.toml --record``) wrote the
revision's rows of ``runs/signoff.csv``. The figures below are run 2's unless
a line says otherwise.

Cause and fix
-------------

In ``swf_eco`` a slot of size 0 clamps every tile position to tile (8, 8),
which the predictor fills from ``BASE``. The sequencer instead treated width 0
as a window wholly east of the picture, with tile 7's column and byte 7 of its
word in every lane, and height 0 as wholly south, with row 63. Neither is ever
filled for such a slot, so the window streamed what other windows had left in
the banks. The patch changes two loads of the sequencer's window constants:
the count of west columns loads 15 for width 0, so lane 0 of every beat takes
byte 0 of tile 8, and the clamped row takes the north rule for height 0. The
register block's ``ID`` constant changes from ``0x53570101`` to
``0x53570102``. No register is added.

Synthesis of the patched RTL and the stage's comparison with the change's
netlist find twelve changed endpoints: the D inputs of ``s_axil_rdata[0]`` and
``[1]``, ``west_columns[3:0]`` and ``clamped_row[5:0]``. Each is mapped onto
the start layout as follows, and every choice is proven by SAT on all the
endpoints it reaches:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Edit
     - Function
   * - ``u_regs.s_axil_rdata[0]``
     - input B3 of ``eco_660`` (OA331) moves from ``eco_net_686`` to
       ``~read_address[7]`` (``u_regs._02244_``)
     - drops the ``ID`` term of bit 0; no spare, no tie
   * - ``u_regs.s_axil_rdata[1]``
     - ``spare_tile_address_26`` (XOR2) between ``u_regs._02396_`` and input A
       of ``u_regs._02400_``, its other input the ``ID`` select, taken from
       its buffered copy ``rebuffer2852`` (BUFx3)
     - adds the ``ID`` term of bit 1. The select already carries the register
       reset, so the term is 0 in reset
   * - ``u_seq.west_columns[3:0]``
     - one NOR and one inverter for each bit, between the present D net and
       the D pin, the NOR's other input the width-0 decode ``eco_net_32``
     - loads 15 for width 0
   * - ``u_seq.clamped_row[5:0]``
     - input B of six AND gates moves from ``eco_net_287`` (start and not
       height 0) to the window start ``u_seq._0150_``
     - the north rule for height 0; ``eco_271`` now drives nothing and stays

Spares
------

The change stage's log gives only a count of spares for each group, so the
stage reads the free ones from the database (``route/spares.txt``). A spare is
free when every input other than its clock is driven by a tie cell and its
output drives nothing. 69 were free: 38 in the aligner group, 20 in the tile
address group and 11 in the row address group. The row address group had no
inverter and no XOR2 left, so its NOR2, NAND2 and AOI22 cells stand in.

.. list-table::
   :header-rows: 1

   * - Spare
     - Group
     - Cell
     - Used as
   * - ``spare_row_address_13``
     - row address
     - NOR2x1
     - NOR of ``west_columns[0]``'s D net and the width-0 decode
   * - ``spare_row_address_15``
     - row address
     - NOR2x1, inputs joined
     - inverter to ``west_columns[0]``'s D
   * - ``spare_row_address_17``
     - row address
     - AOI22x1, inputs paired
     - NOR for ``west_columns[1]``
   * - ``spare_row_address_1``
     - row address
     - NAND2x1, inputs joined
     - inverter to ``west_columns[1]``'s D
   * - ``spare_row_address_10``
     - row address
     - NOR2x1
     - NOR for ``west_columns[2]``
   * - ``spare_row_address_2``
     - row address
     - NAND2x1, inputs joined
     - inverter to ``west_columns[2]``'s D
   * - ``spare_row_address_18``
     - row address
     - AOI22x1, inputs paired
     - NOR for ``west_columns[3]``
   * - ``spare_row_address_3``
     - row address
     - NAND2x1, inputs joined
     - inverter to ``west_columns[3]``'s D
   * - ``spare_tile_address_26``
     - tile address
     - XOR2x1
     - ``ID`` term of ``s_axil_rdata[1]``

Left free: in the aligner group 4 AOI22, 2 BUF, 4 INV, 8 NAND2, 8 NOR2,
4 OAI22, 4 XOR2 and 4 SDFH; in the tile address group 4 AOI22, 2 BUF,
5 NAND2, 7 NOR2 and 1 XOR2; in the row address group 2 BUF and 1 NAND2. That
is 60 of 69. Each used spare leaves its tie cell in place, driving nothing.

Stage record
------------

.. code-block:: text

   changed endpoints: 12
   proven by SAT: 12 changed endpoints
   nets rerouted       29
   setup WNS at slow   21.4 ps, estimated
   worst hold at fast  1.6 ps, estimated

The stage's slacks rest on its own wire estimate. The router finished with no
violation in its first call, and the stage found every cell and filler of the
start in its place with its master. ``make metal-equivalence`` proved the
final layout equal to the patched RTL, and ``make metal-checks`` passed: scan
shift through all 16 chains, the four-state reset run, the layout targets and
the sequencer's own bench.

Development
-----------

- The first spare list counted 65 free spares, not 69. Repair had given each
  of the aligner group's four spare flops a tie of its own for each input, so
  the list's rule, every input on the spare's own tie net, missed them. A
  spare is now free when every input is driven by a tie cell.
- The first search ranked its choices on random patterns alone and chose a
  rewire of one multiplexer input of ``s_axil_rdata[1]`` to the ``ID``
  select. It simulated alike on 8,192 biased patterns, and the final SAT
  proof of the changed endpoints refused it. Each choice is now proven before
  it is kept, and the next cheapest is tried when the proof fails.
- A wire estimate before the edits, added to report the start's slack,
  changed the detailed routes. The stage runs none before its edits.
- Run 1 fed the XOR2's second input from ``u_regs._01057_``, the AND3x1 that
  makes the ``ID`` select, 130 um away. Its full sign-off run passed every
  check of the layout, but the input's slew was 313 ps at SS against the
  limit of 320:

  .. code-block:: text

     PASS  electrical   13 of 13 items passed, 231 s
           slew/func/SS | 0 pins over; worst spare_tile_address_26/B 0.3129 ns (at most 0.32)

  Among nets of equal value a spare's input now takes the one whose driver
  is strongest for its distance, here the BUFx3 copy of the select (run 2).

Timing
------

Setup at SS and hold at FF of the changed endpoints, from the sign-off runs
(``timing/func/*/sta.tsv``); the change's column is from ``signoff run
signoff/swf_eco.toml --only timing`` on change run 8.

.. list-table::
   :header-rows: 1

   * - Endpoint (D)
     - Setup SS, ``swf_eco``
     - Setup SS, ``swf_metal``
     - Hold FF, ``swf_eco``
     - Hold FF, ``swf_metal``
   * - ``u_regs.s_axil_rdata[0]``
     - +437.7 ps
     - +437.7 ps
     - +90.2 ps
     - +90.2 ps
   * - ``u_regs.s_axil_rdata[1]``
     - +463.9 ps
     - +464.0 ps
     - +96.1 ps
     - +96.1 ps
   * - ``u_seq.west_columns[0]`` to ``[3]``
     - +141.8 to +173.4 ps
     - +59.7 to +101.0 ps
     - +47.5 to +59.5 ps
     - +67.6 to +82.6 ps
   * - ``u_seq.clamped_row[0]`` to ``[5]``
     - +140.9 to +183.7 ps
     - +146.7 to +202.9 ps
     - +45.5 to +78.7 ps
     - +45.4 to +78.8 ps

The worst paths into ``s_axil_rdata[0]`` and ``[1]`` are unchanged: both
start at ``clk`` registers (``u_refill.errors[0]``, ``u_look.peak[1]``) and
are timed at one ``clk`` period. The detour of bit 1's ``ID`` term runs about
130 um each way to the tile address group, and the worst path through it
(``make metal-paths``, the same extraction) starts at
``u_regs.read_address[8]``, on ``lite_clk``, with 625.1 ps of slack at SS and
182.1 ps of hold at FF:

.. code-block:: text

     1    9.47  154.87  125.06 1035.33 ^ u_regs._02396_/Y (AO332x1_ASAP7_75t_R)
     1   12.48  135.44   79.24 1114.57 v spare_tile_address_26/Y (XOR2x1_ASAP7_75t_L)
     1    0.62   23.57   93.32 1207.89 v u_regs._02400_/Y (OR4x1_ASAP7_75t_R)
                 73.21    1.88 1412.06 v u_regs.s_axil_rdata[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                                625.14   slack (MET)

The west columns lose 70 to 80 ps of setup to the NOR and inverter on their
path from the head record, and keep at least 59.7 ps. The design's worst
setup (+34.4 ps at SS) and hold (+7.9 ps at FF) are those of ``swf_eco``, on
paths the revision does not touch, so no spare buffer or longer wire was
needed for hold.

Sign-off
--------

Run 1's full sign-off run passed every check of the layout, logic and timing:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 175 s
   PASS  equiv        6 of 6 items passed, 211 s
   PASS  slack        36 of 36 items passed, 237 s
   PASS  lvs          7 of 7 items passed, 287 s
   PASS  routing      6 of 6 items passed, 1268 s
   PASS  drc          3 of 3 items passed, 1574 s
   PASS  gatesim      24 of 24 items passed, 1594 s
   PASS  mutants      2 of 2 items passed, 1760 s
   PASS  ir           2 of 2 items passed, 1781 s
   PASS  goals        11 of 11 items passed, 0 s
   FAIL  faults       3 of 4 items passed, 102 s
         fail write_response_without_reset: the command exited with 0 and did not print 's_axil_bvalid unknown'
   SIGNOFF FAIL swf_metal (not signed off): 30 passed; failed: faults

The fault check failed because the bench in ``tb/`` was edited while the run
went on (commit 059f3c2). The planted fault sits in the revision's copy of
the RTL, and ``make metal-check-four-state`` copied the sources afresh from
the changed bench, which removed the fault before the check ran. The check
itself is unchanged. ``frozen`` reads:

.. code-block:: text

   base_layers | 0 changes
   pins | 0 changes
   pin_order | 0 changes
   outline | 0 changes
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 31

Run 2's checks of logic and timing passed (``--only logic,timing``). The
XOR2's input is no longer the worst slew of the design, which is now a scan
enable pin at 264 ps:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 179 s
   PASS  equiv        6 of 6 items passed, 231 s
   PASS  electrical   13 of 13 items passed, 276 s
         slew/func/SS | 0 pins over; worst u_seq.west_columns[2]$_DFF_P_/SE 0.2644 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 279 s
   SIGNOFF PARTIAL swf_metal (not signed off): 14 passed

The full sign-off run of run 2, with the bench of commit 059f3c2, gave
``SIGNOFF PASS`` with 32 checks in the clean-checkout build of release 1.3
(``runs/release.rst``): coverage 100% of lines and branches, mutants 30 of 30
and 20 of 20, faults 4 of 4, and 30 nets rerouted. In a second clean
checkout, the release run (``--release``) and the recording run
(``--record``) gave ``SIGNOFF PASS`` on the same layout, with setup
+34.4 ps at SS, hold +7.9 ps at FF and 595,663 um of wire.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``swf_eco``, change run 8
     - ``swf_metal``, metal run 2
   * - Cells and fillers changed
     - (start)
     - none
   * - Spares free
     - 69
     - 60
   * - Nets rerouted (sign-off ``frozen``)
     - (start)
     - 30 (31 in run 1)
   * - Setup, SS / TT / FF
     - +34.4 / +172.8 / +240.3 ps
     - +34.4 / +173.2 / +240.0 ps
   * - Hold, SS / TT / FF
     - +23.5 / +16.0 / +7.9 ps
     - +23.5 / +16.0 / +7.9 ps
   * - Worst setup of ``west_columns``, SS
     - +141.8 ps
     - +59.7 ps
   * - Worst path through a spare into ``s_axil_rdata[1]``, SS
     - (none)
     - +625.1 ps
   * - Wire length
     - 595,450 um
     - 595,663 um (595,701 in run 1)
   * - Static IR drop, VDD / VSS
     - 1.64% / 1.42%
     - 1.64% / 1.42%
   * - Power, workload
     - 119.34 mW
     - 119.34 mW
   * - ``ID``
     - ``0x53570101``
     - ``0x53570102``
   * - Window of a never-swapped slot
     - bank contents of other windows
     - byte 0 of the tile at ``BASE``

Function
--------

``signoff run signoff/swf_metal.toml --only design,bench,coverage,mutants``
(bench patch of commit f347a8e) passed: 12 runs, lines 835 of 835 and
branches 401 of 401, and mutants 30 of 30 and 20 of 20. Sign-off allows
twelve runs, so the new run ``unset_slots`` is chained after ``lite_reset`` in
one entry (``+test=lite_reset,unset_slots``). It sends 15 windows and 393
reads in 8,556 cycles: never-swapped slots alone, between windows of swapped
slots of the same and other cameras, the tile at address 0 answered with
OKAY, SLVERR and DECERR, and ``ID`` read in traffic and in the first cycle
after ``lite_rst_n`` ends.

Run once in the four-state simulator on the RTL of ``swf_eco``, with the
patched bench, it fails in the first window, where the banks at tile 7 and
row 63 were never written, and stops at twenty errors:

.. code-block:: text

   BENCH ERROR at cycle 346: window 0 (ref 5, 0 x 0, px 0, py 24) row 0 beat 0: data xxxx...xxxx, expected a5a5...a5a5
   BENCH ERROR at cycle 355: read 000: 53570101 response 00, expected 53570102 response 00
   BENCH ERROR at cycle 364: window 0 (ref 5, 0 x 0, px 0, py 24) row 4 beat 2: data xxxx...xxxx, expected a5a5...a5a5
   BENCH FAIL 20 errors in unset_slots

With the stop lifted, all eight size-0 windows failed in all 320 beats,
including those answered with an error, and no window of a swapped slot
failed. ``lite_reset`` also fails there, on ``ID`` (``0x53570101``).

Not checked, or weak:

- No drawn mutant fell on the two changed lines of ``swf_seq.v``. Reverting
  each change alone in a copy was caught by ``unset_slots``. A west-column
  count of 13 or 14 gives the same beats at ``px`` = 0, so no test can tell
  it from 15.
- A never-swapped slot has an all-zero homography, so every size-0 window
  sits at ``px`` = 0 and ``py`` = 24, and only that position is run.
- No run swaps a slot in while a size-0 window of the same reference is in
  flight, and none hits a tile filled under one response with another.
- The 0xA5 byte at address 0 and the inverted data of an error response are
  the bench's own choices (``tb/README.rst`` in the patch).
