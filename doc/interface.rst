Achernar-SWF interface
======================

This note gives everything that can be seen at the ports and registers of
``swf_top``. The arithmetic behind the window position and the cache protocol
are in the specification (Achernar-SWF specification).

Ports
-----

Every port is registered at the block edge, with two exceptions. The ready
inputs (``win_ready``, ``m_axi_arready``, ``s_axil_bready``,
``s_axil_rready``) each drive the load enable of their interface's output
register directly, so that a beat is never lost or repeated. The ready and
valid outputs are gated with their domain's reset (see Resets).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 909 ps
   * - ``lite_clk``
     - in
     - 1
     -
     - south
     - register clock, ``clk`` divided by two, rising edges aligned
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``lite_rst_n``
     - in
     - 1
     - async
     - south
     - register reset, active low
   * - ``req_valid``, ``req_ready``, ``req_data``
     - in, out, in
     - 1, 1, 48
     - ``clk``
     - west
     - block requests
   * - ``s_axil_*``
     - 
     - 12-bit address, 32-bit data
     - ``lite_clk``
     - west
     - AXI4-Lite slave (AW, W, B, AR, R channels, no PROT)
   * - ``m_axi_*``
     - 
     - 40-bit address, 128-bit data, 4-bit ID
     - ``clk``
     - north
     - AXI4 read master (AR and R channels)
   * - ``win_valid``, ``win_ready``, ``win_data``, ``win_last``
     - out, in, out, out
     - 1, 1, 256, 1
     - ``clk``
     - east
     - search windows
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - 
     - south
     - held at 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - 
     - south
     - scan chains (``scan_out`` is 0 in functional mode until scan is stitched)

Block requests
--------------

A request is accepted in a cycle in which ``req_valid`` and ``req_ready`` are
both high. The link follows the AXI4-Stream handshake: once ``req_valid`` is
high, it stays high, and ``req_data`` stays unchanged, until the transfer.
``req_ready`` is low in reset and while the tag sets are cleared after
``rst_n`` is released, and rises about 67 cycles after the release.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[7:0]``
     - ``block_x``
     - block column, 32-pixel units
   * - ``[15:8]``
     - ``block_y``
     - block row, 32-pixel units
   * - ``[18:16]``
     - ``ref_index``
     - camera x 2 + reference (0 or 1)
   * - ``[19]``
     - ``frame_start``
     - swap the camera's committed slots before this request
   * - ``[47:20]``
     - reserved
     - not read

Every request produces exactly one window, in request order. Block
coordinates run from 0 to 127, and bit 7 of ``block_x`` and ``block_y`` is
not read.

The CTU scheduler must send each camera's blocks in runs of at least 24
consecutive blocks of one block row, with each block's two references back to
back (reference 0, then reference 1). The first block of a run brings up to
374 new tiles and each further block about 88, because the victim choice
keeps the tiles that neighbouring windows share in the cache (specification,
Victim choice). The refill engine keeps 16 reads in flight, and in the
four-camera traffic run a read carries 1.7 tiles on average (two neighbouring
tiles where both miss), so it fetches about 0.095 tiles a cycle at the 250 ns
round trip, or 53 tiles in 561 cycles. A run of
``N`` blocks needs ``(374 + 88 (N - 1)) / 2N`` tiles a window, which falls to
53 at 16 blocks, so runs of 24 blocks hold the four-camera rate with margin. The rate holds for homographies within 1 degree of rotation and 1% of
zoom, with shifts of up to 64 pixels, each reference on its own. A scheduler
that rotates cameras block by block leaves nothing in the cache to reuse and
misses the rate.

Search windows
--------------

