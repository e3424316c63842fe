Speed grade study at 833 ps
===========================

We measured what the faster speed grade (specification, Faster speed grade)
must fix, on ``swf_metal`` as released in 1.3: its final layout timed with
``clk`` at 833 ps and ``lite_clk`` at 1,666 ps, its RTL synthesized at 833 ps,
and the four-camera run of its bench at 833 ps. No released level was rebuilt
or changed. ``make speed-study`` makes every figure below into
``build/speed_study/``, in three steps that run one after the other
(``speed-study-synth``, ``speed-study-timing`` and ``speed-study-cameras``).
The timing step reads the revision's final database and the SS parasitics of
its full sign-off run (``build/signoff/metal_full``), so it needs ``make
signoff`` first. The figures come from the build of release 1.3 (commit
1683f0c) in this checkout, with the scripts of the commit that adds this
record.

Constraints
-----------

The study's SDC is the functional SDC with ``set core_period 909`` replaced
by 833, made in the build folder. The make rule fails unless that line is
there exactly once and is the only line that differs. ``lite_clk`` and the
bound on the reset ports follow the period inside the SDC. The port budgets
(``req_`` 360, ``win_`` 320, ``m_axi_`` 410 and ``s_axil_`` 900 ps), the scan
budget, uncertainty, the 5% derates (10% on the macros) and the case analysis
stay as signed off, so every ``clk`` port path loses the whole 76 ps.

Setup at SS
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - ``clk`` / ``lite_clk`` (ps)
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - ``make speed-study-timing``, study SDC
     - 833 / 1,666
     - -41.66
     - -1,186.33
     - 173
   * - ``make speed-study-timing``, released SDC
     - 909 / 1,818
     - +34.34
     - 0
     - 0
   * - full sign-off of ``swf_metal``, release 1.3
     - 909 / 1,818
     - +34.42
     - 0
     - 0

The 909 ps run agrees with sign-off's worst slack to 0.1 ps, and the 173
endpoints within 76 ps of failing there are exactly those that fail at 833
ps. All are captured by ``clk``. Compared endpoint by endpoint with sign-off's
own slacks at 909 ps, the router's timer is slightly pessimistic (median
0.28 ps, at most 6.1 ps on these endpoints). Sign-off's slacks moved by 76 ps
give WNS -41.58 ps, TNS -1,092.97 ps and 161 failing endpoints. The 12 more
that the router's timer counts fail by 1.5 ps or less. Hold was not timed:
both clocks keep their rising edge at 0 and scale together, so every hold
check compares the same edges as in sign-off (+7.9 ps at FF).

Failing endpoints by unit and slack (ps):

.. list-table::
   :header-rows: 1

   * - Unit
     - 0 to -10
     - -10 to -20
     - -20 to -40
     - -40 to -80
     - All
     - Worst
   * - ``u_pred``
     - 86
     - 0
     - 2
     - 0
     - 88
     - -23.72
   * - ``u_xform``
     - 33
     - 20
     - 7
     - 0
     - 60
     - -28.91
   * - ``u_refill``
     - 8
     - 4
     - 1
     - 0
     - 13
     - -32.44
   * - ``u_seq``
     - 4
     - 3
     - 1
     - 0
     - 8
     - -21.68
   * - ``u_align``
     - 1
     - 1
     - 1
     - 1
     - 4
     - -41.66
   * - ``u_look``, ``u_banks``, ``u_regs``, ``u_hset``, ports
     - 0
     - 0
     - 0
     - 0
     - 0
     -

No endpoint fails by more than 80 ps. The failing endpoints fall into a few
groups:

- ``u_pred``: 84 enables of the line clock gates (``g_line[*].u_gate``), all
  driven from ``scrub_set`` and all within 9.9 ps, then ``row_address[37]``
  to ``[39]`` (worst -23.7 ps, from ``setup_step``) and ``p2_way[2]``.
- ``u_xform``: the divider's registers (``difference_low``, ``remainder``,
  ``quotient``, ``step``) and the accumulator's ``numerator`` and
  ``denominator`` from ``partial_carry``, worst -28.9 ps.
- ``u_refill``: all 13 start at ``m_axi_arready``.
- ``u_seq``: ``beat_address`` (worst -16.3 ps) and ``west_columns`` (-21.7
  ps, from ``u_look.head``), the paths that the metal-only revision
  lengthened by 70 to 80 ps through its spares.
- ``u_align``: the four top bits of the 32-bit ``completed_windows`` counter,
  whose carry into bit 31 runs through 27 cells.

The 20 worst paths, one an endpoint, from
``build/speed_study/timing/tables.txt`` (depth counts the cells after the
launching register or port):

