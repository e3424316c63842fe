Runs
====

Each row is one layout run from the netlist with ``LOOKAHEAD`` = 8. Slacks
are the worst over modes and corners, from the sign-off timing on extracted
parasitics unless the stage column says otherwise. The record of each run that
decided something is named in the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS, ps
     - TNS, ps
     - Hold, ps
     - Overflow
     - Router DRC
     - Cell area, um2
     - Record
   * - Layout 1
     - routed, 13 slew misses on the ``scan_en`` tree
     - +44 (sign-off timing subset)
     - 0
     - +6
     - 0
     - 0
     - 11,380
     - First pass
   * - Layout 2
     - GDS, full sign-off
     - +44.8
     - 0
     - +5.9
     - 0
     - 0
     - 11,377
     - First pass
   * - Layout 3
     - GDS; only placed timing judged
     - -64.3 (placement, ideal clocks)
     - -187
     - not timed
     - 0
     - 0
     - not recorded
     - Second pass
   * - Layout 4
     - GDS, sign-off without the bench checks
     - +64.7
     - 0
     - +3.3
     - 0
     - 0
     - 11,105
     - Second pass
   * - Layout 5
     - GDS, full sign-off
     - +54.8
     - 0
     - +2.4
     - 0
     - 0
     - 11,077
     - Second pass
   * - Layout 6
     - GDS, full sign-off, SIGNOFF PASS
     - +38.4
     - 0
     - +8.2
     - 0
     - 0
     - 11,346
     - Hold margin
   * - Change run 2 (on layout 6)
     - routed, 1,649 router violations left; sign-off timing subset
     - +26.6
     - 0
     - -16.2
     - 0
     - 1,649
     - not recorded
     - Late change
   * - Change run 3 (on layout 6)
     - GDS; sign-off stopped at the parasitics check
     - +25.7 (global routes)
     - 0
     - +1.8 (global routes)
     - 0
     - 0
     - not recorded
     - Late change
   * - Change run 4 (on layout 6)
     - GDS, full sign-off, SIGNOFF FAIL (clock slew, two goals)
     - +42.3
     - 0
     - +1.5
     - 0
     - 0
     - 11,743
     - Late change
   * - Change run 5 (on layout 6)
     - GDS; sign-off timing, clocks, frozen and goals; two goals missed
     - +41.8
     - 0
     - +1.3
     - 0
     - 0
     - not recorded
     - Late change
   * - Change run 6 (on layout 6)
     - GDS; sign-off frozen and goals only; two goals missed
     - +22.0 (global routes)
     - 0
     - +0.0 (global routes)
     - 0
     - 0
     - not recorded
     - Late change
   * - Change run 7 (on layout 6)
     - GDS, full sign-off; goals met, failed only on their stale pending rows
     - +34.0
     - 0
     - +1.3
     - 0
     - 0
     - 11,608
     - Late change
   * - Change run 8 (on layout 6)
     - GDS, full sign-off, SIGNOFF PASS
     - +34.4
     - 0
     - +7.9
     - 0
     - 0
     - 11,606
     - Late change
   * - Metal run 1 (on change run 8)
     - GDS, full sign-off; every layout check passed, a fault check failed on a bench edit made during the run
     - +34.4
     - 0
     - +7.9
     - 0
     - 0
     - 11,606
     - Metal-only revision
   * - Metal run 2 (on change run 8)
     - GDS, full sign-off in the release 1.3 build, SIGNOFF PASS
     - +34.4
     - 0
     - +7.9
     - 0
     - 0
     - 11,606
     - Metal-only revision
   * - Layout 7
     - GDS; sign-off without the function checks; slew failed on 37 scan enable pins
     - +37.4
     - 0
     - +7.0
     - 0
     - 0
     - 11,744
     - Function fixes
   * - Layout 8
     - GDS; sign-off slack and electrical only, both passed
     - +38.1
     - 0
     - +7.4
     - 0
     - 0
     - not recorded
     - Function fixes
   * - Layout 9
     - GDS, full sign-off, SIGNOFF PASS
     - +36.7
     - 0
     - +4.1
     - 0
     - 0
     - 11,425
     - Function fixes
   * - Change run 10 (on layout 9)
     - GDS, full sign-off; failed only its fault check on a stale source stamp, then SIGNOFF PASS after the flow fix
     - +36.4
     - 0
     - +4.1
     - 0
     - 0
     - 11,682
     - Function fixes
   * - Metal run 4 (on change run 10)
     - GDS, full sign-off, SIGNOFF PASS
     - +36.4
     - 0
     - +4.1
     - 0
     - 0
     - 11,682
     - Function fixes

