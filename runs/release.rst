Releases
========

The level handed off is ``swf_metal`` from release 1.3 on, and was
``swf_eco`` before. The base level ``swf`` and the late change ``swf_eco`` are
released beside it as the databases that each later level starts from.

Release 1.3
-----------

Release 1.3 is commit 1683f0c. It adds the metal-only revision ``swf_metal``
(``runs/metal.rst``) and the bench changes of commit 059f3c2: the watchdog
counts only reads taken or finished as progress and ends a hold of
``win_ready`` after 20,000 cycles, ``core_reset`` resets at 16 reads
outstanding, and the ``swaps`` summary names both round trips. The RTL of
``swf`` and ``swf_eco``, their patches, layouts and views are those of
release 1.2.

Clean-checkout builds, 1.3
^^^^^^^^^^^^^^^^^^^^^^^^^^

The first build, of commit 1141346, gave ``SIGNOFF PASS`` on ``swf`` (30
checks) and ``swf_eco`` (32 checks) in 64 min 15 s, and failed one item of
``swf_metal``:

.. code-block:: text

   ERROR faults       3 of 4 items passed, 72 s
         error filler_moved_by_the_stage: the command fails without the fault: make[1]: Leaving directory '/var/tmp/signoff-3npyqmmh/release13'
   SIGNOFF FAIL swf_metal (not signed off): 31 passed; failed: faults; not applicable: antenna, levels

The fault check of the stage's base-layer guard ran ``make metal-route`` in
sign-off's copy of the project, whose prerequisites reached the base's final
database, which the copy does not hold (``No rule to make target
'build/swf/final/swf_top.odb'``). Commit 1683f0c runs the stage alone
(``make metal-route-only``) and lists the change's final database as needed.
Nothing that the build makes changed.

The second build, of commit 1683f0c in a clean clone with an empty build
folder, ran ``make -j2 signoff`` in 62 min 50 s and exited 0:

.. code-block:: text

   SIGNOFF PASS swf: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS swf_eco: 32 passed; not applicable: antenna, levels
   PASS  frozen       4 of 4 items passed
   PASS  faults       4 of 4 items passed, 91 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS swf_metal: 32 passed; not applicable: antenna, levels

- The project's own checks passed on all three levels, among them scan shift
  through all 16 chains of ``swf_metal``.
- The DEFs of ``swf`` and ``swf_eco`` have SHA-256 ``108e7fdbe1b2...`` and
  ``f92e287d26d6...``, those of release 1.2's rebuild, and ``swf_metal``'s
  has ``f7d7a81d9f0b...``, that of metal run 2 in ``runs/metal.rst``. The
  built views equal the committed ones in ``views/`` and ``views/metal/``,
  and the working tree stayed clean.
- Peak memory was 46,271 MB, against 41,769 MB for release 1.2: the third
  level's layout and checks ran beside the other two levels' sign-off runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``swf``
     - ``swf_eco``
     - ``swf_metal``
   * - Coverage, lines / branches
     - 100% / 98.365%
     - 100% / 99.751%
     - 100% / 100%
   * - Mutants
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - ``rtl_simulation_s``
     - 35.0
     - 28.3
     - 26.8
   * - Bench check, s
     - 265
     - 657
     - 1,075
   * - Mutant check, s
     - 1,574
     - 1,672
     - 1,290

The check times overlap other runs, so they compare only roughly with 1.2's.
In this build sign-off's mutant items name no catch by hang on any level,
where release 1.2's named four.

The machine was shut down while the release runs of that checkout went on, and
its build folder was lost with it. The commit was cloned and built once more
in the same way, and the release runs below went in that third checkout. Its
``make -j2 signoff`` exited 0 in 72 min 25 s, with a peak of 44,785 MB in use
and a largest process of 12.7 GB, and gave the same verdicts, the same three
DEFs and views equal to the committed ones. Coverage and mutants came out as
in the table above, again with no catch by hang.

