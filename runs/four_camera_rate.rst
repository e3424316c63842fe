Four-camera rate and the request order
======================================

The ``cameras`` bench run sends four cameras with two references each at the
assumed 250 ns round trip, in runs of neighbouring blocks with each block's
two references back to back, and measures the average cycles per window
against the 561 that four 4K30 cameras need.

First run
---------

At runs of 8 blocks, the order first written into the interface note, the run
failed on the RTL of commit 984e5dc::

    FIGURE camera_cycles_per_window 648.68
    FIGURE lookahead_occupancy 3
    reads 2306, peak outstanding 16
    BENCH ERROR at cycle 44569: four cameras took 40867 cycles for 63 windows

Diagnosis
---------

The 16 read IDs were busy for the whole run, and 2,306 reads carried 3,962
tiles, 1.72 tiles a read. Two tiles go into one read only where neighbouring
tiles of one row both miss, and with zoom and rotation a block often brings 5
new tile columns rather than 4, which leaves a single. So 16 IDs keep about 27
tiles in flight, not the 32 that the plan's figure of 2 KB assumed, and an ID
turns round in about 291 cycles. That is 0.095 tiles a cycle, 53 tiles in 561
cycles, while runs of 8 blocks need ``(374 + 7 x 88) / 16 = 62`` tiles a
window. The walker waits on the full request queue, which is also why only 3
lookahead records are ever in use.

Fix
---

The refill engine already uses every ID, so the remedy is the request order
that the interface imposes on the CTU scheduler. A run of ``N`` blocks needs
``(374 + 88 (N - 1)) / 2N`` tiles a window, which reaches 53 at 16 blocks. We
measured 16 and 24 with the same RTL and bench, only the run length changed:

.. list-table::
   :header-rows: 1

   * - Run length
     - Windows
     - Reads
     - Cycles a window
     - Result
   * - 8 blocks
     - 64
     - 2,306
     - 648.7
     - fails
   * - 16 blocks
     - 128
     - 3,945
     - 565.0
     - fails
   * - 24 blocks
     - 192
     - 5,654
     - 544.9
     - passes

The interface note now requires runs of at least 24 blocks, and the bench
runs at that length. The sign-off bench run on commit 49b3849 gave
``bench_camera_cycles_per_window = 543.21`` and
``bench_lookahead_occupancy = 3``.

What was not tried
------------------

Reads of more than two tiles would fill the 32 tile slots and lift the rate
by about 16%, but they change the read format that the plan fixes, so they
were left for a reviewed change of the architecture.
