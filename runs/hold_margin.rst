Hold margin before the change
=============================

Layout 5 passed sign-off with the worst hold at the FF corner at +2.4 ps in
both modes. The late change reroutes nets around the aligner, sequencer and
predictor on this database, so we wanted at least +5 ps at FF everywhere
before it starts. No limit moves.

Worst endpoints
---------------

We timed layout 5's final database at FF with the sign-off parasitics and
the functional and shift constraints, and classed the 20 worst hold
endpoints of each mode. Both modes give the same list, because the
functional constraints leave ``scan_en`` free.

.. list-table::
   :header-rows: 1

   * - Class
     - Of the worst 20
     - Slack at FF, ps
     - Example
   * - Scan link inside ``u_look`` (way map rows on different row gates)
     - 11
     - +2.4 to +6.1
     - ``g_record[2].g_row[10].ways[15]`` QN to ``g_record[0].g_row[5].ways[34]`` SI
   * - Scan link inside ``u_align`` (skid entries)
     - 7
     - +4.9 to +6.1
     - ``g_entry[4].data[234]`` QN to ``g_entry[0].data[247]`` SI
   * - Scan link from ``u_look`` into ``u_align.rotate_data``
     - 2
     - +5.4, +5.6
     - ``g_record[4].g_row[6].ways[31]`` QN to ``rotate_data[271]`` SI

Just behind them lie the first endpoints of other classes: ``scan_in[5]`` to
its first flop (+6.2 ps), the bank write data register into
``u_bank_p1_c0`` (+6.3 ps) and ``req_data[18]`` into ``u_xform`` (+6.5 ps).

Cause and fix
-------------

Every one of these paths was repaired for hold at the route stage with a
margin of 3 ps on global-route parasitics. A scan link is a short wire with no
logic between neighbouring flops, and in ``u_look`` its two ends hang on
different row gates, so its slack is set by the repair buffers alone. The
route stage estimates those wires a few picoseconds more favourably than
extraction does, and 3 ps of margin left 2.4 ps at sign-off. The macro inputs
and request inputs have the same cause, behind the banks' early clock and the
ports' zero minimum input delay.

We raised the hold margin of the repair to 8 ps after the clock tree and to
10 ps on global routes (layout 6). The stitching order and the macro clock
advance stay as they were, because the extra buffers sit on the scan links,
whose setup has 6.6 ns to spare in shift mode and which no functional path
uses, and the bank clock advance is what keeps the read paths short.

Result
------

Layout 6 is the same netlist and outline as layout 5 with the new margins,
timed by ``signoff run --only slack,electrical,clocks``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout 5
     - Layout 6
   * - Hold, FF, func and shift
     - +2.4 ps
     - +8.2 ps
   * - Hold, SS / TT
     - +15.6 / +12.2 ps
     - +23.5 / +16.0 ps
   * - Setup, func, SS
     - +54.8 ps
     - +38.4 ps
   * - Hold buffers (clock tree stage, route stage)
     - not recorded
     - 5,207 and 2,628
   * - Utilization after routing
     - 59.3%
     - 60.1%
   * - Clock skew, port skew
     - 54.8, 27.5 ps
     - 55.1, 26.9 ps

The worst hold endpoints at FF are now scan links inside ``u_look`` at +8.2 to
+8.7 ps, followed by scan links inside ``u_regs`` at +10.3 ps. Setup lost
16 ps at SS to the extra buffers' placement and is still met with 38 ps.