.. code-block:: text

   #   slack   startpoint                    endpoint                       depth  arrival  required  largest cell delays
   1   -41.66  u_align.completed_windows[0]  u_align.completed_windows[31]  27     1122.4   1080.7    OR4x2_SL 58.3, INVx1_L 44.0, OR3x1_SL 36.3
   2   -36.90  u_align.completed_windows[0]  u_align.completed_windows[30]  26     1115.6   1078.7    OR4x2_SL 58.3, OA211x2_L 46.2, INVx1_L 44.0
   3   -32.44  m_axi_arready                 u_refill.queue_count[2]        11     1054.5   1022.1    FAx1_R 90.6, FAx1_R 59.2, FAx1_R 35.7
   4   -28.91  u_xform.denominator[0]        u_xform.difference_low[23]     29     1070.9   1042.0    FAx1_SL 38.3, MAJx2_SL 36.0, FAx1_SL 35.7
   5   -23.72  u_pred.setup_step[2]          u_pred.row_address[39]         24     1095.2   1071.4    OR2x4_L 49.6, AO332x2_SL 49.4, OA331x1_SL 44.3
   6   -22.37  u_xform.partial_carry[0]      u_xform.denominator[39]        26     1090.8   1068.5    OA21x2_R 44.8, OA331x2_SL 42.5, OR2x2_L 38.5
   7   -22.19  u_xform.remainder[0]          u_xform.difference_low[24]     30     1080.3   1058.2    FAx1_SL 38.5, OA211x2_SL 36.6, FAx1_SL 35.0
   8   -21.72  u_xform.partial_carry[0]      u_xform.numerator[39]          26     1091.0   1069.2    OA21x2_R 44.8, OA331x2_SL 42.5, OR2x2_L 38.5
   9   -21.68  u_look.head[2]                u_seq.west_columns[1]          17     1059.6   1038.0    OA332x2_R 72.2, OA211x2_R 57.4, AND2x4_R 55.1
   10  -20.91  u_pred.setup_step[2]          u_pred.row_address[38]         24     1092.4   1071.5    OA331x1_SL 50.5, FAx1_SL 40.7, OR2x4_L 40.6
   11  -20.74  u_xform.remainder[24]         u_xform.step[0]                27     1125.3   1104.5    AO32x1_R 47.2, FAx1_SL 39.4, FAx1_SL 38.2
   12  -20.40  u_xform.remainder[24]         u_xform.step[1]                27     1125.2   1104.8    AO32x1_R 47.2, FAx1_SL 39.4, FAx1_SL 38.2
   13  -20.17  u_xform.remainder[24]         u_xform.step[2]                27     1124.9   1104.8    AO32x1_R 46.9, FAx1_SL 39.4, FAx1_SL 38.2
   14  -19.62  u_xform.partial_carry[0]      u_xform.denominator[42]        24     1100.3   1080.7    FAx1_R 78.3, OA331x2_SL 42.5, OA332x1_SL 40.7
   15  -19.38  u_xform.remainder[24]         u_xform.step[3]                27     1124.4   1105.0    AO32x1_R 46.4, FAx1_SL 39.4, FAx1_SL 38.2
   16  -18.75  u_xform.partial_carry[0]      u_xform.denominator[38]        25     1086.6   1067.8    FAx1_L 51.8, OA21x2_R 44.8, OA331x2_SL 42.5
   17  -17.96  u_xform.partial_carry[0]      u_xform.numerator[42]          24     1099.9   1081.9    FAx1_R 78.3, OA331x2_SL 42.5, OA332x1_SL 40.7
   18  -17.53  u_xform.partial_carry[0]      u_xform.denominator[45]        27     1099.4   1081.9    OA331x2_SL 42.5, OA332x1_SL 40.7, OR2x2_L 38.5
   19  -17.45  u_xform.denominator[24]       u_xform.remainder[13]          26     1110.9   1093.5    OA222x2_R 63.6, AO21x2_SL 54.4, FAx1_SL 39.4
   20  -16.96  u_xform.partial_carry[0]      u_xform.numerator[38]          25     1085.9   1068.9    FAx1_L 51.8, OA21x2_R 44.8, OA331x2_SL 42.5

Handshake inputs
^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Input
     - Endpoints reached
     - Failing
     - Worst at 833 ps
     - Worst at 909 ps
   * - ``win_ready``
     - 18, all in ``u_align``
     - 0
     - +70.3 ps to ``skid_count[2]``, 8 cells
     - +146.3 ps
   * - ``m_axi_arready``
     - 631, all in ``u_refill``
     - 13
     - -32.4 ps to ``queue_count[2]``, 11 cells
     - +43.6 ps

``win_ready`` reaches the skid count (+70.3 ps), the skid pointers (+135.2
and +147.8 ps), ``transfer``, the enable of ``u_output_gate`` (+190.6 ps) and
``last_transfer``. ``m_axi_arready`` fails at ``queue_count[2]`` (-32.4 ps),
three enables of ``g_slot[*].u_arrived_gate`` (-12.3 ps), one of
``g_id[*].u_gate`` (-11.7 ps), six of ``g_slot[*].u_target_gate`` (-11.4 ps)
and two ``target`` bits (-1.2 ps). Its worst path takes 51 ps from the port
to the unit's first gate and three full adders (35.7, 59.2 and 90.6 ps) to
the queue count. Sign-off's port budgets sit at the mean clock arrival, and
its timer picked another reference register than the router's, so by its
slacks this path misses by 30.5 ps.

