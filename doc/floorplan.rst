Floorplan
=========

Achernar-SWF is one flat block on ASAP7 with 20 macros: sixteen data banks in
two rows along the north and south core edges, two tag arrays beside the
middle band and two refill buffers in the north-west corner. Requests and
register access enter on the west edge, tile reads leave on the north edge
west of the banks, and windows leave on the east edge. The flow scripts in
``flow/`` build the floorplan, grid and placement from the synthesized
netlist, and every size below is computed by them from that netlist and
``flow/settings.tcl``.

The figures in this note come from layout 5, built from the netlist of
44,104 cells (19,249 flops) with ``LOOKAHEAD`` = 8. They move a little with
each synthesis, because the die is sized from the netlist at every run.

Die and core
------------

The starting utilization counts the standard cells with every flop already
swapped to its scan twin (SDFHx1, 0.3645 um2 against 0.2916 um2 for
DFFHQNx1) and the macros. Tap and endcap cells are not counted.

* Standard cells with scan flops: 9,898 um2.
* Macros: 16 x 16.72 x 42.0 + 2 x 8.36 x 28.0 + 2 x 8.36 x 33.6 = 12,266 um2.
* Core area at 56%: (9,898 + 12,266) / 0.56 = 39,579 um2.

The core starts 2.16 um (8 rows) inside the die, so that rows and M1 tracks
start in step with the die origin, and leaves at least that margin at the
north and east edges. The die height is a whole
number of 0.27 um rows plus the two margins, and the die width is exactly 1.5
times the height. The core width is the whole number of 0.054 um sites that
fits inside the margins. The floorplan script tries every row count and
keeps the one whose utilization lies nearest 56%. One row more moves the
utilization by about 0.19 points.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 249.075 x 166.050 um (aspect 1.5000)
   * - Core
     - 244.728 x 161.730 um, origin (2.16, 2.16)
   * - Rows
     - 599 rows of 4,532 sites
   * - Starting utilization
     - 56.00%
   * - After placement (buffers, spares, taps)
     - 57.4%

Macros
------

Both bank rows cover the east three quarters of the die. Parity 0 is flush
with the north core edge and parity 1 with the south core edge, and column c
of both parities has the same x. In each row the banks form four mirrored
pairs, columns 0 and 1, 2 and 3, 4 and 5, 6 and 7. The even column of a pair
faces east and the odd column faces west, so the two pin edges face one
shared channel. The north row is the south row mirrored about the middle
band.

.. list-table::
   :header-rows: 1

   * - Instances
     - Orientation
     - Placed
   * - ``u_banks/u_bank_p0_c{0,2,4,6}``
     - R180
     - north row, pins east
   * - ``u_banks/u_bank_p0_c{1,3,5,7}``
     - MX
     - north row, pins west
   * - ``u_banks/u_bank_p1_c{0,2,4,6}``
     - MY
     - south row, pins east
   * - ``u_banks/u_bank_p1_c{1,3,5,7}``
     - R0
     - south row, pins west
   * - ``u_pred/u_tag0``, ``u_pred/u_tag1``
     - MY
     - west quarter, stacked about the band middle, pins east
   * - ``u_refill/u_rbuf0``
     - MY
     - north-west, flush north, pins east
   * - ``u_refill/u_rbuf1``
     - R0
     - north-west, flush north, pins west

The bank array is built from the east core edge inwards.

* Channel between the pin edges of a pair: 8.0 um. Each bank has 139 signal
  pins on M4 at a 0.288 um pitch, so 278 nets enter a channel from the band.
  An 8 um channel has 222 M3, 166 M5 and 125 M7 vertical tracks. The straps
  take about 24 of the M5 tracks and, with one or two M7 straps in each
  channel, 10 to 20 of the M7 tracks, so the nets take 58 to 59% of the rest
  where they all converge at the channel mouth.
* Gap between the backs of two pairs: 2.0 um, which is the two halos. No pin
  faces it.
* East margin beyond column 7: 16.0 um. The aligner's output stage and the
  escapes of the ``win_`` pins beside the bank rows use it, and its row
  pieces are long enough to receive taps.
* Width of the array: 4 x (2 x 16.72 + 8.0) + 3 x 2.0 = 171.76 um, so the
  array starts at x = 59.13 um, 23.3% across the core. The west part keeps
  the rest.

The middle band between the bank rows is 77.7 um high. It holds the address
and capture registers at the channel mouths, ``swf_look``, ``swf_seq`` and
the aligner at its east end.

The two tag arrays stand 2 um west of column 0, 4 um apart, centred on the
middle of the band, with their pins facing the predictor logic in the band.
The refill buffers form a mirrored pair with an 8 um channel, flush with the
north core edge and 2 um west of column 0, below the ``m_axi_`` pins.

