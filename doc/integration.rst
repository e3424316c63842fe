Achernar-SWF integration
========================

Achernar-SWF is a flat hard block of 249.075 x 166.050 um on ASAP7 with 20
SRAM macros. It takes block requests from the CTU scheduler, reads reference
tiles over its own AXI4 read master, and streams search windows to the motion
search engine. Firmware sets it up over an AXI4-Lite slave. The block is
handed off at the level ``swf_metal``, the metal-only revision of the late
change ``swf_eco``, which reads reference pictures stored without padding.
Its ports, registers and protocols are described in Achernar-SWF interface.

The figures of ``swf_eco`` come from the full sign-off run on change run 8
(``make eco`` with the stage of commit 4a9dba0, recorded in
``runs/signoff.csv``), and the base figures
beside them from the full sign-off run on layout 6, the base layout that the
change starts from. The arrival ranges and skews per clock are the spread of
the register clock pins in each run's timing report. ``swf_metal`` keeps every
cell, the clock tree and the pins of change run 8, and its own figures are
given under Changes in swf_metal.

Changes in swf_metal
--------------------

The revision was made in metal alone on change run 8: every cell and filler
keeps its master and place, and only signal wires and vias on M1 to M7 and
the connections of nine spare cells changed. The outline, pins, pin order,
clock tree and power grid are those of ``swf_eco``. For the SoC and firmware:

- ``ID`` reads ``0x53570102``. Firmware that checks the version accepts it
  wherever it accepts ``0x53570101``, because registers and behaviour are
  otherwise those of ``swf_eco``.
- A request to a slot that was never swapped in after ``rst_n`` now gives a
  defined window: every pixel is byte 0 of the tile at ``BASE``, as the
  memory returned it. In ``swf_eco`` such a window showed bank contents left
  by other windows.
- Such a request still reads 4 beats at address 0, because ``BASE`` is 0
  after ``rst_n``. Firmware must commit every slot of a camera before that
  camera's first request, and the NoC must accept a read at address 0 from
  the block, with any response.
- The views in ``views/metal/`` replace those in ``views/``: ``swf_top.lef``
  (equal to that of ``swf_eco``), ``swf_top_SS.lib``, ``swf_top_TT.lib`` and
  ``swf_top_FF.lib``. The GDS, netlist and parasitics come from
  ``make metal-views`` in ``build/views_metal/``, and the constraints are
  unchanged.

Views
-----

``make views`` builds the views from the final layout of ``swf_eco`` into
``build/views/``, and ``make metal-views`` those of ``swf_metal`` into
``build/views_metal/``. ``make update-views`` and ``make metal-update-views``
copy the LEF and the three Liberty models into ``views/`` and
``views/metal/``, where they are committed; the build itself never writes
them, so that sign-off compares the committed views with the built ones.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Contents
   * - Layout
     - ``swf_top.gds``
     - the final layout, in which the memory macros are empty cells because
       the kit ships no layout for them
   * - Abstract
     - ``swf_top.lef``
     - signal pins on their edges (M4 east and west, M5 north and south),
       obstructions over the whole die on M1 to M7, ``VDD`` and ``VSS`` pins
       on the M8 and M9 straps
   * - Timing models
     - ``swf_top_SS.lib``, ``swf_top_TT.lib``, ``swf_top_FF.lib``
     - one cell ``swf_top``, functional mode
   * - Netlist
     - ``swf_top.v``
     - the final netlist without fill and tap cells
   * - Parasitics
     - ``swf_top_SS.spef``, ``swf_top_TT.spef``, ``swf_top_FF.spef``
     - extracted from the final layout with the platform's rules
   * - Constraints
     - ``sdc/swf_func.sdc``, ``sdc/swf_shift.sdc``, ``sdc/swf_ports.sdc``
     - the block's sign-off constraints by mode, each reading the port file

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - Memory macros
   * - SS
     - 0.63 V, 100 C
     - typical view
   * - TT
     - 0.70 V, 25 C
     - typical view
   * - FF
     - 0.77 V, 0 C
     - typical view

The memory macros have a typical view only, which stands in at every corner
with a derate of 10% where the cells get 5%. Every figure that rests on them
is an estimate: the block's internal paths into and out of the macros, its
power and its supply drop. No port path passes through a macro, because every
port is registered at the block edge, apart from the ready inputs and the
reset gating of the ready and valid outputs (Achernar-SWF interface, Ports),
which add logic beside the port register but no macro.

