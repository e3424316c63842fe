Bench at two periods
====================

The faster speed grade runs ``clk`` at 833 ps, and its work starts from a
bench that is locked. Until this record the four-camera run had its DRAM
round trip (275 cycles) and its budget (561 cycles) written in cycles of
909 ps, and every run shared one cycle limit of 400,000 cycles, about 40 to
50 s, beyond the processor limit that sign-off's mutant check gives a run
(DR-33). A limit chosen at one period could end a correct run at the other,
or let a run that never finishes be ended by sign-off rather than by the
bench.

Fix
---

- The round trip and the budget are times in the bench, by the rules of the
  specification (Refill reads; Sizes and margins): 250 ns to the nearest
  cycle and 510.6 ns a window in whole cycles rounded down, 275 and 561
  cycles at 909 ps, 300 and 612 at 833 ps. The ``cameras`` run prints
  ``FIGURE camera_round_trip_cycles``.
- Each run has its own cycle limit, 1.5 times the longest passing run of its
  name over the three levels' benches at 909 ps and the revision's bench at
  833 ps, with and without ``+long``, rounded up to a thousand cycles
  (``tb/README.rst``, Run lengths).

At the default period every recorded figure stays: hits 320 cycles a window
on every level, four cameras 543.21 (``swf``), 453.23 (``swf_eco``) and
453.23 (``swf_metal``), in the function checks named below.

Function checks
---------------

``make function-checks`` ran sign-off's lock, design, bench, gate-level,
coverage and mutant checks of each level, with the bench of commit 59bbb3f
and the layouts of release 1.3, on five threads and with ``--record``,
which added ``bench_camera_round_trip_cycles`` (275) to ``runs/signoff.csv``
for each level. Every check passed.

.. list-table::
   :header-rows: 1

   * - Level
     - Hits, four cameras, round trip, lookahead
     - Lines, branches
     - Mutants, all and control
   * - ``swf``
     - 320, 543.21, 275, 3
     - 100%, 98.365%
     - 30 of 30, 20 of 20
   * - ``swf_eco``
     - 320, 453.23, 275, 6
     - 100%, 99.751%
     - 30 of 30, 20 of 20
   * - ``swf_metal``
     - 320, 453.23, 275, 6
     - 100%, 100%
     - 30 of 30, 20 of 20

Release 1.2 recorded four mutant catches as hangs (mutant 6 of ``swf`` in
``workload`` and mutants 16, 21 and 93 of ``swf_eco`` in ``dram``). With the
new limits no catch on any level is a hang of sign-off's. Mutants 6 and 21 of
``swf`` and mutant 21 of ``swf_eco`` (``u_refill.queue_count`` and
``u_banks.access_valid``) now keep reading in ``workload`` until its limit::

   BENCH ERROR at cycle 21001: time out after 21001 cycles

Mutants 16 and 93 fail ``workload`` first, on ``LOOK_PEAK``.

Times
-----

``make bench-times`` ran the stand-in configuration's bench check three times
and its gate-level check once, and the revision's bench check twice more
beside the function checks above, each on five threads with other checks
beside it. ``make bench-times-table`` then ran every bench's runs again with
``+long`` and wrote this table (``build/bench_times/table.txt``). The RTL
seconds are processor times, median (lowest to highest) over three passes,
and the netlist seconds over the four starts of the gate-level check on the
final netlist. The cycles are the same in every pass and on the netlist. The
limit is 1.5 times the longest passing run of the name, also with ``+long``
at both periods and on the benches of ``swf`` and ``swf_eco``, and the table
fails unless every limit in the revision's bench equals it. "s at limit" is
the slowest processor time a cycle of the run times its limit, and the
mutant limit is the processor limit that sign-off's mutant check set for the
run in the revision's function checks.