Release bars, 1.3
^^^^^^^^^^^^^^^^^

In that checkout, after the build, the release runs of ``swf`` and
``swf_eco`` went side by side with seven threads each, and then the release
run of ``swf_metal`` with seven threads, beside a run of ``.ci/run`` in
another clone (``runs/README.rst``, Continuous integration):

.. code-block:: text

   signoff run signoff/swf.toml --release -j 7 --out build/signoff/release_swf
   signoff run signoff/swf_eco.toml --release -j 7 --out build/signoff/release_swf_eco
   signoff run signoff/swf_metal.toml --release -j 7 --out build/signoff/release_swf_metal

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Wall time
   * - ``swf``
     - ``SIGNOFF PASS``, 30 checks passed; not applicable: frozen, antenna,
       rebuilt, levels
     - 2,505 s
   * - ``swf_eco``
     - ``SIGNOFF PASS``, 32 checks passed; not applicable: antenna, levels
     - 2,626 s
   * - ``swf_metal``
     - ``SIGNOFF PASS``, 32 checks passed; not applicable: antenna, levels
     - 3,271 s

The peak memory in use was 39,645 MB for the first two runs and 40,103 MB
while the third ran beside the CI run; the largest process was 10.8 GB. At a
release only the design's own bench counts: 30 of 30 and 20 of 20 mutants on
every level, and 100% / 98.365% (``swf``), 100% / 99.751% (``swf_eco``) and
100% / 100% (``swf_metal``) of lines and branches. The first two runs took
about 20% longer than 1.2's (2,053 and 2,144 s) in the same arrangement, and
we did not find out why. The third ran beside the CI run.
``frozen`` of ``swf_metal`` found 0 changes of base layers,
pins, pin order and outline, and its four faults were each caught. The last
lines of the revision's release run:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2649 s
   PASS  gatesim      24 of 24 items passed, 2800 s
   PASS  drc          3 of 3 items passed, 2948 s
   PASS  mutants      2 of 2 items passed, 3151 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       4 of 4 items passed, 106 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS swf_metal: 32 passed; not applicable: antenna, levels

Release 1.2
-----------

Release 1.2 is commit bef2aac. Since 1.1 only the bench has changed: the runs
that sign-off's checks repeat are shorter, with every case kept, and
``make sim`` runs the old lengths with ``+long`` (``tb/README.rst``, Round
trips and Run lengths). The RTL, both layouts and the recorded bench figures
are unchanged.

Bench length, 1.2
^^^^^^^^^^^^^^^^^

We cut the cycles where a case did not depend on them. ``dram``,
``core_reset`` and ``protocol`` moved from the 275-cycle round trip to 48
cycles, ``swaps`` runs at 48 cycles until its frame starts behind a
last-lookup miss, which keep 128, and the value sweeps of ``registers`` write
without handshake stalls. At 48 cycles a fill is bound by the read data beats,
so the design still keeps 16 reads in flight; the runs whose cases rely on
many reads in flight now fail when they do not see them. ``workload`` and
``cameras`` give the recorded figures and the power activity, and stay as
they were.

The cycles are those of the twelve sign-off runs. The seconds come from the
clean-checkout runs of ``make -j2 signoff`` for 1.1 and for 1.2, on the same
idle machine. ``rtl_simulation_s`` is sign-off's sum of the runs' processor
times, and the other rows are the checks' own times, which overlap.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``swf`` 1.1
     - ``swf`` 1.2
     - ``swf_eco`` 1.1
     - ``swf_eco`` 1.2
   * - Bench cycles
     - 382,754
     - 344,588
     - 371,640
     - 333,168
   * - ``rtl_simulation_s``
     - 39.3
     - 30.0
     - 40.5
     - 30.8
   * - Bench check, s
     - 209
     - 168
     - 550
     - 387
   * - Coverage check, s
     - 222
     - 186
     - 709
     - 441
   * - Mutant check, s
     - 1,867
     - 1,402
     - 1,978
     - 1,485
   * - Gate-level check, s
     - 1,810
     - 1,297
     - 1,887
     - 1,415