Each model is written in a session of its own from the routed block, its
parasitics and the functional constraints without the port drivers, so that
no driver delay is counted into an arc. Note the following when the models
are used:

- Setup and hold at the inputs include the block's own derates. The
  clock-to-output arcs carry none, so the SoC must apply its late and early
  derates to the block's instance as it does to its own cells. With 5% the
  clock-to-output figures then equal the block's flat timing within 1.1 ps.
- At ``m_axi_arready`` the models ask for 3.5 to 7.1 ps more hold than the
  flat timing, and for 1.6 ps more setup at FF, because the writer's delay
  calculation differs on that path. The difference is on the safe side.
- Each output has a late and an early clock-to-output group. The early group
  is the one with an ``sdf_cond``.
- The models hold the functional mode only (``scan_en`` and ``scan_mode`` at
  0). Shift timing at the top uses the netlist, the parasitics and the shift
  constraints.
- The parasitics come from the layout tool's own extraction, which makes the
  block somewhat slower than the sign-off extraction does. With the same timer
  and constraints, the worst setup slack of layout 6 at SS is 31.1 ps on the
  views' parasitics and 38.4 ps on those of sign-off.

``make check-views`` times the block flat at each corner and compares the
models with it at every port group. ``make check-pin-order`` compares the
LEF with the pin table below and the pins of ``swf_eco`` with those of the
base. ``make metal-check-views`` and ``make metal-check-pin-order`` do the
same for ``swf_metal``.

Clocks
------

``clk`` runs at 909 ps (1.1 GHz) and ``lite_clk`` at 1.818 ns. The SoC makes
``lite_clk`` by dividing ``clk`` by two outside the block, and its rising
edges must coincide with every second rising edge of ``clk`` at the ports.
The two clocks are related and are timed together, so a register value
crosses between them as an ordinary timed path. The block allows 27 ps of
setup and 8 ps of hold uncertainty on both clocks, and the SoC's jitter and
any phase error between the two clocks at the ports must fit within it.

The insertion delay below is the mean arrival of the clock at the block's
registers, counted from the edge at the port. Macro clock pins and clock
gates are not counted. The skew is the spread of the register arrivals, and
the port skew the largest distance of a register on a port from the mean.

.. list-table::
   :header-rows: 1

   * - Figure
     - Corner
     - ``clk``, base
     - ``lite_clk``, base
     - ``clk``, ``swf_eco``
     - ``lite_clk``, ``swf_eco``
   * - Insertion delay
     - SS
     - 275.0 ps
     - 281.0 ps
     - 275.9 ps
     - 281.1 ps
   * - Arrival range
     - SS
     - 259.2 to 314.3 ps
     - 267.5 to 288.2 ps
     - 259.3 to 314.7 ps
     - 267.5 to 288.2 ps
   * - Skew
     - SS
     - 55.1 ps
     - 20.7 ps
     - 55.4 ps
     - 20.7 ps
   * - Port skew
     - SS
     - 26.9 ps
     - 13.1 ps
     - 26.3 ps
     - 13.2 ps
   * - Insertion delay
     - FF
     - 163.2 ps
     - 162.2 ps
     - 163.7 ps
     - 162.2 ps
   * - Arrival range
     - FF
     - 152.3 to 176.1 ps
     - 151.3 to 167.2 ps
     - 152.4 to 177.6 ps
     - 151.4 to 167.2 ps
   * - Skew
     - FF
     - 23.8 ps
     - 15.9 ps
     - 25.1 ps
     - 15.9 ps
   * - Port skew
     - FF
     - 9.5 ps
     - 5.9 ps
     - 10.1 ps
     - 5.9 ps

In ``swf_eco`` the window records' new picture size flops hang on leaf
buffers of their own below their record's clock gate, which the change
resized for the added loads, so they arrive with the base's registers there;
the latest register of ``clk`` at SS is a base register of the predictor.

The port budgets count from the mean register arrival. The SoC should
therefore clock its registers on the block's interfaces at the block's
insertion delay, and the budgets are then the time that the SoC may spend
outside the block.

Resets
------