.. code-block:: text

   run                     cycles  RTL s             netlist s               cycles  RTL s             netlist s               +long    limit    s at   mutant
                           909 ps  909 ps            909 ps                  833 ps  833 ps            833 ps                  longest           limit  limit s
   cameras                 90,342  7.2 (6.8 to 8.7)  129.8 (126.3 to 132.5)  97,974  9.1 (7.3 to 9.1)  140.3 (139.7 to 140.8)  97,974   162,000  15.6   50
   capacity                35,078  3.7 (2.9 to 3.8)  51.8 (51.1 to 53.0)     35,078  3.0 (2.8 to 3.3)  50.9 (50.5 to 51.3)     35,078   53,000   5.8    24
   core_reset              24,674  2.2 (2.1 to 2.6)  33.8 (32.7 to 36.8)     24,674  2.2 (2.0 to 3.4)  36.4 (35.5 to 38.2)     37,394   57,000   7.8    20
   dram                    11,718  1.0 (0.9 to 1.2)  16.8 (16.2 to 17.4)     11,718  1.3 (1.2 to 1.4)  16.9 (16.8 to 17.4)     18,556   28,000   3.3    15
   edges                   24,906  2.1 (2.1 to 2.4)  36.4 (36.2 to 36.7)     24,906  2.7 (1.9 to 2.7)  35.2 (34.1 to 36.4)     24,906   38,000   4.2    28
   lite_reset,unset_slots  28,548  2.4 (2.3 to 3.7)  40.8 (40.6 to 41.7)     28,548  2.4 (2.2 to 3.2)  42.6 (41.3 to 44.9)     28,548   43,000   5.5    25
   protocol                42,994  3.5 (3.3 to 4.9)  62.7 (61.5 to 63.8)     42,994  4.5 (3.4 to 5.0)  60.1 (59.8 to 61.6)     61,910   93,000   10.9   27
   random                  18,142  2.0 (1.8 to 2.6)  26.6 (25.3 to 27.0)     18,142  1.7 (1.6 to 1.8)  26.3 (25.6 to 27.3)     18,142   28,000   4.0    18
   registers               17,478  2.0 (1.5 to 2.0)  24.1 (23.3 to 24.9)     17,478  1.9 (1.6 to 2.0)  25.7 (25.2 to 26.5)     21,394   34,000   3.9    18
   stalls                  14,132  1.2 (1.1 to 1.5)  20.5 (18.8 to 22.0)     14,132  1.2 (1.2 to 1.3)  20.0 (19.2 to 20.4)     14,132   23,000   2.4    19
   swaps                   25,026  2.3 (1.9 to 3.2)  34.5 (33.7 to 35.1)     25,026  2.8 (2.3 to 2.9)  35.9 (34.7 to 36.3)     26,690   41,000   5.2    20
   workload                12,676  1.3 (1.1 to 1.5)  17.9 (17.5 to 18.5)     12,976  1.3 (1.1 to 1.4)  18.7 (17.9 to 20.0)     12,976   21,000   2.5    17

At 833 ps only ``cameras`` (7,632 cycles more, for its 300-cycle round trip)
and ``workload`` (300 more, in its first pass) change, and the ``+long``
lengths of ``dram``, ``core_reset`` and ``protocol``, which return to the full
round trip. Every run at either period ends well inside its limit, and a run
at its limit takes 2.4 to 15.6 s, under half of the mutant check's limit
for it. The twelve runs took 29.0 s of processor time together in the
revision's bench check at 909 ps. On the final netlist they take 496 s at
909 ps and 509 s at 833 ps, by the medians; the gate-level check has no limit
of its own for a run.

The four-camera figures of the two periods (``FIGURE`` lines of ``cameras``):

.. code-block:: text

   909 ps: camera_cycles_per_window 453.23, camera_round_trip_cycles 275, lookahead_occupancy 6
   833 ps: camera_cycles_per_window 492.28, camera_round_trip_cycles 300, lookahead_occupancy 6

Cycle limit seen to act
-----------------------

A copy of the revision's bench with the ``workload`` limit set to 5,000
cycles, run by a scratch sign-off bench check, failed that run with the
bench's own message and passed the other eleven::

   FAIL  bench        15 of 16 items passed, 509 s
           fail run/test=workload,seed=1: BENCH FAIL 1 errors in workload,
           after: BENCH ERROR at cycle 5001: time out after 5001 cycles

The table's comparison failed, as it should, on a copy of the revision's
bench whose ``dram`` limit was 27,000::

   test=dram,seed=3: the bench's limit is 27000, the runs give 28000

Size-0 cases
------------

The revision's ``unset_slots`` run now takes 23 windows and 12,758 cycles
(15 and 8,556 before). It adds three windows of a slot committed with a
homography and size 0, at ``py`` 0, 29 and 48, and a swap of slot 4 whose
``COMMIT`` and ``STATUS`` read back at beat 113 of 320 of its streaming size-0
window. It passes on ``swf_metal``. The same bench on the RTL of ``swf_eco``
failed in scratch sign-off bench checks, four runs on ``ID`` and the chained
run at its first size-0 window (``af`` in every byte against ``a5``). In a
scratch copy with the twenty-error stop lifted, every one of the 14 size-0
windows failed in all 320 beats, the new rows and the window under the swap
included, and both windows of slot 4 behind the swap passed.

Not checked
-----------

- Only the three mutants above and the short-limit copy reached a limit. The
  time at the limit of the other runs is estimated from each run's own
  processor time per cycle.
- The limits of ``lite_reset`` and ``unset_slots`` alone (24,000 and 20,000)
  come from the runs in ``tb/README.rst`` and are not compared by the table,
  which holds the chained run.
- The mutant check's processor limit at 833 ps was not seen, because the
  stand-in configuration runs only the bench and gate-level checks. At
  909 ps it is read from the revision's function checks.
- The benches of ``swf`` and ``swf_eco`` were not run at 833 ps. Their
  levels are signed off at 909 ps only.