The change's bench check in 1.1 noted that the runs took 40 s in all, above
the 40 s at which gate-level simulation and the mutant check slow down. In 1.2
neither level has the note. Coverage stays at 100% / 98.4% (``swf``) and
100% / 99.75% (``swf_eco``), and the mutant check catches 30 of 30 and 20 of
20 on both levels.

In this run the mutant check recorded four catches as hangs, where in 1.1 a
run failed on them first: mutant 6 of ``swf`` in ``workload``, and mutants 16,
21 and 93 of ``swf_eco`` in ``dram``. Sign-off counts a hang as caught. We did
not find out whether the bench's watchdog or sign-off's own time limit ended
those runs.

The runs are only about 10% shorter. ``cameras`` (107,530 and 90,342 cycles)
and ``workload`` stay as they are, the pin-number wrap of ``protocol`` needs
66 hit windows of 320 cycles, and the other runs are bound by the windows of
their cases.

Clean-checkout build, 1.2
^^^^^^^^^^^^^^^^^^^^^^^^^

The commit was cloned into an empty folder, with ``build/`` a link to an empty
folder, and ``make -j2 signoff`` was run there.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Wall time
     - 38 min 23 s (exit 0), against 43 min 50 s for 1.1
   * - Memory in use, peak
     - 41,769 MB, sampled every 20 s (687 MB before the run); the largest
       process 12.7 GB
   * - ``swf``
     - ``SIGNOFF PASS``, 30 checks passed; not applicable: frozen, antenna,
       rebuilt, levels
   * - ``swf_eco``
     - ``SIGNOFF PASS``, 32 checks passed, ``rebuilt`` among them; not
       applicable: antenna, levels
   * - Own checks
     - scan shift (16 chains on both levels), four-state reset, layout
       targets and, for the change, the sequencer bench passed
   * - Working tree after the build
     - unmodified; the built LEF and Liberty models are byte for byte the
       committed ones
   * - Layouts
     - the base's final DEF is byte for byte that of layout 6, and the
       change's that of change run 8

Release bars, 1.2
^^^^^^^^^^^^^^^^^

In the same checkout, after the build, the two release runs went side by
side with seven cores each, as for 1.1:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Wall time
   * - ``swf``
     - ``SIGNOFF PASS``, 30 checks passed; not applicable: frozen, antenna,
       rebuilt, levels
     - 2,053 s
   * - ``swf_eco``
     - ``SIGNOFF PASS``, 32 checks passed; not applicable: antenna, levels
     - 2,144 s

The peak memory in use was 43,441 MB, and the largest process 10.2 GB. At a
release only the design's own bench counts: 30 of 30 and 20 of 20 mutants on
both levels, and 100% / 98.4% (``swf``) and 100% / 99.75% (``swf_eco``) of
lines and branches. The release runs took as long as in 1.1 (2,045 and
2,127 s), because with both runs side by side their length is set by the
change's mutant check and the DRC decks, not by the bench. The last lines of
the change's release run:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1661 s
   PASS  drc          3 of 3 items passed, 1895 s
   PASS  mutants      2 of 2 items passed, 2050 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       3 of 3 items passed, 82 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS swf_eco: 32 passed; not applicable: antenna, levels

Every other figure equals that of 1.0 below.


Release 1.1
-----------

Release 1.1 is commit 91fec8a. Since 1.0 the change's bench has a port-level
case for a bank read outside the row read rule, which makes sign-off's mutant
check of ``swf_eco`` catch 30 of 30; the change stage's second round is
removed; the sequencer's comment on slots of size 0 is corrected in the
change's patch; and the specification and README are brought up to date
(``runs/eco.rst``, After release 1.0). Neither layout moved.