Layouts 1 and 2 were built from the RTL of commit 49b3849, layout 3 from that
of commit 78b6135 and layouts 4 to 6 from that of commit 79f0383. Layout 5's
grid is that of commit b960946. Layout 6 is the base's fixed outline with the
hold margins of commit 64ecfd9. The change runs start from layout 6's final
database, and metal runs 1 and 2 from change run 8's. Layouts 7 and 8 were
built from a first form of the function fixes, and layout 9 from the RTL of
commit 07828d2 with the flow of commit 94aa0fc; change run 10 and metal run 4
follow it. Change run 9 and metal run 3, on layout 8, were built but not
judged.

Records
-------

.. list-table::
   :header-rows: 1

   * - Record
     - What it decided
   * - ``four_camera_rate.rst``
     - the shortest run of one camera's blocks that the scheduler must send
   * - ``lookahead.rst``
     - ``LOOKAHEAD`` = 8, with the cells at 8, 12, 16 and 24
   * - ``first_pass.rst``
     - the first layout through sign-off, and every class of failure
   * - ``second_pass.rst``
     - the divider split, the M7 straps and the wider mesh that cleared the
       DRC and drop failures
   * - ``hold_margin.rst``
     - the hold repair margins that took the worst FF hold from +2.4 to
       +8.2 ps before the change
   * - ``eco.rst``
     - the late change on the closed base: its function checks, the stage's
       runs, what failed on the way, and both levels before and after
   * - ``metal.rst``
     - the metal-only revision on the change's final database: the spares
       used and left, the changed endpoints and their slack, and the two runs
   * - ``release.rst``
     - releases 1.3, 1.2, 1.1 and 1.0: the clean-checkout builds of the
       levels, the release bars, and the shorter bench runs of 1.2
   * - ``bench_periods.rst``
     - the bench at 909 and 833 ps: the round trip and budget as times, the
       runs timed on the RTL and the final netlist, and their cycle limits
   * - ``speed_study.rst``
     - what the 1.2 GHz speed grade must fix: timing of the revision's layout
       at 833 ps, its synthesis and outline at 833 ps, and its four-camera run
   * - ``fixes.rst``
     - the four function fixes after release 1.3: faults, causes, the victim
       hint's cost, layouts 7 to 9 with change run 10 and metal run 4, their
       sign-off, and the bench's victim run; ``fixes_excerpts.txt`` holds the
       report lines
   * - ``signoff.csv``
     - the figures of the last full sign-off run, written by ``signoff run
       --record``

Continuous integration
----------------------

CI runs ``make ci`` on every landing and aims at 20 minutes. The CI run on
the landing of commit 35e7160 passed in 875 s (14 min 35 s). The next one,
on the landing of commit 86d47a4, added the change's function checks beside
the base's and its early sign-off run, and passed in 1,075 s (17 min 55 s).
A run of ``.ci/run`` with an empty ``HOME`` in a clean clone of commit
ae09f5e, on this machine, passed in 588 s (9 min 48 s); the CI service's own
time for that landing is not recorded here.

Since the revision, ``make ci`` runs the function checks of all three levels
side by side. A run of ``.ci/run`` with an empty ``HOME`` in a clean clone of
commit 1683f0c passed in 1,398 s (23 min 18 s), about 17 min of them in the
three levels' function checks, whose bench check took longest on
``swf_metal`` (862 s). A release run of ``swf_metal`` on seven threads went
on beside it on this machine, so the figure is high by an amount that we did
not measure, and it lies above the aim of 20 minutes.

The CI run on the landing of commit 0bd9f06, which holds release 1.3's
records, passed in 1,281 s (21 min 21 s), also above the aim.
A run of ``.ci/run`` with an empty ``HOME`` in a clean clone of commit
99ec820, alone on this machine, passed in 1,206 s (20 min 6 s).

The CI run on the landing of commit e456d11, the first with the function
fixes, passed in 2,394 s (39 min 54 s), about twice the aim. Its ``cameras``
run carries three kinds of traffic where it had one, and the mutant and
coverage checks run it again.