Synthesis at 833 ps
-------------------

The revision's patched RTL, synthesized as its own synthesis is but with the
study's SDC, against the revision's synthesis at 909 ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - 833 ps
     - 909 ps
   * - Standard cells
     - 46,228
     - 45,304
   * - Registers, clock gates
     - 19,591, 1,117
     - 19,591, 1,117
   * - Standard-cell area
     - 8,741.7 um2
     - 8,683.6 um2
   * - SLVT cells
     - 2,079 (4.5%)
     - 1,447 (3.2%)
   * - Synthesis's own estimate with wires
     - met with 2 ps to spare
     - met with 7 ps to spare

Almost all of the growth is in ``u_pred``, which gains 721 cells and 2.4% of
its area (46.1 um2), as synthesis trades wide OA332 and AO221 gates for
faster AO21, OA222 and OA331 gates and its SLVT cells go from 749 to 1,340.
``u_xform`` gains 97 cells and 1.6%. Every other unit changes by 0.6% or
less, and the registers, clock gates and macros are the same.

Outline
-------

The outline is measured as the floorplan measures it: every flop swapped to
its scan twin, the macros counted (12,265.8 um2), a 3:2 die with a 2.16 um
core margin, and the row count whose utilization lies nearest 56%. On the
base synthesis the measurement gives the fixed outline again, which the make
target checks.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells with scan flops (um2)
     - Outline at 56%
     - In the fixed outline
   * - ``swf`` synthesis
     - 9,898.2
     - 249.075 x 166.050 um, 41,358.9 um2
     - 56.00%
   * - ``swf_metal`` at 909 ps
     - 10,111.8
     - 250.290 x 166.860 um, 41,763.4 um2
     - 56.54%
   * - ``swf_metal`` at 833 ps
     - 10,169.8
     - 250.695 x 167.130 um, 41,898.7 um2 (55.94%)
     - 56.68%

The 833 ps netlist starts at 56.68% in the base outline, 0.18 points beyond
the floorplan check's window, so ``swf_fast`` needs its own outline (DR-31),
about 540 um2 (1.3%) more die than the base before any timing change.

Four cameras at 833 ps
----------------------

The revision's bench on its RTL, from the stand-in configuration of the bench
timing (``runs/bench_periods.rst``), with the round trip and budget that the
specification's rules give at 833 ps:

.. list-table::
   :header-rows: 1

   * - Period
     - Round trip (cycles)
     - Cycles a window
     - Budget
     - Lookahead records filled
     - Reads
     - Run length (cycles)
   * - 909 ps
     - 275
     - 453.23
     - 561
     - 6 of 8
     - 4,616
     - 90,342
   * - 833 ps
     - 300
     - 492.28
     - 612
     - 6 of 8
     - 4,676
     - 97,974

At 833 ps the traffic keeps the same share of its budget (80.4% against
80.8%), and fills no more lookahead records, so ``LOOKAHEAD`` stays at 8.
The hit run gives 320 cycles a window at both periods.

Conclusion
----------

The layout misses 833 ps by 41.7 ps on 173 endpoints, and synthesis at 833 ps
alone costs 0.7% of cell area. We expect the following split:

- RTL work, each a small change proven or tested as the plan asks:
  the ``completed_windows`` counter (-41.7 ps, a 27-cell carry chain, which
  a split counter or a registered carry into the upper half removes for a
  few flops), the ``m_axi_arready`` paths (-32.4 ps on a fixed 410 ps
  budget, where the queue count and slot enables can be selected from
  values computed a cycle ahead rather than added after the handshake, a
  few dozen cells), and the divider and accumulator of ``u_xform`` (-28.9
  ps, where a third cycle a quotient bit fits in the evaluator's 87 cycles
  of 320 and costs a counter bit). Together these are well under 1% of cell
  area.
- The flow: the 84 line clock gate enables of ``u_pred`` (within 9.9 ps,
  a high-fanout net from ``scrub_set``, for buffering or cloned drivers),
  ``row_address`` (-23.7 ps) and ``beat_address`` (-16.3 ps), and
  ``west_columns`` (-21.7 ps), which a fresh layout synthesizes instead of
  routing through the revision's spares. Synthesis at 833 ps already
  estimates these as met. Their cost is the 0.7% of cell area above plus the
  repair buffers of a tighter placement.
- ``win_ready`` needs nothing (+70.3 ps at 833 ps).

Every figure here rests on the 909 ps layout and on typical-only SRAM models,
so the SS figures are estimates.

Not run
-------

- No layout was built at 833 ps, and the 833 ps netlist was neither placed
  nor proved equivalent to the RTL.
- Only setup in functional mode at SS was timed: hold, TT and FF, shift mode,
  the slew, capacitance and fanout limits and the skew checks were not run,
  and no sign-off run was made at 833 ps.
- The area costs in the conclusion are estimates from the path reports, not
  from changed RTL.