Both resets are active low and may be asserted and released at any time,
because each port feeds only the first stage of a two-flop synchronizer in
its own domain. Each reset takes effect at the second rising edge of its own
clock after the port falls, and no port of its domain takes a transfer after
that edge. It ends at the second rising edge after the port rises. Both clocks
must run while either reset is asserted, for at least 4 ``lite_clk`` cycles.

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Resets
     - Keeps
   * - ``rst_n``
     - ``clk``
     - requests, windows and reads in flight, cache, active slot copies,
       committed flags, ``STATUS`` and counters
     - shadow slot registers
   * - ``lite_rst_n``
     - ``lite_clk``
     - AXI4-Lite slave, shadow slot registers, committed flags
     - active slot copies, ``STATUS`` and counters, and the core keeps running

The read port's interconnect must be reset with ``rst_n``, which is its
ARESETn, and must drop the reads that were outstanding. A read beat that
still arrives afterwards is dropped and counted as a stray beat.

At power-up we assert both resets with both clocks running and release them
in either order. ``req_ready`` rises about 67 cycles after ``rst_n`` rises,
once the tag sets are cleared. Firmware then programs and commits the slots,
and the scheduler's first request of each camera must set ``frame_start``.
After ``rst_n`` alone, firmware commits every slot again before the next frame
start, because the active copies and the committed flags are cleared. A commit
written while the core is in reset counts, and applies when the reset ends.
After ``lite_rst_n`` alone, it programs and commits the slots again.

Port budgets and loads
----------------------

Each budget is the input or output delay of the block's constraints, counted
from the mean register arrival of the interface's clock. The block meets its
own timing with inputs driven by ``BUFx4_ASAP7_75t_L`` and with the loads
below. The SoC must keep each output's load at or below its figure, or time
the larger load with the models, whose tables reach 92 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Clock
     - Input delay, max and min
     - Output delay, max and min
     - Load
   * - Block requests
     - ``req_*``
     - west
     - ``clk``
     - 360 ps, 0
     - 360 ps, 0
     - 4 fF
   * - Search windows
     - ``win_*``
     - east
     - ``clk``
     - 320 ps, 0
     - 320 ps, 0
     - 4 fF
   * - Tile reads
     - ``m_axi_*``
     - north
     - ``clk``
     - 410 ps, 0
     - 410 ps, 0
     - 8 fF
   * - Register access
     - ``s_axil_*``
     - west
     - ``lite_clk``
     - 900 ps, 0
     - 900 ps, 0
     - 4 fF
   * - Scan, functional mode
     - ``scan_in``, ``scan_out``
     - south
     - ``clk``
     - 360 ps, 0
     - 360 ps, 0
     - 4 fF

The minimum input delay of 0 means that an input must not change before the
clock edge reaches the block's registers. The ready inputs (``win_ready``,
``m_axi_arready``, ``s_axil_bready``, ``s_axil_rready``) drive the load
enables of their interface's output registers directly, and their budgets
already allow for that. The reset ports are asynchronous. Inside the block
they reach only the first synchronizer stage, bound at 909 ps, so the SoC's
reset nets need no timing to either clock.

In shift mode both clocks run at 10 ns. The scan ports then have 3.0 ns of
input and output delay and every other port keeps its functional budget.

Scheduler
---------

The CTU scheduler must send each camera's blocks in runs of at least 24
consecutive blocks of one block row, with each block's two references back
to back (reference 0, then reference 1). The cache then keeps the tiles that
neighbouring blocks share, and four cameras are served within 561 cycles a
window. At runs of 24 blocks the four-camera run measured at most 512.9
cycles a window, inside the picture and along its edges. A
scheduler that rotates the cameras block by block leaves nothing in the
cache to reuse and misses the rate.

Reference pictures
------------------

``swf_eco`` reads each reference picture as stored, without padding. The
picture is ``W`` x ``H`` pixels, both multiples of 8 from 128 x 80 to
3840 x 2160, stored as 8 x 8 tiles of 64 bytes with pixel ``i`` of tile row
``r`` at byte ``8r + i``. Tile ``(tx, ty)`` lies at ``BASE + ty PITCH + 64 tx``,
with ``0 <= tx < W/8`` and ``0 <= ty < H/8``. The block never reads outside
the stored picture. Where a window crosses an edge or a corner of the
picture, the pixels outside show the nearest edge pixel.

.. list-table::
   :header-rows: 1

   * - Register of slot ``n``
     - Offset
     - Value
   * - ``H0`` to ``H7``
     - ``0x100 + 0x40 n + 4 i``
     - homography parameters
   * - ``BASE_LO``
     - ``0x120 + 0x40 n``
     - bits 31 to 6 of ``BASE``, the byte address of tile (0, 0) of the
       stored picture, 64-byte aligned
   * - ``BASE_HI``
     - ``0x124 + 0x40 n``
     - bits 39 to 32 of ``BASE``
   * - ``WIDTH``
     - ``0x128 + 0x40 n``
     - ``W``
   * - ``HEIGHT``
     - ``0x12C + 0x40 n``
     - ``H``
   * - ``PITCH``
     - ``0x130 + 0x40 n``
     - bytes of one tile row of the stored picture, at least ``8 W`` and a
       multiple of 64

