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

The figures in this note come from the netlist of 52,757 cells (23,978
flops) with ``LOOKAHEAD`` = 16. They move a little with each synthesis,
because the die is sized from the netlist at every run.

Die and core
------------

The starting utilization counts the standard cells with every flop already
swapped to its scan twin (SDFHx1, 0.3645 um2 against 0.2916 um2 for
DFFHQNx1) and the macros. Tap and endcap cells are not counted.

* Standard cells with scan flops: 12,138 um2.
* Macros: 16 x 16.72 x 42.0 + 2 x 8.36 x 28.0 + 2 x 8.36 x 33.6 = 12,266 um2.
* Core area at 56%: (12,138 + 12,266) / 0.56 = 43,580 um2.

The core starts 2.16 um (8 rows) inside the die, so that rows and M1 tracks
start in step with the die origin, and leaves at least that margin at the
north and east edges. The die height is a whole
number of 0.27 um rows plus the two margins, and the die width is exactly 1.5
times the height. The core width is the whole number of 0.054 um sites that
fits inside the margins. The floorplan script tries every row count and
keeps the one whose utilization lies nearest 56%. One row more moves the
utilization by about 0.17 points.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 261.225 x 174.150 um (aspect 1.5000)
   * - Core
     - 256.878 x 169.830 um, origin (2.16, 2.16)
   * - Rows
     - 629 rows of 4,757 sites
   * - Starting utilization
     - 55.94%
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
  An 8 um channel has 222 M3, 166 M5 and 125 M7 vertical tracks, less about
  24 M5 tracks of straps, so the nets take about 57% of them where they all
  converge at the channel mouth.
* Gap between the backs of two pairs: 2.0 um, which is the two halos. No pin
  faces it.
* East margin beyond column 7: 16.0 um. The aligner's output stage and the
  escapes of the ``win_`` pins beside the bank rows use it, and its row
  pieces are long enough to receive taps.
* Width of the array: 4 x (2 x 16.72 + 8.0) + 3 x 2.0 = 171.76 um, so the
  array starts at x = 71.28 um, 26.9% across the core. The west quarter
  keeps the rest.

The middle band between the bank rows is 85.8 um high. It holds the address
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
     - 161.8 um
     - 0.62 um, 13 M4 tracks
   * - West (south to north)
     - ``s_axil_`` read channels, ``req_valid``, ``req_ready``,
       ``req_data[0:47]``, ``s_axil_`` write channels
     - 156
     - 161.8 um
     - 1.04 um
   * - North (west to east)
     - ``m_axi_`` read address channel, then ``rvalid``, ``rready``,
       ``rid``, ``rresp``, ``rlast``, ``rdata[0:127]``
     - 196
     - 61.1 um, west of the banks
     - 0.31 um, 6.5 M5 tracks
   * - South (west to east)
     - ``scan_mode``, ``scan_en``, ``scan_in[i]`` and ``scan_out[i]`` in
       pairs, ``lite_rst_n``, ``rst_n``, ``lite_clk``, ``clk``
     - 38
     - 61.1 um, west of the banks
     - 1.61 um

The clock pins are at the east end of the south span, nearest the middle
band, where the tree is rooted. The ``rdata`` pins end nearest the refill
buffers.

Power grid
----------

Signals route on M2 to M7 and clocks on M4 to M7. M8 and M9 carry only the
supply mesh, whose straps are the block's VDD and VSS pins.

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
   * - M8
     - mesh and pins, horizontal
     - 1.6 um
     - 10.0 um
     - 5.0 um between centres
   * - M9
     - mesh and pins, vertical
     - 1.6 um
     - 10.0 um
     - 5.0 um between centres
   * - M5 over macros
     - macro grid onto the M4 supply pins
     - 0.12 um
     - 1.35 um
     - 0.072 um apart

The rails reach M5 through stacked vias at every strap crossing. M6 joins M9
by stacked vias through M7 and M8 at every crossing that no M8 strap of the
other net covers, and M8 joins M9 at its crossings. The cut pitch of the
stack from M6 to M9 is 0.34 x 0.114 um, because the V6 bar cuts need 45 nm
between them and V8 needs a 0.114 um pitch. M8 to M9 uses 0.114 x 0.114 um.
The platform gives M8 and M9 no resistance, so the placement stage sets 8.4e-3
and 8.9e-3 ohm/um for its drop estimate.

The M5 and M6 straps run at half the platform's 5.4 um pitch. With the stock
pitch, the drop estimate below read 24 mV on average and 56 mV (9%) at
worst, because the current from each stack point spreads only along M6 to
the M5 straps and the rails. Halving both pitches costs about 14% of the M5 tracks and
28% of the M6 tracks. Over the bank rows this leaves about 470 M6 tracks,
which carry the refill write buses, while the column gather stays inside the
band.

IR sources
----------

