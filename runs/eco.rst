Late change on the closed base
==============================

The late change (level ``swf_eco``) reads reference pictures stored without
padding. It is made as patches on copies of the RTL and bench (``eco/``) and as
a scripted stage on the base's final database (``make eco``): the patched RTL
is synthesized anew, the two netlists are compared endpoint by endpoint, and
the cones of the changed endpoints are carried onto the routed base with every
untouched cell locked. The stage then repairs, routes incrementally, fills and
streams the GDS with the base's finish script.

Function of the patched design
------------------------------

``signoff run signoff/swf_eco.toml --only lock,design,bench,coverage,mutants``
on commit 8ca6d21 passed every item.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (layout 6 full run)
     - Change
   * - Cells after synthesis
     - 44,104
     - 45,699
   * - Hit rate, ``workload``
     - 320 cycles a window
     - 320, with two of its windows across the west and north edges
   * - Four cameras at 250 ns, ``cameras``
     - 543.2 cycles a window, interior runs
     - 453.2, runs along the north and south edges (the interior runs of the
       base bench read 548.4 on the patched RTL)
   * - Lookahead records filled
     - 3
     - 6
   * - Bench, 12 runs in the sign-off check
     - 382,754 cycles, 78 s
     - 364,790 cycles, 83 s
   * - Coverage, lines and branches
     - 100%, 98.4%
     - 100%, 99.8%
   * - Mutants
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

Development runs of the stage
-----------------------------

The stage was first developed on a copy of layout 5 with a small trial patch,
then run with the real patch. What failed on the way:

- A structural comparison alone marked 5,527 endpoints changed for a patch of
  five units, because flat synthesis restructures logic in units whose RTL did
  not change. Proofs by exhaustive evaluation and decision diagrams brought
  that to 752 on the trial patch and 1,575 on the real one, where wide cones
  (the 512 pin-line gate enables of ``u_pred``, the slot logic of
  ``u_refill``, the divider remainder of ``u_xform``) stayed unproven and were
  copied, about 6,100 new cells.
- Without the routing stage's layer adjustments the incremental global route
  overflowed and detailed routing diverged (47,000 violations, rising). Both
  rounds now set them.
- Right after the edits, setup read -933 ps, mostly 545 new loads on one kept
  reset inverter, which ``repair_design`` mends.
- An unrestricted ``repair_timing`` rebuilt 717 cones of base logic and
  resized about 8,000 cells. Setup repair now only sizes and buffers, with the
  base cells locked.
- ``repair_timing -hold`` pads every end that meets hold narrowly, about 1,800
  buffers on paths the change never touched. The stage puts a buffer ahead of
  each end under the margin instead.
- Spare cells are ``dont_touch``, and the first attempt to use one stopped
  with ODB-0370.
- A new flop stitched beside a flop on another clock branch missed hold on the
  short scan link. Stitching now prefers a flop on the same clock leaf.
- The first real run (on layout 5) ended round 1 at -31 ps setup and -75 ps
  hold, with the router stalled near 380 violations in the predictor and
  beside the aligner.

Change run 2: SAT proofs, on layout 6
-------------------------------------