Each macro is moved by less than one M4 pitch (0.048 um) away from the core
edge, so that its pins lie on M4 tracks. A halo of 1.0 um around every macro
is kept free of rows. Row pieces under 14 um are removed, because they would
receive no tap. This empties the bank channels and the gaps between pairs,
which are left to routing.

Pins
----

Pins sit on M4 on the east and west edges and on M5 on the north and south
edges. Every pin has a fixed place in a written order, spread evenly over
its edge span, which starts and ends 4 um inside the core corners.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Pins
     - Span
     - Pitch
   * - East (south to north)
     - ``win_data[0:127]``, ``win_valid``, ``win_ready``, ``win_last``,
       ``win_data[128:255]``
     - 259
     - 153.7 um
     - 0.59 um, 12 or 13 M4 tracks
   * - West (south to north)
     - ``s_axil_`` read channels, ``req_valid``, ``req_ready``,
       ``req_data[0:47]``, ``s_axil_`` write channels
     - 156
     - 153.7 um
     - 0.99 um
   * - North (west to east)
     - ``m_axi_`` read address channel, then ``rvalid``, ``rready``,
       ``rid``, ``rresp``, ``rlast``, ``rdata[0:127]``
     - 196
     - 49.0 um, west of the banks
     - 0.25 um, 5 or 6 M5 tracks
   * - South (west to east)
     - ``scan_mode``, ``scan_en``, ``scan_in[i]`` and ``scan_out[i]`` in
       pairs, ``lite_rst_n``, ``rst_n``, ``lite_clk``, ``clk``
     - 38
     - 49.0 um, west of the banks
     - 1.29 um

The clock pins are at the east end of the south span, nearest the middle
band, where the tree is rooted. The ``rdata`` pins end nearest the refill
buffers.

Power grid
----------

Signals route on M2 to M7 and clocks on M4 to M7, and no signal uses M8 or
M9. M8 and M9 carry the supply mesh, whose straps are the block's VDD and
VSS pins. M7 carries a narrow strap under every M9 strap.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width
     - Pitch of a net
     - VDD to VSS
   * - M1, M2
     - rails on every row
     - 0.018 um
     - 0.54 um
     - 0.27 um
   * - M5
     - straps, vertical
     - 0.12 um
     - 2.7 um
     - 0.072 um apart
   * - M6
     - straps, horizontal
     - 0.288 um
     - 2.7 um
     - 0.096 um apart
   * - M7
     - straps under the M9 straps, vertical
     - 0.544 um
     - 10.0 um
     - 5.0 um between centres
   * - M8
     - mesh and pins, horizontal
     - 2.0 um
     - 10.0 um
     - 5.0 um between centres
   * - M9
     - mesh and pins, vertical
     - 2.0 um
     - 10.0 um
     - 5.0 um between centres
   * - M5 over the banks
     - macro grid onto the M4 supply pins
     - 0.12 um
     - 1.35 um
     - 0.072 um apart
   * - M5 over the register files
     - macro grid onto the M4 supply pins
     - 0.12 um
     - 0.675 um
     - 0.072 um apart

The rails reach M5 through stacked vias at every strap crossing. M6 joins M7
at every crossing with a cut pitch of 0.34 x 0.114 um, because the V6 bar
cuts need 45 nm between them. M7 joins M8, and M8 joins M9, at a cut pitch
of 0.114 x 0.114 um. The platform gives M8 and M9 no resistance, so the
placement stage sets 8.4e-3 and 8.9e-3 ohm/um for its drop estimate.

The M7 straps are 0.544 um wide, below the kit's 640 nm maximum M7 width.
They replace a via stack from M6 straight to M9, which was removed for two
reasons. Its 1.6 um wide landing pads on M7 broke the M7 width rule (M7.W.2,
133 markers on the earlier layout). It also made the register files' current
run along the thin M6 straps to the next stack. On the same placed design
the M7 straps lowered the placement stage's drop estimate, with the macro
power given below, from 3.48% to 1.66% on VDD and from 3.39% to 1.97% on VSS.

The sign-off drop on that grid was still 2.06% on VDD at the refill buffers,
which draw 7 mW each on a sixth of a bank's area and stand 20 to 30 um from
the nearest VDD bumps. M9 has 0.40 ohm a square in the sign-off analysis, so
the mesh's own resistance counts. The mesh is therefore 2.0 um wide, the M8
maximum, and the register files' macro grid has twice the M5 straps of the
banks'. The banks keep the wider pitch, because signals cross the bank rows
on M5. Sign-off then read 1.64% on VDD and 1.43% on VSS (``runs/second_pass.rst``).