We assume that the SoC places a flip-chip bump array over the block with a
pitch of 50 um for each rail. The VDD and VSS arrays are offset by half a
pitch in both directions, and each bump lands on an M9 strap of its own net.
A bump has a 16 um pad, and it feeds its strap at five points, 4 um apart,
under the pad. The VDD bumps are centred at x = 32.16 + 50i and
y = 12.35 + 50j, and the VSS bumps at x = 7.16 + 50i and y = 37.35 + 50j.
This gives 20 VDD and 18 VSS bumps on the current die.

The lists below are in the form of the sign-off configuration's power
section.

.. code-block:: toml

   sources.VDD = [
       ["M9", 32.16, 4.35], ["M9", 32.16, 8.35], ["M9", 32.16, 12.35], ["M9", 32.16, 16.35], ["M9", 32.16, 20.35],
       ["M9", 32.16, 54.35], ["M9", 32.16, 58.35], ["M9", 32.16, 62.35], ["M9", 32.16, 66.35], ["M9", 32.16, 70.35],
       ["M9", 32.16, 104.35], ["M9", 32.16, 108.35], ["M9", 32.16, 112.35], ["M9", 32.16, 116.35], ["M9", 32.16, 120.35],
       ["M9", 32.16, 154.35], ["M9", 32.16, 158.35], ["M9", 32.16, 162.35], ["M9", 32.16, 166.35], ["M9", 32.16, 170.35],
       ["M9", 82.16, 4.35], ["M9", 82.16, 8.35], ["M9", 82.16, 12.35], ["M9", 82.16, 16.35], ["M9", 82.16, 20.35],
       ["M9", 82.16, 54.35], ["M9", 82.16, 58.35], ["M9", 82.16, 62.35], ["M9", 82.16, 66.35], ["M9", 82.16, 70.35],
       ["M9", 82.16, 104.35], ["M9", 82.16, 108.35], ["M9", 82.16, 112.35], ["M9", 82.16, 116.35], ["M9", 82.16, 120.35],
       ["M9", 82.16, 154.35], ["M9", 82.16, 158.35], ["M9", 82.16, 162.35], ["M9", 82.16, 166.35], ["M9", 82.16, 170.35],
       ["M9", 132.16, 4.35], ["M9", 132.16, 8.35], ["M9", 132.16, 12.35], ["M9", 132.16, 16.35], ["M9", 132.16, 20.35],
       ["M9", 132.16, 54.35], ["M9", 132.16, 58.35], ["M9", 132.16, 62.35], ["M9", 132.16, 66.35], ["M9", 132.16, 70.35],
       ["M9", 132.16, 104.35], ["M9", 132.16, 108.35], ["M9", 132.16, 112.35], ["M9", 132.16, 116.35], ["M9", 132.16, 120.35],
       ["M9", 132.16, 154.35], ["M9", 132.16, 158.35], ["M9", 132.16, 162.35], ["M9", 132.16, 166.35], ["M9", 132.16, 170.35],
       ["M9", 182.16, 4.35], ["M9", 182.16, 8.35], ["M9", 182.16, 12.35], ["M9", 182.16, 16.35], ["M9", 182.16, 20.35],
       ["M9", 182.16, 54.35], ["M9", 182.16, 58.35], ["M9", 182.16, 62.35], ["M9", 182.16, 66.35], ["M9", 182.16, 70.35],
       ["M9", 182.16, 104.35], ["M9", 182.16, 108.35], ["M9", 182.16, 112.35], ["M9", 182.16, 116.35], ["M9", 182.16, 120.35],
       ["M9", 182.16, 154.35], ["M9", 182.16, 158.35], ["M9", 182.16, 162.35], ["M9", 182.16, 166.35], ["M9", 182.16, 170.35],
       ["M9", 232.16, 4.35], ["M9", 232.16, 8.35], ["M9", 232.16, 12.35], ["M9", 232.16, 16.35], ["M9", 232.16, 20.35],
       ["M9", 232.16, 54.35], ["M9", 232.16, 58.35], ["M9", 232.16, 62.35], ["M9", 232.16, 66.35], ["M9", 232.16, 70.35],
       ["M9", 232.16, 104.35], ["M9", 232.16, 108.35], ["M9", 232.16, 112.35], ["M9", 232.16, 116.35], ["M9", 232.16, 120.35],
       ["M9", 232.16, 154.35], ["M9", 232.16, 158.35], ["M9", 232.16, 162.35], ["M9", 232.16, 166.35], ["M9", 232.16, 170.35],
   ]
   sources.VSS = [
       ["M9", 7.16, 29.35], ["M9", 7.16, 33.35], ["M9", 7.16, 37.35], ["M9", 7.16, 41.35], ["M9", 7.16, 45.35],
       ["M9", 7.16, 79.35], ["M9", 7.16, 83.35], ["M9", 7.16, 87.35], ["M9", 7.16, 91.35], ["M9", 7.16, 95.35],
       ["M9", 7.16, 129.35], ["M9", 7.16, 133.35], ["M9", 7.16, 137.35], ["M9", 7.16, 141.35], ["M9", 7.16, 145.35],
       ["M9", 57.16, 29.35], ["M9", 57.16, 33.35], ["M9", 57.16, 37.35], ["M9", 57.16, 41.35], ["M9", 57.16, 45.35],
       ["M9", 57.16, 79.35], ["M9", 57.16, 83.35], ["M9", 57.16, 87.35], ["M9", 57.16, 91.35], ["M9", 57.16, 95.35],
       ["M9", 57.16, 129.35], ["M9", 57.16, 133.35], ["M9", 57.16, 137.35], ["M9", 57.16, 141.35], ["M9", 57.16, 145.35],
       ["M9", 107.16, 29.35], ["M9", 107.16, 33.35], ["M9", 107.16, 37.35], ["M9", 107.16, 41.35], ["M9", 107.16, 45.35],
       ["M9", 107.16, 79.35], ["M9", 107.16, 83.35], ["M9", 107.16, 87.35], ["M9", 107.16, 91.35], ["M9", 107.16, 95.35],
       ["M9", 107.16, 129.35], ["M9", 107.16, 133.35], ["M9", 107.16, 137.35], ["M9", 107.16, 141.35], ["M9", 107.16, 145.35],
       ["M9", 157.16, 29.35], ["M9", 157.16, 33.35], ["M9", 157.16, 37.35], ["M9", 157.16, 41.35], ["M9", 157.16, 45.35],
       ["M9", 157.16, 79.35], ["M9", 157.16, 83.35], ["M9", 157.16, 87.35], ["M9", 157.16, 91.35], ["M9", 157.16, 95.35],
       ["M9", 157.16, 129.35], ["M9", 157.16, 133.35], ["M9", 157.16, 137.35], ["M9", 157.16, 141.35], ["M9", 157.16, 145.35],
       ["M9", 207.16, 29.35], ["M9", 207.16, 33.35], ["M9", 207.16, 37.35], ["M9", 207.16, 41.35], ["M9", 207.16, 45.35],
       ["M9", 207.16, 79.35], ["M9", 207.16, 83.35], ["M9", 207.16, 87.35], ["M9", 207.16, 91.35], ["M9", 207.16, 95.35],
       ["M9", 207.16, 129.35], ["M9", 207.16, 133.35], ["M9", 207.16, 137.35], ["M9", 207.16, 141.35], ["M9", 207.16, 145.35],
       ["M9", 257.16, 29.35], ["M9", 257.16, 33.35], ["M9", 257.16, 37.35], ["M9", 257.16, 41.35], ["M9", 257.16, 45.35],
       ["M9", 257.16, 79.35], ["M9", 257.16, 83.35], ["M9", 257.16, 87.35], ["M9", 257.16, 91.35], ["M9", 257.16, 95.35],
       ["M9", 257.16, 129.35], ["M9", 257.16, 133.35], ["M9", 257.16, 137.35], ["M9", 257.16, 141.35], ["M9", 257.16, 145.35],
   ]