A window is 320 beats, row by row from the top, four beats a row from the
left. ``win_last`` is high on beat 319 only. Beat ``k`` of row ``y`` holds the
32 pixels of padded reference row ``py + y`` from padded column
``px + 32k``, pixel ``i`` of the beat in ``win_data[8i+7:8i]``. ``px`` and
``py`` are defined in the specification (Window placement). A beat is
transferred in a cycle in which ``win_valid`` and ``win_ready`` are both high.
The link follows the AXI4-Stream handshake: outside reset, once ``win_valid``
is high, it stays high, and ``win_data`` and ``win_last`` stay unchanged,
until the transfer. ``win_valid`` is low in reset and in the first cycle
after it. A window on a hit stream follows the previous one with no idle
cycle.

Tile reads
----------

The master issues only INCR reads of 16-byte beats (``arsize`` 4,
``arburst`` 1) of 4 or 8 beats (``arlen`` 3 or 7), 64-byte aligned, never
across a 4 KB boundary. At most 16 reads are outstanding, one per ID. Read
data of different IDs may return in any order and may interleave.
``m_axi_rready`` is high whenever the core is out of reset, from the second
cycle after the reset ends.

- A beat whose ``rresp`` is not OKAY is written into the tile as received; it
  sets ``STATUS.read_error`` and counts in ``ERROR_COUNT``.
- ``rlast`` must be set on the last beat of each read. A beat on which it is
  wrong is counted as an error beat in the same way, and a beat with both
  faults counts once. The read ends after its own number of beats.
- An ID counts as outstanding from the first ``clk`` edge after its address
  handshake. A beat whose ID has no read outstanding is dropped, sets
  ``STATUS.stray_beat`` and counts in ``STRAY_COUNT``. This covers a beat
  that transfers at the edge of its ID's address handshake, which cannot
  answer that read (AXI4 read transaction dependencies), and responses to
  reads issued before a core reset.

Registers
---------

The slave accepts one write and one read at a time. AW and W may arrive in
either order or together, and B follows once both are taken. Byte strobes
apply to every writable register. An address that is not listed, or whose
bits ``[1:0]`` are not zero, reads 0 and returns SLVERR, and a write to it is
ignored with SLVERR. A write to a
read-only register is ignored and returns OKAY. A read and a write of one
register whose R and B responses are presented at the same ``lite_clk`` edge
return the value before the write.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x53570100``
     - block identifier and version
   * - ``0x004``
     - ``COMMIT``
     - RW
     - 0
     - ``[7:0]`` committed flag of each slot. Writing 1 to a bit commits that
       slot; writing 0 has no effect
   * - ``0x008``
     - ``STATUS``
     - RW1C
     - 0
     - ``[7:0]`` missed swap of each slot, ``[15:8]`` degenerate
       denominator of each slot, ``[16]`` read error, ``[17]`` stray beat
   * - ``0x00C``
     - ``STRAY_COUNT``
     - RO
     - 0
     - ``[15:0]`` dropped R beats, saturating
   * - ``0x010``
     - ``ERROR_COUNT``
     - RO
     - 0
     - ``[15:0]`` R beats with an error, saturating
   * - ``0x014``
     - ``WINDOW_COUNT``
     - RO
     - 0
     - ``[31:0]`` windows whose last beat was transferred, wrapping
   * - ``0x018``
     - ``LOOK_PEAK``
     - RO
     - 0
     - ``[4:0]`` highest number of lookahead records in use at once since
       the core reset. A record is in use from its window's first lookup until
       the sequencer has loaded its last way map row
   * - ``0x100 + 0x40 n + 4 i``
     - ``H<i>`` of slot ``n``
     - RW
     - 0
     - parameter ``h<i>`` (i = 0 to 7)
   * - ``0x120 + 0x40 n``
     - ``BASE_LO`` of slot ``n``
     - RW
     - 0
     - ``[31:6]`` reference base address bits 31 to 6
   * - ``0x124 + 0x40 n``
     - ``BASE_HI`` of slot ``n``
     - RW
     - 0
     - ``[7:0]`` base address bits 39 to 32
   * - ``0x128 + 0x40 n``
     - ``WIDTH`` of slot ``n``
     - RW
     - 0
     - ``[11:3]`` picture width in pixels
   * - ``0x12C + 0x40 n``
     - ``HEIGHT`` of slot ``n``
     - RW
     - 0
     - ``[11:3]`` picture height in pixels
   * - ``0x130 + 0x40 n``
     - ``PITCH`` of slot ``n``
     - RW
     - 0
     - ``[19:6]`` bytes of one padded tile row

