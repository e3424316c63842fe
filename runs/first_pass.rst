First layout pass
=================

The netlist with ``LOOKAHEAD`` = 8 (44,018 cells, 19,249 registers, 1,117
clock gates, 20 macros) was taken from placement through the clock tree,
routing and fill to a merged GDS, and the full sign-off command was run on the
result. The die is 249.1 x 166.1 um with a core of 39,580 um2.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Peak memory
     - Setup WNS
     - Hold WNS
   * - Placement, ideal clocks, slow corner
     - 0.5 min
     - 0.9 GB
     - -25.4 ps
     - not timed
   * - Clock tree and repair, estimated wires
     - 1.0 min
     - 1.7 GB
     - +41.5 ps
     - +7.0 ps
   * - Global route and repair
     - 1.3 min with detailed route
     - 2.2 GB
     - +33.4 ps
     - +8.1 ps
   * - Sign-off, extracted
     - 51 min
     - 11 GB
     - +44.8 ps
     - +5.9 ps

Clock tree
----------

The tree of ``clk`` has 16,574 registers and that of ``lite_clk`` 2,707. At
the slow corner the mean register arrival is 297.1 ps on ``clk`` and 293.6 ps
on ``lite_clk``, which took three delay buffers at the ``lite_clk`` root (75.9
ps apart before). 98% of the ``clk`` registers arrive between 286.6 and 335.8
ps. The banks arrive 30 to 53 ps ahead of the mean register arrival at the slow
corner and 18 to 35 ps at the fast one, the tag arrays 62 to 67 ps and the
refill buffers 43 to 48 ps.

The first try hung the macro clock pins directly on nets of the register tree.
Each pin loads 25 fF, and the banks then arrived up to 80 ps after the
registers, the refill buffers 120 ps after. Hold repair inserted 8,693
buffers. With a buffer of its own at each macro the macros arrive ahead as
planned. Hold repair still inserts about 6,200 buffers at a 2 ps margin and
1,800 more on global routes at 3 ps. These are scan links and short register
paths between clock-gated branches that differ by up to 35 ps at the fast
corner, because every scan flop has 7 ps of hold and the uncertainty adds 8.

Routing
-------

The first global route at the platform's adjustment of 0.25 left 158 gcell
edges over capacity, 129 of them on M6. All lay over and beside
``u_refill/u_rbuf0``, where the ``m_axi_rdata`` wires from the north pins run
west to their registers and M6 is the only horizontal layer over the macro.
With M2 to M5 at 0.20, M6 at 0 and M7 at 0.05 the route has no overflow, and
the repair on global routes added none. The detailed route ended with no
violation after 10 iterations. The hot spot remains at 128% of what the
detailed router can fill (0.3% of the die over 100%).

The routed layout has 587,269 um of signal wire and 681,788 vias. Cell area is
11,377 um2 in 59,185 cells, and utilization is 60.0% with macros and taps. 834
cells (1.4%) are SLVT.

Sign-off
--------

The first routed layout failed ``electrical`` on 13 pins of the ``scan_en``
tree at the slow corner (325.9 ps against 320 ps). The repair passes over nets
held by case analysis, so the clock tree stage now repairs that tree with the
case analysis lifted and a 10% slew margin. The second layout passed.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
   * - func
     - SS
     - +44.8 ps
     - +21.5 ps
   * - func
     - TT
     - +183.1 ps
     - +11.9 ps
   * - func
     - FF
     - +242.7 ps
     - +5.9 ps
   * - shift
     - SS
     - +6,695 ps
     - +21.5 ps
   * - shift
     - FF
     - +6,819 ps
     - +5.9 ps

TNS is 0 in every mode and corner. The worst setup path runs in the transform
evaluator, from ``u_xform.partial_sum[8]`` to ``u_xform.denominator[31]``.
Clock latency is 284 ps, skew 54 ps, port skew 38 ps and clock slew 32 ps.
Power is 119 mW, of which the macros draw 110 mW. Timing, electrical, clocks,
placement, routing, macros, grid, LVS and equivalence with the synthesized
netlist pass.

The verdict is SIGNOFF FAIL. The failing items are listed in
``signoff/pending``, and ``first_pass_excerpts.txt`` holds the report lines.

- Test bench: ``core_reset`` and ``capacity`` find ``req_ready`` low after
  ``rst_n`` rises, in RTL and gate simulation, so coverage cannot run.
- Logic: ``u_align.output_last`` differs from the RTL in the synthesized
  netlist. The routed netlist is proved equal to the synthesized one.
- Crossings: synthesis rebuilt the scan bypass of the core reset synchronizer
  as an AO222 whose consensus term passes ``rst_n`` with ``scan_mode`` at 0, so
  the raw reset reaches 2,132 endpoints.
- Structure: 18 constant outputs and 30 unread inputs have no ``[[allow]]``
  entry yet.
- Drop: 4.83% on VDD and 2.44% on VSS at the refill buffers. Sign-off adds the
  power of the macro Liberty (3.1 mW for a bank and 6.0 mW for a register file)
  to the 2.0 and 1.0 mW of the specification. The north-west corner had no VDD
  bump within 35 um, because bumps whose pad overhangs the die were dropped.
  With every bump centred on the die, VDD fell to 2.63% at ``u_pred/u_tag1``.
  VSS stayed at 2.44% at ``u_refill/u_rbuf1``, 10 um from a bump, so the
  remaining drop lies in the macro grids and the M6 to M9 stacks.
- DRC: 133 markers of M7.W.2, where the M7 pads of the M6 to M9 via stacks are
  1.6 um wide against a 0.64 um limit.
- Record: ``runs/signoff.csv`` has no row yet.

The drop figures rest on macro models that are typical only, so they are
estimates. The decks of DRC ran on 85 of the 425 windows of the die.