Slot ``n`` holds reference ``n[0]`` of camera ``n >> 1``. For each slot of a
camera, firmware:

#. reads ``COMMIT`` (``0x004``) until bit ``n`` is clear, because a write to
   a slot that is still committed can be lost in its swap,
#. writes ``H0`` to ``H7``, ``BASE_LO``, ``BASE_HI``, ``WIDTH``, ``HEIGHT``
   and ``PITCH`` for the stored picture,
#. writes bit ``n`` of ``COMMIT``.

The camera's next request with ``frame_start`` set copies every committed
slot of that camera into its active copy. A slot that was not committed
keeps its old copy and sets its missed-swap bit in ``STATUS``
(``0x008``, bits 7 to 0), which firmware reads and clears by writing 1.
Cameras may have pictures of different sizes.

Scan
----

The block has 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``, each within
one clock domain. In shift mode the tester holds ``scan_mode`` and
``scan_en`` at 1 and runs both clocks at 100 MHz. ``scan_mode`` takes both
resets around their synchronizers to every flop, so the tester must hold
them still while it shifts. In functional mode the SoC holds ``scan_mode``
and ``scan_en`` at 0.

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain
     - Flops
     - Pattern at ``scan_out``
   * - 0
     - ``lite_clk``
     - 903
     - inverted
   * - 1
     - ``clk``
     - 1,273
     - inverted
   * - 2
     - ``lite_clk``
     - 902
     - true
   * - 3
     - ``clk``
     - 1,273
     - inverted
   * - 4
     - ``lite_clk``
     - 902
     - true
   * - 5
     - ``clk``
     - 1,273
     - inverted
   * - 6
     - ``clk``
     - 1,327
     - inverted
   * - 7
     - ``clk``
     - 1,273
     - inverted
   * - 8
     - ``clk``
     - 1,386
     - true
   * - 9
     - ``clk``
     - 1,416
     - true
   * - 10
     - ``clk``
     - 1,293
     - inverted
   * - 11
     - ``clk``
     - 1,282
     - true
   * - 12
     - ``clk``
     - 1,272
     - true
   * - 13
     - ``clk``
     - 1,272
     - true
   * - 14
     - ``clk``
     - 1,272
     - true
   * - 15
     - ``clk``
     - 1,272
     - true

These are the chains of ``swf_eco``, from its scan shift check on change run
8. The change put its 345 new flops into the chains nearest to them, so
chains 6 and 8 to 11 hold more than the base's 1,272 or 1,273 flops (up to
1,416). New flops that share a leaf buffer are chained together.

Every scan flop has only an inverted output, so a chain with an odd number of
flops inverts its pattern.

Power
-----

The block's supply pins are its M8 and M9 straps, 2 um wide at a 10 um pitch
for each net, VDD and VSS 5 um apart, over the whole core. We assume that the
SoC places a flip-chip bump array over the block with a pitch of 50 um for
each rail, the VDD and VSS arrays offset by half a pitch in both directions,
and each bump on an M9 strap of its own net. VDD bumps are centred at
x = 32.16 + 50i and y = 12.35 + 50j um, and VSS bumps at x = 7.16 + 50i and
y = 37.35 + 50j um. A bump has a 16 um pad, which feeds its strap at five
points 4 um apart. The SoC must keep this array, or analyse the block's
drop again with its own.

The block's own static drop at SS, with ideal supplies at the bumps and the
workload's activity, is given below. The drop of the SoC's grid and package
up to the bumps adds to it.

.. list-table::
   :header-rows: 1

   * - Rail
     - Base
     - ``swf_eco``
   * - VDD
     - 10.4 mV (1.64%), at the refill buffers
     - 10.3 mV (1.64%)
   * - VSS
     - 9.0 mV (1.43%)
     - 9.0 mV (1.42%)

Pins
----

Every signal pin is 24 nm wide and 84 nm deep, at its place in the written
order of its edge. The table gives each port's edge, its order along that
edge (west to east, south to north), its layer and the position of its
centre along the edge.

.. include:: pins.rst