Bits that the table does not name read 0, and writes to them are ignored.

Slot ``n`` (0 to 7) is the reference index: camera ``n >> 1``, reference
``n[0]``. Registers 0x100 to 0x133 plus 0x40 n are the shadow copy. The core
uses only the active copy, which a frame-start request loads from the shadow
(see below). The STATUS bits of the core domain keep counting while
``lite_rst_n`` is low.

Slots, commit and swap
----------------------

Firmware writes a slot's shadow registers, then writes its bit to ``COMMIT``.
A request with ``frame_start`` set copies each committed slot of its camera
from the shadow into the active copy and clears that slot's committed flag. A
slot of that camera that is not committed keeps its active copy and sets its
``STATUS`` missed-swap bit. The active copy applies from the frame-start
request on, and earlier requests keep the copy that was active when they were
accepted.

Where requests meet on one resource:

- A commit takes effect in the core at the first ``clk`` edge after the
  ``lite_clk`` edge that presents its B response. A frame-start request sees
  every commit that took effect at or before its handshake, and none that
  takes effect after its window's first beat. For a commit in between, the
  order is free, and the slot is either copied or reported as a missed swap.
- The committed flags are core-domain state. A ``COMMIT`` write whose B
  response is presented at or after the ``clk`` edge at which the core reset
  takes effect, and before the reset ends, is kept. Its flags are applied at
  the first ``clk`` edge after the core reset ends, and ``COMMIT`` reads them
  from then. A commit whose B response came earlier is cleared by the reset.
- A shadow write that completes in the cycle of a swap of its slot is not
  copied; the swap takes the value before the write. Firmware must write a
  slot only while its committed flag is clear.
- A ``STATUS`` clear takes effect at the first ``clk`` edge after the
  ``lite_clk`` edge that presents its B response. An R beat that sets
  ``read_error`` or ``stray_beat`` and transfers at the ``clk`` edge before
  that one or later leaves its bit set, and the bit of an earlier one is
  cleared. A missed swap or degenerate denominator is recorded while its
  request is evaluated, so a clear that takes effect between the request's
  handshake and its window's first beat may or may not leave it set.
- A lookup of a tile whose fill is still in flight is a hit. The window waits
  for that fill, so it never streams stale data.
- Windows of one camera in flight at a frame start finish with the slot that
  was active when they were accepted.

Resets
------

- ``rst_n`` alone ends every window and read in flight and clears the cache,
  the active copies, the committed flags, ``STATUS`` and the counters of the
  core domain. A ``COMMIT`` write during the core reset is kept, as given
  under Slots, commit and swap. The shadow registers keep their values. The
  memory system must drop reads that were outstanding, and any beat that still
  arrives is dropped as a stray beat.
- ``lite_rst_n`` alone resets the AXI4-Lite slave and the shadow registers,
  and clears the committed flags. The core keeps running with its active
  copies. ``STATUS`` and the counters are not cleared. A frame start evaluated
  before the reset takes effect copies each committed slot whole, and one
  evaluated after it finds none committed. For a reset that takes effect
  between the request's handshake and its window's first beat, the order is
  free.
- Each reset takes effect at the second rising edge of its own clock after
  the port falls, and no port of its domain takes a transfer after that edge.
  It ends at the second rising edge after the port rises. Both clocks must run
  during a reset.