The placement stage writes the same points and runs a drop analysis on the
placed design, with the default switching activity and the macros at 2.0 mW
a bank and 1.0 mW for each other macro. It read 91 mW in total, and a worst
drop of 10.8 mV (1.71%) on VDD and 10.6 mV (1.69%) on VSS, about 0.75% on
average. The worst points are the aligner's clock gates at the east end of
the band. This is an estimate on typical-only macro models and before the
clock tree, and the sign-off analysis with the workload's activity is the one
that counts against the 2% limit.

Scan chains
-----------

The floorplan stage replaces every DFFHQNx\ *n* by SDFHx\ *n* of the same
threshold voltage before the die is sized. After the first global placement
the flops are split by clock domain, tracing each clock pin back through
buffers and clock gates to ``clk`` or ``lite_clk``. The 16 chains are shared
out one at a time to the domain whose chains are longest, which gives 14
chains on ``clk`` and 2 on ``lite_clk``.

.. list-table::
   :header-rows: 1

   * - Domain
     - Flops
     - Chains
     - Length
   * - ``clk``
     - 21,273
     - 14
     - 1,519 or 1,520
   * - ``lite_clk``
     - 2,705
     - 2
     - 1,352 or 1,353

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
orientations and rows, equal x for both parities, channel widths, keep-outs,
pin edges and order, all supply pins on M8 and M9, routing layers within M1
to M7, and 16 chains from ``scan_in`` to ``scan_out`` within one clock
domain, balanced, covering every scan flop and ending on no synchronizer's
first stage.

Placed timing at the slow corner with scan flops, clock gates, 5% OCV and
27 ps of uncertainty, with ideal clocks, gave a worst slack of -9.8 ps on
one path in the transform evaluator's divider. We hold placed timing within
5% of the period (45 ps). Routing, the clock tree and the sign-off drop analysis have not
been run on this floorplan yet.