Clean-checkout build, 1.1
^^^^^^^^^^^^^^^^^^^^^^^^^

The commit was cloned into an empty folder, with ``build/`` a link to an empty
folder, and ``make -j2 signoff`` was run there.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Wall time
     - 43 min 50 s (exit 0)
   * - Memory in use, peak
     - 44,571 MB, sampled every 20 s (666 MB before the run); the largest
       process 12.7 GB
   * - ``swf``
     - ``SIGNOFF PASS``, 30 checks passed; not applicable: frozen, antenna,
       rebuilt, levels
   * - ``swf_eco``
     - ``SIGNOFF PASS``, 32 checks passed, ``rebuilt`` among them; not
       applicable: antenna, levels
   * - Mutants, coverage of ``swf_eco``
     - 30 of 30 and 20 of 20, the former survivor caught by
       ``test=edges,seed=9``; 100% of lines, 99.75% of branches
   * - Own checks
     - scan shift (16 chains on both levels), four-state reset, layout
       targets and, for the change, the sequencer bench passed
   * - Working tree after the build
     - unmodified; the built LEF and Liberty models are byte for byte the
       committed ones
   * - Layouts
     - the base's final DEF is byte for byte that of layout 6, and the
       change's that of change run 8

Release bars, 1.1
^^^^^^^^^^^^^^^^^

In the same checkout, after the build, the two release runs went side by
side with seven cores each, as for 1.0:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Wall time
   * - ``swf``
     - ``SIGNOFF PASS``, 30 checks passed; not applicable: frozen, antenna,
       rebuilt, levels
     - 2,045 s
   * - ``swf_eco``
     - ``SIGNOFF PASS``, 32 checks passed; not applicable: antenna, levels
     - 2,127 s

The peak memory in use was 41,946 MB, and the largest process 11.3 GB. At a
release only the design's own bench counts: 30 of 30 and 20 of 20 mutants on
both levels, and 100% / 98.4% (``swf``) and 100% / 99.75% (``swf_eco``) of
lines and branches. The last lines of the change's release run:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1855 s
   PASS  gatesim      24 of 24 items passed, 1858 s
   PASS  mutants      2 of 2 items passed, 2017 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       3 of 3 items passed, 97 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS swf_eco: 32 passed; not applicable: antenna, levels

Every other figure equals that of 1.0 below, since both layouts and the
recorded bench figures (320, 543.21 and 453.23 cycles a window) are unchanged.
The bench runs were not shortened (README, open items).

Release 1.0
-----------


Release 1.0 of Achernar-SWF is commit 40d783e. The level handed off is
``swf_eco``; the base level ``swf`` is released beside it as the database
that the change starts from.

Clean-checkout build, 1.0
^^^^^^^^^^^^^^^^^^^^^^^^^

The commit was cloned into an empty folder, with ``build/`` a link to an empty
folder, and ``make -j2 signoff`` was run there. It rebuilt the base from its
RTL, ran the base's own checks and its full sign-off run, and beside them made
the change on the base's final database, ran the change's own checks, built
the views and ran the change's full sign-off run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Wall time
     - 33 min 0 s (exit 0)
   * - Memory in use, peak
     - 45,022 MB of the machine's 48,330 MB, sampled every 20 s (779 MB
       before the run); the largest process 13.4 GB
   * - ``swf``
     - ``SIGNOFF PASS``, 30 checks passed; not applicable: frozen, antenna,
       rebuilt, levels
   * - ``swf_eco``
     - ``SIGNOFF PASS``, 32 checks passed, ``rebuilt`` among them; not
       applicable: antenna, levels
   * - Own checks, ``swf``
     - scan shift, four-state reset, layout targets and the floorplan check
       passed
   * - Own checks, ``swf_eco``
     - scan shift through all 16 chains, four-state reset, layout targets
       and the sequencer bench passed
   * - Working tree after the build
     - unmodified (``git status`` empty); the built LEF and Liberty models
       are byte for byte the committed ones
   * - Layouts
     - the base's final DEF is byte for byte that of layout 6, and the
       change's that of change run 8