The M5 and M6 straps run at half the platform's 5.4 um pitch. At the stock
pitch the drop estimate on the trial netlist read 56 mV (9%) at worst,
because the current from each via stack spread only along M6 to the M5
straps and the rails. Halving both pitches costs about 14% of the M5 tracks
and 28% of the M6 tracks, and the M7 straps take about 11% of the M7 tracks.
Over the bank rows this leaves about 470 M6 tracks, which carry the refill
write buses, while the column gather stays inside the band.

IR sources
----------

We assume that the SoC places a flip-chip bump array over the block with a
pitch of 50 um for each rail. The VDD and VSS arrays are offset by half a
pitch in both directions, and each bump lands on an M9 strap of its own net.
A bump has a 16 um pad, and it feeds its strap at five points, 4 um apart,
under the pad. The VDD bumps are centred at x = 32.16 + 50i and
y = 12.35 + 50j, and the VSS bumps at x = 7.16 + 50i and y = 37.35 + 50j.

Every bump whose centre lies on the die is a source, with those of its points
that fall inside the core. On the current die this gives 20 VDD bumps with 90
points and 15 VSS bumps with 75 points, and the top row of VDD bumps, at
y = 162.35 um, keeps three of its five points. The points are listed once, in
the power section of the sign-off configuration (``signoff/swf.toml``), and
the placement stage writes the same points for its own estimate.

The placement stage runs a drop analysis on the placed design from these
points. Each macro draws the specification's power plus its own Liberty power
at the workload, 5.1 mW a bank and 7.0 mW a register file, which is what the
sign-off analysis adds up. On layout 5 it read 153 mW in total, and a worst
drop of 8.5 mV (1.35%) on VDD and 9.2 mV (1.46%) on VSS, 0.46% and 0.55% on
average. The worst points are the refill buffers in the north-west corner,
followed by the cells beside the tag arrays on VDD and the south bank row on VSS. This is an
estimate with the default switching activity and typical-only macro models,
made before the clock tree is built. The sign-off analysis with the
workload's activity is the one that counts against the 2% limit.

Scan chains
-----------

The floorplan stage replaces every DFFHQNx\ *n* by SDFHx\ *n* of the same
threshold voltage before the die is sized. After the first global placement
the flops are split by clock domain, tracing each clock pin back through
buffers and clock gates to ``clk`` or ``lite_clk``. The 16 chains are shared
out one at a time to the domain whose chains are longest, which gives 13
chains on ``clk`` and 3 on ``lite_clk``.

.. list-table::
   :header-rows: 1

   * - Domain
     - Flops
     - Chains
     - Length
   * - ``clk``
     - 16,542
     - 13
     - 1,272 or 1,273
   * - ``lite_clk``
     - 2,707
     - 3
     - 902 or 903

Each domain is cut into vertical strips of equal count, one a chain. A chain
runs up the west half of its strip and back down the east half in 5.4 um
bands, so that both of its ends are at the south edge near the scan ports.
The links average 2.1 um. Chains are numbered by the x of their first flop.
A chain whose last flop would be a synchronizer's first stage swaps it with
the flop before it. ``SDFHx1`` has only QN, so every chain inverts at each
flop. ``scan_en`` reaches every SE pin, and placement buffers it as a tree.

Spare cells
-----------

Three groups of 38 spare cells wait for the late change, each at the centre
of the cells that the change touches: the predictor's tile address stage
(``u_pred`` tile registers), the sequencer's row address (``u_seq`` address
registers) and the aligner (``u_align``). A group holds 8 NAND2, 8 NOR2, 4
AOI22, 4 OAI22, 4 XOR2, 4 INV, 2 BUF and 4 scan flops. Every input is tied
low through its own tie cell. The gates are marked dont-touch. The spare
flops hang on ``clk`` and are left free, because the clock tree builder
stops at a fixed flop. Placement leaves free room around each group at the
starting utilization.

Checks
------

``flow/check_floorplan.tcl`` holds the placed design and
``flow/settings.tcl`` to the figures above: starting utilization within 0.5
points of 56% with scan flops, die aspect 1.5, core inside the die, macro
orientations and rows, the start of the bank array (22% to 30% across the
core), equal x for both parities, channel widths, keep-outs, pin edges and
order, all supply pins on M8 and M9, routing layers within M1 to M7, and 16
chains from ``scan_in`` to ``scan_out`` within one clock
domain, balanced, covering every scan flop and ending on no synchronizer's
first stage.

Placed timing at the slow corner with scan flops, clock gates, 5% OCV and
27 ps of uncertainty, with ideal clocks, gave a worst slack of -3.8 ps on
layout 5. The path is the divider's remainder update in the transform
evaluator, from ``u_xform.numerator[0]`` to ``u_xform.remainder[45]``, after
the divider's 24-bit low difference was split into two halves in the RTL.
This is within 5% of the period (45 ps), which is what we hold placed timing
to. The routed results and the sign-off figures are in the run records in
``runs/``.