The endpoints that the local proofs leave open now go to a SAT-based
combinational check (ABC's ``cec``), 150 endpoints a call, with a call for each
endpoint of a batch that fails. An undecided or failed proof counts as
changed. On layout 6 this proved 660 of 709 open endpoints equal:

.. list-table::
   :header-rows: 1

   * - Comparison
     - Run 1 (layout 5)
     - Run 2 (layout 6)
   * - Endpoints compared
     - 23,968
     - 23,968
   * - Changed
     - 1,575
     - 915
   * - Registers added, removed, with a changed cone
     - 405, 35, 604
     - 405, 35, 497
   * - New cone cells
     - 6,131
     - 4,198

The endpoints still classed changed are the logic that the patch changes:
``u_align.rotate_data`` (312), the sequencer's beat address, columns and
parity, the predictor's P1 fields, row address and multiplier, the register
read data (the ``ID`` constant) and the 405 new registers. The pin-line gate
enables, the refill slots and the divider remainder no longer appear.

Run 2 also hangs at most two new flops on a clock leaf that has room (36 lane
flops on one leaf had taken its edge to 180 ps), pads only the hold ends that
the change reached, and runs a second round (``flow/eco_close.tcl``). Note
that run 2 was built from an intermediate state of the RTL patch, which
clamped a slot of size 0 to tile 7 and kept ``ID`` at ``0x53570100``; the
committed patch (commit 8ca6d21) differs there, so run 2's database is not the
committed design. Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
   * - Cells added, removed, resized, moved (sign-off ``frozen``)
     - 6,347, 2,971, 3,022, 2,217
   * - Nets rerouted (sign-off ``frozen``)
     - 19,566
   * - Setup, SS / TT / FF (sign-off, extracted)
     - +26.6 / +176.3 / +234.5 ps
   * - Hold, SS / TT / FF (sign-off, extracted)
     - -16.2 / -12.2 / -10.8 ps (1, 4 and 17 endpoints)
   * - Router violations after round 2
     - 1,649
   * - Equivalence with the patched RTL (own proof), sign-off ``equiv``
     - equivalent, pass
   * - Outline, pins, pin order (sign-off ``frozen``)
     - kept, pass

From ``signoff run signoff/swf_eco.toml --only equiv,frozen,slack,electrical``:

.. code-block:: text

   FAIL  slack        30 of 36 items passed, 442 s
         fail hold/func/SS: -0.016242 ns (at least 0), u_look.g_record[2].origin[19]$_DFF_P_/QN
              to u_pred.p1_same_set_p3$_DFF_P_/SI; 1 of 41977 endpoints miss
   FAIL  electrical   11 of 13 items passed, 435 s
         fail slew/func/SS: 24 pins over; worst u_align.u_count_gate.u_icg/SE 0.3317 ns (at most 0.32)

Causes:

- Router. Every violation lies between x 180 and 200 um and y 40 and 80 um,
  where 868 new cone cells and 114 slew buffers landed on about 1,300 base
  cells. A new cell starts at the mean of its pins, and the lane cones' pins
  are the capture and way-map registers, so they pile up in a few spots.
- Hold. The failing end is a new scan link from a flop on a small gated
  branch (clock at 260 ps) to a flop on an ungated leaf (362 ps), joined by a
  bare wire. The stage's hold padding judged it at +0.9 ps on global-route
  parasitics, 12 ps above the extracted figure.
- Slew. The 405 new flops joined their neighbours' ``scan_en`` nets, and
  repair passes over nets held by case analysis, so nothing buffered them.
- The second round resized 4,298 cells, with no lock, to gain 13 ps.

Change run 3: new cells spread, scan enable repaired
----------------------------------------------------

Run 3 is ``make eco`` at commit 9c6cf45 on layout 6, with the committed RTL
patch. Two fixes went in, one for each cause above that lay in the stage:

- After the new cells are put at the mean of their pins, an incremental global
  placement with every base cell locked spreads them (638 um2 of movable
  cells) to a density of 0.7, before legalization.
- The scan enable is repaired with its case analysis lifted, as in the clock
  tree stage.

The route closed in its first call, so the second round was not needed.

.. code-block:: text

   cells added         5929 (5881 new, 48 from spares)
   cells removed       3004 (2894 dead cells, 35 registers, the rest ties of used spares or repair)
   cells moved         0
   cells resized       9
   nets rerouted       2997
   flops added         405
   spares used         48 (row_address 22 aligner 5 tile_address 21)
   setup WNS at slow   25.7 ps (base 66.9, after the edits -322.0)
   worst hold at fast  1.8 ps (after the edits -58.2, 152 hold buffers)
   second round         not needed (setup 20.1 ps, hold 0.9 ps)

The figures above are the stage's own, on global-route parasitics. The
project's own checks on the changed layout and patched RTL passed
(``make eco-checks``): scan shift through all 16 chains (19,619 flops, 1,625
cycles), the four-state reset run, and the layout targets (SLVT 4.3%, no
signal above M7, supply on M8 and M9). The changed layout is equivalent to the
patched RTL by the project's own proof (``make eco-equivalence``).

The new flops went into the chains nearest to them, so the chains are no
longer balanced: 902 to 1,465 flops, against 902 to 1,273 in the base. Shift
time grows by 15%, and the chains still each stay within one clock domain.

The full sign-off run on this layout was stopped after its first checks,
because extraction matched none of the new flops' pins:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  size         2 of 2 items passed, 114 s
   PASS  bench        16 of 16 items passed, 495 s
   FAIL  parasitics   0 of 3 items passed, 552 s
         fail SS: 919 of 63759 loaded nets have no or partial parasitics (unrouted or open?):
              _02817_, _02829_, _03553_, _03632_, _03664_ and 914 more
   PASS  electrical   13 of 13 items passed, 554 s

The wires were whole (every extracted net is one connected network). The
database keeps the base's register names with escaped brackets, as read from
the synthesized netlist (``u_pred.p2_way\[1\]$_DFF_P_``), and the stage had
created the 405 new flops without the escapes, so the DEF wrote them as bus
bits and their pins were lost between the DEF and the parasitics. The stage
now creates new registers with escaped names (commit 717d98a).

Change run 4
------------

Run 4 is ``make eco`` at commit 717d98a on layout 6, the same stage with the
new registers' names escaped. Its stage record:

.. code-block:: text

   cells added         5716 (5668 new, 48 from spares)
   cells removed       3004 (2894 dead cells, 35 registers, the rest ties of used spares or repair)
   cells moved         0
   cells resized       9
   nets rerouted       2960
   flops added         405
   clock leaves upsized 9
   spares used         48 (row_address 22 aligner 5 tile_address 21)
   setup WNS at slow   21.5 ps (base 66.9, after the edits -317.5)
   worst hold at fast  1.8 ps (after the edits -67.2, 151 hold buffers)
   second round         not needed (setup 17.3 ps, hold 0.7 ps)

The router finished with no violation, the changed layout is equivalent to
the patched RTL by the project's own proof, and ``make eco-checks`` passed
(scan shift through all 16 chains, the four-state reset run, the layout
targets with SLVT at 4.3%). ``make check-views`` passed at SS, TT and FF
(1,158 port figures a corner; the differences are the model's missing OCV
derate on clock-to-output and a pessimistic hold on ``m_axi_arready``), and
``make check-pin-order`` passed on the views built from this layout.

The full sign-off run (``signoff run signoff/swf_eco.toml --record``) passed
every check up to timing, layout and LVS, and failed the clocks check:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 350 s
   PASS  parasitics   3 of 3 items passed, 404 s
   PASS  slack        36 of 36 items passed, 436 s
   PASS  frozen       3 of 3 items passed, 466 s
   PASS  rtl          6 of 6 items passed, 566 s
   PASS  lvs          7 of 7 items passed, 686 s
   PASS  routing      6 of 6 items passed, 1090 s
   FAIL  clocks       14 of 16 items passed, 1200 s
         fail slew/func/TT: 97.073 ps (at most 60), u_banks.column_lane_east[0]$_DFF_P_/CLK;
              30 of 19622 pins over

The rest of the run:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1683 s
   PASS  gatesim      24 of 24 items passed, 1755 s
   PASS  power        4 of 4 items passed, 1779 s
   PASS  mutants      2 of 2 items passed, 1794 s
   PASS  ir           2 of 2 items passed, 2033 s
   FAIL  goals        7 of 9 items passed, 0 s
         fail cells_added: 5668 (at most 4000)
         fail nets_rerouted: 12406 (at most 8000)
   PASS  faults       3 of 3 items passed, 179 s
   SIGNOFF FAIL swf_eco (not signed off): 29 passed; failed: clocks, goals

The goals were set from the plan before the first run, and are kept. The new
cone logic alone came to 4,087 cells against the 2,500 that the plan
estimated, because each of the 312 rotate bits now selects among eight
columns by its own lane's column and then replicates, and the router reroutes
the neighbours of the 2,960 nets that the stage cut (12,406 in all). The three
misses stand in ``signoff/pending``.

The clock slew misses lie on new flops that hang far from their clock leaf.
``u_banks.column_lane_east[0]`` sits at (52.0, 14.8) um on
``clknet_leaf_176_clk``, whose other sinks are the predictor's P1 flops some
30 um away. The stage gives each leaf at most two new flops and hooks them
before the new cells are spread, so a flop can end far from the leaf it took.
The fix for the next run is to hook the new flops after spreading, onto the
nearest leaf, and to give a leaf that takes several of them its own buffer.

Change run 5: clocks hung after spreading
-----------------------------------------

Run 5 is ``make eco`` at commit 8abb5b1 on layout 6, with the RTL patch of
run 4. Three changes went into the stage:

- The new flops are hung on the clock tree after the new cells are spread and
  legalized. A flop takes the nearest leaf of its clock's tree when one of the
  leaf's sinks lies within 10 um and the leaf has taken fewer than two new
  flops. The other flops are grouped by place (up to 12 within 20 um), and each
  group gets a buffer of its own, a copy of the nearest leaf's buffer fed from
  that buffer's input, so that it sits at the same depth of the tree.
- A stitched new flop can take the next one into the chain, so the flops of a
  new leaf buffer chain among themselves. In a first trial without this, 248
  scan links from those groups into base flops on other leaves took 504 hold
  buffers.
- Setup repair first only sizes cells and swaps their threshold voltage, and
  buffers only where that leaves a miss. It no longer takes out base buffers.

.. code-block:: text

   cells added         5754 (5706 new, 48 from spares)
   cells removed       3004 (2894 dead cells, 35 registers, the rest ties of used spares or repair)
   flops on tree leaves 49
   leaf buffers added  44
   setup WNS at slow   22.7 ps (base 66.9, after the edits -345.7)
   worst hold at fast  0.9 ps (after the edits -29.6, 145 hold buffers)

Setup repair added 726 buffers, against 991 in run 4, and took out none of the
base's (231 in run 4). The second round ran for a hold miss of -0.7 ps and
ended at +0.4 ps on global-route parasitics.

``signoff run signoff/swf_eco.toml --only parasitics,slack,electrical,clocks,frozen,goals``
on this layout passed the clock slew, which had failed in run 4:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 271 s
   PASS  electrical   13 of 13 items passed, 510 s
   PASS  parasitics   3 of 3 items passed, 513 s
   PASS  slack        36 of 36 items passed, 517 s
   FAIL  clocks       16 of 17 items passed, 1368 s
         fail pending/slew/*: nothing fails under the pending row swf_eco:clocks:slew/*: remove the row
         fail cells_added: 5707 (at most 4000)
         fail nets_rerouted: 12327 (at most 8000)

The worst clock slew is 33.6 ps, and the clock skew 93 ps (157 ps in run 4).
Setup is +41.8 ps at SS and hold +1.3 ps at FF. ``make eco-checks`` passed,
and the chains of ``clk`` now hold 1,266 to 1,406 flops (up to 1,465 in run
4).

Change runs 6 and 7: the patch restructured
-------------------------------------------

Run 5 still added 5,707 cells and rerouted 12,327 nets by sign-off's count,
against the change's goals of 4,000 and 8,000. The stage copies the cone of
every changed endpoint, and 4,147 of the added cells were copied cones, where
the plan had estimated 2,500. Two parts of the patch rebuilt large cones whose
function the change did not need to touch:

- ``u_align`` (2,013 cells). The patch selected each lane's own bank column
  by a 3-bit code and then replicated, so all 312 rotate bits were
  synthesized anew, and the base's rotate (most of the 2,894 dead cells)
  was swept.
- ``u_pred`` (1,392 cells). P0 read the new clamp registers in place of
  ``tile_x`` and ``tile_y``, so the set, the tag, the 64-way pinned flag
  select and the scrub compare behind them came out as changed cones.

Two smaller levers were tried first. Re-synthesizing run 4's copied cone for
area alone, outside the flow, gave 3,834 cells (9% fewer), and the same on
run 6's cone 2,684 of 2,808; neither closes the gap, and the logic is
slower, so it was not taken. Letting setup repair also size the base drivers
of nets with new loads (run 6 trial) resized 421 cells and added 818
buffers instead of 740, so it was dropped as well.

The patch was then restructured (commit 61f75ca), with the function at the
ports unchanged:

- Lanes read the base's bank columns. A beat reads the columns of its lanes
  inside the picture and the edge column, the edge pixel is selected in
  cycle 3, and a per-byte select behind the base's rotate replicates it. The
  rotate's result is a kept net: with the edge pixel taken from the captured
  words, the extra loads made synthesis group the rotate differently, and
  the stage kept none of it (about 1,700 new cells in ``u_align``).
- ``tile_x`` and ``tile_y`` hold the clamped position, and new registers
  ``walk_x`` and ``walk_y`` the unclamped one, so everything that P0 reads
  is the base's logic.

Run 6 is the first part alone (the aligner) with run 5's stage, and run 7 is
``make eco`` at commit a212fdb with both parts.

.. list-table::
   :header-rows: 1

   * - Figure (stage record)
     - Run 5
     - Run 6
     - Run 7
   * - Changed endpoints
     - 915
     - 855
     - 827
   * - Copied cone cells, ``u_align`` / ``u_pred`` / ``u_seq`` / all
     - 2,013 / 1,392 / 617 / 4,195
     - 352 / 1,623 / 630 / 2,808
     - 352 / 474 / 630 / 1,666
   * - Cells added (new, from spares)
     - 5,754 (5,706, 48)
     - 4,174 (4,129, 45)
     - 2,417 (2,370, 47)
   * - Cells removed
     - 3,004
     - 1,115
     - 720
   * - Setup buffers, hold buffers, clock leaf buffers
     - 726, 145, 44
     - 740, 157, 40
     - 157, 135, 39
   * - Setup after the edits, after the stage (global routes)
     - -345.7, +22.7 ps
     - -296.8, +22.0 ps
     - -236.1, +21.6 ps
   * - Cells added, nets rerouted (sign-off ``frozen``)
     - 5,707, 12,327
     - 4,129, 8,898
     - 2,370, 4,898

Sign-off's ``nets_rerouted`` counts every net that the change makes or
removes, besides the kept nets whose wires changed, so it follows the cells
added and removed. The nets of the start and final DEF that the ``frozen``
check wrote for run 4 show it: 5,767 nets were new, 3,006 were gone and 3,633
kept nets had other wires (2,935 of them had gained or lost a pin), 12,406 in
all.

Change run 8: repeatable builds, and the clock gates of new leaf buffers
------------------------------------------------------------------------

A clean-checkout ``make -j2 signoff`` of commit 5d3bb77 gave ``SIGNOFF
PASS`` on both levels, but its change stage added 2,409 new cells where run 7
had added 2,370, from identical synthesis netlists and the same 1,666 cone
cells. Two faults lay behind it:

- The netlist comparison picks the first of equal nets while it walks sets,
  whose order follows Python's string hash, so each build made a different
  edit list. The hash seed is now fixed (commit 086d8aa). Run on the
  netlists of one build, the comparison wrote the same edit list twice with
  seed 0 and the build's own, and a different one (22 lines of diff) with
  seed 1.
- ``make views`` copied the built Liberty models over the committed ones, so
  the clean checkout was left modified and sign-off's ``rebuilt`` check
  compared each built view with itself. The copy is now ``make
  update-views`` (commit 76c6401).

The next clean-checkout ``make -j2 signoff`` (commit 5d28bd4, 37 min) then
gave ``SIGNOFF PASS`` on ``swf`` and failed ``swf_eco`` only on ``rebuilt``:
the SS model's clock tree path of ``clk`` was 372.9 ps against the 348.9 ps
of run 7's committed model. The latest registers were the new picture size
flops of ``u_look.g_record[2]``. Their clock passes the record's clock gate
(ICGx1) and a new leaf buffer, and the gate drove four BUFx12 leaf buffers of
the change and the base's own, 12.9 fF with a slew of 160.7 ps at SS. Each
record gate and three other gates of the predictor and sequencer had taken
one to four new leaf buffers; the base had sized them for one. The late
arrival also drew 171 hold buffers.

The stage now resizes a clock gate that takes new leaf buffers in
proportion to its loads, up to ICGx5, and counts the registers below a
resized gate, and the ends that they launch, as touched by the change, so
that they get the full hold margin (commit 4a9dba0). Run 8 is ``make eco``
with that stage on layout 6's final database:

.. code-block:: text

   cells added         2355 (2310 new, 45 from spares)
   cells removed       718 (646 dead cells, 3 registers, the rest ties of used spares or repair)
   cells resized       11
   flops on tree leaves 52
   leaf buffers added  39
   clock gates resized 11 (eight record gates ICGx1 to ICGx4 or ICGx5, u_pred.u_position_gate
                           to ICGx3, u_seq.u_counters_gate to ICGx2, u_seq.u_constants_gate to ICGx4)
   setup WNS at slow   21.6 ps (base 66.9, after the edits -245.0)
   worst hold at fast  5.8 ps (after the edits -0.5, 34 hold buffers)
   second round         not needed (setup 21.4 ps, hold 1.6 ps)

An intermediate trial with the gates resized but the hold margin left as
before ended at +0.5 ps hold at FF, on five scan links into origin flops of
the records below the resized gates, whose clock the resize had moved; those
are the ends that the margin now covers.

The full sign-off run on run 8 (``signoff run signoff/swf_eco.toml
--record``, 886 s) gave ``SIGNOFF PASS``, 31 checks passed, among them
``rebuilt`` after ``make update-views``. The clock skew of ``clk`` came back
from 102.9 ps to 55.4 ps (the base's 55.1 ps), and the hold slack at FF from
+1.1 ps to +7.9 ps. ``make eco-checks`` passed on this layout: scan shift
through all 16 chains, the four-state reset run, the layout targets with
SLVT at 3.2% (1,942 of 60,708 cells), and the sequencer bench. ``make
check-views`` passed at SS, TT and FF and ``make check-pin-order`` on the
committed LEF.

The mutant that survived run 7, ``column_lane == 3'd4`` stuck at 1 in
``u_seq.g_column[3].lane_here``, survives run 8 too (29 of 30). The sequencer
bench of commit 5d3bb77 was meant to kill it, and sign-off runs it, but
sign-off draws its mutants in the flattened top and the sequencer bench
instantiates the unit from the RTL, so it never sees them. Written into the
unit by hand, the same change makes the sequencer bench fail with 20 row
read errors (an extra read of bank column 3), as do a mutant of that line in
every column, the removal of the replicate mask and the removal of the edge
column read. ``make eco-check-sequencer`` now runs that bench as the
project's own check. At the ports the mutant only adds a bank read whose
data the aligner drops, which the design's bench does not see.

Before and after
----------------

Figures of the full sign-off runs: layout 6 (commit 4620d7e) for the base,
change run 4 (commit 717d98a), change run 7 (commit a212fdb, recorded at
commit 8eebcb9) and change run 8 (the stage of commit 4a9dba0, recorded in
``runs/signoff.csv``) for the change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base ``swf``
     - Change run 4
     - Change run 7
     - Change run 8
   * - Verdict
     - ``SIGNOFF PASS``
     - ``SIGNOFF FAIL`` (clocks, goals)
     - ``SIGNOFF FAIL``, only on the two pending rows of the goals, which it met
     - ``SIGNOFF PASS``
   * - Cells after synthesis (sign-off count)
     - 44,084
     - 45,679
     - 45,313
     - 45,313
   * - Placed cells, cell area
     - 59,116, 11,346 um2
     - 61,780, 11,743 um2
     - 60,766, 11,608 um2
     - 60,708, 11,606 um2
   * - Utilization after routing
     - 59.9%
     - 60.9%
     - 60.6%
     - 60.6%
   * - Setup, SS / TT / FF
     - +38.4 / +173.8 / +240.3 ps
     - +42.3 / +172.8 / +239.5 ps
     - +34.0 / +172.4 / +239.6 ps
     - +34.4 / +172.8 / +240.3 ps
   * - Hold, SS / TT / FF
     - +23.5 / +16.0 / +8.2 ps
     - +14.2 / +7.6 / +1.5 ps
     - +10.3 / +6.3 / +1.3 ps
     - +23.5 / +16.0 / +7.9 ps
   * - Clock latency, clock skew, port skew
     - 281, 55.1, 26.9 ps
     - 281, 157.3, 26.3 ps
     - 281, 81.1, 25.5 ps
     - 281, 55.4, 26.3 ps
   * - Clock slew, worst
     - 31.4 ps
     - 97.1 ps at TT (limit 60)
     - 31.4 ps
     - 31.5 ps
   * - Wire length
     - 575,620 um
     - 610,691 um
     - 595,348 um
     - 595,450 um
   * - Router violations, DRC
     - 0, none
     - 0, none
     - 0, none
     - 0, none
   * - Drop, VDD / VSS
     - 1.64% / 1.43%
     - 1.64% / 1.42%
     - 1.64% / 1.42%
     - 1.64% / 1.42%
   * - Power
     - 119.2 mW
     - 119.7 mW
     - 119.4 mW
     - 119.3 mW
   * - Cells added, removed, resized, moved
     -
     - 5,668, 3,004, 9, 9
     - 2,370, 720, 0, 0
     - 2,310, 718, 11, 10
   * - Nets rerouted
     -
     - 12,406
     - 4,898
     - 4,882
   * - Bench: hit rate, four cameras
     - 320, 543.2 cycles a window
     - 320, 453.2 cycles a window
     - 320, 453.2 cycles a window
     - 320, 453.2 cycles a window
   * - Coverage, mutants
     - 100% / 98.4%, 30 of 30 and 20 of 20
     - 100% / 99.8%, 30 of 30 and 20 of 20
     - 100% / 99.75%, 29 of 30 and 20 of 20
     - 100% / 99.75%, 29 of 30 and 20 of 20

In run 7 hold at FF was +1.3 ps, on the margin that the stage's hold
padding leaves (10 ps on global routes); in run 8, with the clock gates
resized, it is +7.9 ps. The one surviving mutant of runs 7 and 8
(``column_lane == 3'd4`` stuck at 1 in ``swf_seq``) only adds a bank read
that the ports do not show; the sequencer bench catches it in the unit (run 8
above). Drop and power rest on typical-only SRAM models and are estimates.

After release 1.0: a port test for the extra bank read
------------------------------------------------------

The survivor of runs 7 and 8 (``column_lane == 3'd4`` stuck at 1 in
``u_seq.g_column[3]``) reads bank column 3 in every beat with a fifth tile
whose first column is 4, 5 or 6, where no lane lies in that column. The data
is dropped, but the read holds off the refill drain of that bank for the
cycle. Below the picture every row reads row ``H + 63`` on parity 1, so at
the south edge such a read stops the parity-1 drain into column 3 for up to
256 cycles.

The change's ``edges`` run now ends with nine windows at the south edge of a
640 x 480 picture, 8 pixels apart. Each next window adds one tile column, in
the bank column that the window ahead reads in two beats of four, and its
request waits until the window ahead is below the picture. On the design its
fills are done about 119 cycles before the window ahead ends, and it follows
with no idle cycle. The eight pairs put that column on every bank column.

The mutant, written into a copy of the patched sequencer and built with the
sign-off command's options, fails the run:

.. code-block:: text

   BENCH ERROR at cycle 25007: window 48 starts 12 idle cycles after window 47: its odd rows in bank column 3 did not drain beside the reads below the picture
   edges: 54 windows checked, 1548 reads, 0 beats with a bad response or rlast, 0 stray beats, 25082 cycles
   BENCH FAIL 1 errors in edges

``signoff run signoff/swf_eco.toml --only design,bench,coverage,mutants,gatesim``
on the bench of commit b1f7859 and the layout of change run 8:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 134 s
   PASS  coverage     3 of 3 items passed, 147 s
   PASS  gatesim      24 of 24 items passed, 514 s
   PASS  mutants      2 of 2 items passed, 541 s
         all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
         control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)

Mutant 25, the former survivor, is caught by ``test=edges,seed=9``. Lines and
branches stay at 100% and 99.75%, and the figures at 320 and 453.23 cycles a
window with 6 lookahead records.

The base bench gets no such case. Base rows change parity every four beats,
so the extra read lowers the drain rate into its column from six cycles in
eight to four, and never stops it. A window whose misses lie in one column
gets them 17 lookups apart, below even that rate, so no window starts late.
A bound on the start cycle would rest on refill buffer and done count
latencies that the specification does not fix.

Other changes after release 1.0
-------------------------------

- The second round (``flow/eco_close.tcl``) is removed, with its make rules.
  It had run in change run 2 only, and it did not know which clock gates the
  first round resizes since run 8. A miss that the first round leaves now
  fails sign-off's slack check.
- The sequencer's comment on slots of size 0 said they follow a clamp to
  tile 7 and row 63. The predictor holds such a walk on tile 8 and row 64,
  so the pixels are undefined, as the interface says. The corrected comment
  keeps its line count. Synthesis of the patched RTL gave a netlist byte for
  byte that of run 8, and ``make eco`` with the second round removed gave
  run 8's final DEF byte for byte (the GDS differs only in its date).
- The bench runs were not shortened. The change's 12 runs take 371,640
  cycles and 31 s, four at a time on an idle machine.
