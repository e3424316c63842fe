Second pass: divider path, M7 straps and the mesh
=================================================

The first pass (``first_pass.rst``) ended with two layout faults: 133 markers
of the M7 width rule M7.W.2 and a static drop of 4.83% on VDD and 2.44% on VSS.
Its other failures came from a layout built before the last RTL fixes. We
rebuilt the block from the RTL of commit 78b6135 and took it through three
more layouts.

Layout 3: the low difference of the divider
-------------------------------------------

The current RTL placed with a worst slack of -64.3 ps at the slow corner
(ideal clocks), beyond the 45 ps that placement may miss by. Four endpoints
failed, all in the transform evaluator::

    Startpoint: u_xform.remainder[0]$_DFF_P_
    Endpoint: u_xform.difference_low[23]$_DFF_P_
      64.90   64.90 v u_xform.remainder[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      ...       (22 full-adder cells in a row)
      12.28  903.65 ^ u_xform._4210_/Y (NOR2x1_ASAP7_75t_L)
             -64.28   slack (VIOLATED)

Synthesis had built the 24-bit subtraction as one chain of full-adder cells.
The clock tree stage repaired it (+42.9 ps), but a path that depends on repair
at this size is fragile, so commit 79f0383 splits the subtraction into two
12-bit halves, with the upper half formed for both borrows. The function is
unchanged, and the sign-off logic checks prove the netlist equal to the RTL.
Placed slack became -3.8 ps, on the remainder update of the same divider.

Layout 4: M7 straps
-------------------

The M7.W.2 markers sat at the via stacks from M6 to M9, whose landing pads on
M7 took the 1.6 um width of the M9 strap. We replaced the stacks with M7
straps 0.544 um wide under every M9 strap, joined to M6 below and M8 above.
The drop estimate of the placement stage on the same placed design fell from
3.48% to 1.66% on VDD and from 3.39% to 1.97% on VSS, because the current of a
register file no longer runs along the thin M6 straps to the next stack.

The sign-off subset on layout 4 (every check but the bench, gatesim,
coverage, mutants and record) passed DRC with no marker beyond a stock
block's, crossings, the logic checks and timing, and the drop on VSS. VDD
still failed::

    fail drop/VDD: 2.0571 % (at most 2), 13 mV at u_refill.u_rbuf1.u_macro (52.942, 147.216)

Drop experiments
----------------

We repeated the sign-off's drop analysis on layout 4's routed database with
its own layer and via resistances, instance powers and source points, and
got the same 2.06% and 1.78%. On that database the grid was then rebuilt in
several forms. The resistances show where the drop lies: M9 has 0.40 ohm a
square, so a 1.6 um strap has 0.25 ohm/um, and the register files, which draw
7 mW each, stand 20 to 30 um from the nearest VDD bumps.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - layout 4 (M7 straps, mesh 1.6 um)
     - 2.06%
     - 1.78%
   * - M5 straps over every macro at half the pitch
     - 1.96%
     - 1.69%
   * - M7 straps at half the mesh pitch
     - 1.92%
     - 1.61%
   * - mesh 2.0 um wide, the M8 maximum
     - 1.78%
     - 1.53%
   * - mesh 2.0 um and M5 straps over every macro at half the pitch
     - 1.68%
     - 1.47%
   * - mesh 2.0 um and M5 straps at half the pitch over the register files only
     - 1.69%
     - not run

A mesh at half the pitch would put the VDD and VSS bumps, 25 um apart, on
straps of one net, so it was not tried. The last row keeps the M5 tracks over
the banks, where signals cross the bank rows, and it is what the flow now
builds.

Layout 5
--------

Layout 5 is layout 4's netlist with that grid. The flow ran from synthesis to
GDS in 2 min 14 s at 8 threads (2.2 GB at most). Its sign-off subset passed
every check that it ran, and the drop is now within the limit::

    drop/VDD: 1.643 % (at most 2), 10.4 mV at u_refill.u_rbuf1.u_macro (52.942, 147.216)
    drop/VSS: 1.4276 % (at most 2), 8.99 mV at input4853 (31.077, 162)

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout 2
     - Layout 4
     - Layout 5
   * - Setup slack, func, SS
     - +44.8 ps
     - +64.7 ps
     - +54.8 ps
   * - Hold slack, FF
     - +5.9 ps
     - +3.3 ps
     - +2.4 ps
   * - Drop, VDD
     - 4.83%
     - 2.06%
     - 1.64%
   * - Drop, VSS
     - 2.44%
     - 1.78%
     - 1.43%
   * - M7.W.2 markers
     - 133
     - 0
     - 0
   * - Utilization
     - 60.0%
     - 59.3%
     - 59.3%
   * - Power
     - 119.0 mW
     - 119.3 mW
     - 119.2 mW

The clock tree of layout 5 (clock tree stage report, slow corner) brings the
16,574 ``clk`` registers in at a mean of 290.5 ps (1% to 99%: 277.0 to
321.6 ps) and the 2,707 ``lite_clk`` registers at 289.5 ps, three delay
buffers at the ``lite_clk`` root balancing the two. Every macro clock pin
arrives ahead of the mean register arrival, as the plan sets out: the banks
by 21 to 83 ps, the tag arrays by 46 to 55 ps and the refill buffers by 32 to
36 ps.

The drop figures rest on the macros' typical-only models and the
specification's macro power, so they are estimates. Hold at the fast corner is
positive but thin. The whole sign-off run on layout 5 is recorded in
``runs/signoff.csv``.

Clean checkout
--------------

``make signoff`` ran on a fresh clone of commit e43b3be with no ``build/``
folder, so it synthesized, laid out and streamed the block, drew the
pictures, ran the project's own checks and then the whole sign-off run. It
took 40 min 21 s of wall time at 958% CPU on this machine, and the largest
single process used 9.7 GB. The flow to GDS is about 2.5 minutes of that.
The layout equalled layout 5: the record check found all 19 recorded figures
within 2% of ``runs/signoff.csv``. The own checks passed::

    scan shift PASS: 16 chains, 1433 cycles at 10.0 ns
    four state PASS
    targets: all 4 met
    0 failed
    SIGNOFF PASS swf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The lock check had nothing to compare in that clone. The bench change of
commit 594858f (round trips set by each run) came after it, so the lock,
design, bench, gate-level, coverage and mutant checks were run again in the
project's checkout on layout 5 with that bench. All passed, with the same
figures: 320 and 543.21 cycles a window, 3 records, lines 100% and branches
98.4%, mutants 30 of 30 and 20 of 20. Its bench runs took 74 s in all, above
the 40 s that the bench check notes.