- Every ready and valid output is its port register ANDed with its domain's
  synchronized reset, so it is low from the edge at which the reset takes
  effect (``req_ready``, ``win_valid``, ``m_axi_arvalid`` and
  ``m_axi_rready`` in the core domain, the ready and valid outputs of the
  AXI4-Lite slave in the register domain).

Unpadded pictures (level ``swf_eco``)
-------------------------------------

The late change reads reference pictures stored without padding. Ports,
register offsets, fields and reset values stay as above. What changes is
listed here, and everything else holds as in the base.

.. list-table::
   :header-rows: 1

   * - Register or behaviour
     - Base
     - After the change
   * - ``BASE_LO``, ``BASE_HI``
     - address of padded tile (0, 0)
     - address of tile (0, 0) of the stored picture, 64-byte aligned
   * - ``PITCH``
     - bytes of one padded tile row
     - bytes of one tile row of the stored picture, at least ``8 W``
   * - ``WIDTH``, ``HEIGHT``
     - picture size, used for the window clamp
     - also the edges at which tiles are clamped and pixels replicated
   * - tile reads
     - any tile of the padded picture
     - only tiles of the stored picture, at
       ``BASE + ty PITCH + 64 tx`` with ``0 <= tx < W/8`` and
       ``0 <= ty < H/8``
   * - window pixels outside the picture
     - the padding as stored
     - the nearest edge pixel of the picture
   * - ``ID``
     - ``0x53570100``
     - ``0x53570101``

A window beat holds the pixels of the padded coordinates given under Search
windows. Where such a pixel lies outside the picture, it takes the value of
the picture pixel at the clamped column ``max(min(x, W + 63), 64)`` and
clamped row ``max(min(y, H + 63), 64)``. A window therefore equals the base
design's window on the picture padded by edge replication. This holds for
windows that cross any edge or corner, at any rotation of the homography, and
at the limits of the window clamp (``px`` from 0 to ``W``, ``py`` from 0 to
``H + 48``).

Firmware writes each slot's ``BASE``, ``PITCH``, ``WIDTH`` and ``HEIGHT`` for
the stored picture before it commits the slot, as in the base. The memory
system may answer a read outside the stored picture with an error, and the
block never issues one. Cameras may have pictures of different sizes, and
each window is clamped at its own picture's edges. ``WIDTH`` runs from 128 to
3840 and ``HEIGHT`` from 80 to 2160. A request to a slot that was never
swapped in after ``rst_n`` (size 0) reads only the tile at ``BASE``, and
the pixels of its window are undefined.

Slots of size 0 and ``ID`` (level ``swf_metal``)
-------------------------------------------------

The metal-only revision of the late change defines the windows of a slot that
was never swapped in after ``rst_n``. Everything else holds as in
``swf_eco``.

.. list-table::
   :header-rows: 1

   * - Register or behaviour
     - ``swf_eco``
     - ``swf_metal``
   * - window of a slot never swapped in after ``rst_n``
     - undefined pixels
     - every pixel is byte 0 of the tile at ``BASE``, as returned by the read
   * - ``ID``
     - ``0x53570101``
     - ``0x53570102``

Such a slot has ``BASE``, ``PITCH``, ``WIDTH``, ``HEIGHT`` and the
homography at 0. The clamp rule above then gives column 64 and row 64 for
every pixel, that is pixel (0, 0) of tile (0, 0) of a picture at ``BASE``.
The block reads that tile, 4 beats at address 0, once for the window or not
at all if the tile is still in the cache, and every beat of the window shows
byte 0 of the first beat as the memory returned it. With an error response
the window shows the returned byte 0 all the same, and ``ERROR_COUNT`` and
the read error bit of ``STATUS`` count the beats as for any read.

This read lies outside every stored picture unless one starts at address 0,
which the rule on reads outside the stored picture above does not cover.
Firmware must commit every slot of a camera before that camera's first
request, and the SoC must accept a read at address 0 from the block.