Release bars, 1.0
^^^^^^^^^^^^^^^^^

In the same checkout, after the build, the two release runs went side by
side with seven cores each:

.. code-block:: text

   signoff run signoff/swf.toml --release -j 7 --out build/signoff/release_swf
   signoff run signoff/swf_eco.toml --release -j 7 --out build/signoff/release_eco

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Wall time
   * - ``swf``
     - ``SIGNOFF PASS``, 30 checks passed; not applicable: frozen, antenna,
       rebuilt, levels
     - 1,781 s
   * - ``swf_eco``
     - ``SIGNOFF PASS``, 32 checks passed; not applicable: antenna, levels
     - 1,847 s

The peak memory in use during the two runs was 38,138 MB, and the largest
process 11.5 GB. At a release only the design's own bench counts for coverage
and mutants: 100% of lines and 98.4% of branches, 30 of 30 and 20 of 20
mutants for ``swf``; 100% and 99.75%, 29 of 30 and 20 of 20 for ``swf_eco``,
whose survivor is ``column_lane == 3'd4`` stuck at 1 in
``u_seq.g_column[3]`` (``runs/eco.rst``, change run 8). The last lines of the
change's release run:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1601 s
   PASS  mutants      2 of 2 items passed, 1766 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       3 of 3 items passed, 72 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS swf_eco: 32 passed; not applicable: antenna, levels

Main figures of 1.0
^^^^^^^^^^^^^^^^^^^

Every figure of the clean build equals the README's table, which gives layout
6 for the base and change run 8 for the change: both layouts were rebuilt
byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``swf``
     - ``swf_eco``
   * - Setup, SS / TT / FF
     - +38.4 / +173.8 / +240.3 ps
     - +34.4 / +172.8 / +240.3 ps
   * - Hold, SS / TT / FF
     - +23.5 / +16.0 / +8.2 ps
     - +23.5 / +16.0 / +7.9 ps
   * - Clock skew, port skew, clock slew
     - 55.1, 26.9, 31.4 ps
     - 55.4, 26.3, 31.5 ps
   * - Cells after synthesis (sign-off count)
     - 44,084
     - 45,313
   * - Cell area, utilization after routing
     - 11,346 um2, 59.9%
     - 11,606 um2, 60.6%
   * - Wire length
     - 575,619 um
     - 595,450 um
   * - Router violations, DRC
     - 0, none
     - 0, none
   * - Power, VDD drop
     - 119.2 mW, 1.64%
     - 119.3 mW, 1.64%
   * - Hit rate, four cameras
     - 320, 543.2 cycles a window
     - 320, 453.2 cycles a window
   * - Coverage, mutants
     - 100% / 98.4%, 30 of 30 and 20 of 20
     - 100% / 99.75%, 29 of 30 and 20 of 20
   * - Cells added, moved, resized; nets rerouted
     - not applicable
     - 2,310, 10, 11; 4,882

Earlier clean-checkout builds
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Two clean-checkout builds came before this one, and each found a fault
(``runs/eco.rst``, change run 8):

- Commit 5d3bb77 gave ``SIGNOFF PASS`` on both levels in 1 h 20 min, but its
  change stage made a different edit list from run 7's, because the netlist
  comparison followed the string hash, and ``make views`` wrote the built
  models over the committed ones, so ``rebuilt`` compared each with itself.
  Its build folder was lost with the machine; the verdicts are those that the
  run printed. Its release bars were started and stopped by the end of the
  session before they finished.
- Commit 5d28bd4, with both faults fixed, gave ``SIGNOFF PASS`` on ``swf``
  and failed ``swf_eco`` on ``rebuilt`` (the clock tree path of the SS model,
  372.9 against 348.9 ps), which led to the clock gate sizing of change run 8.
