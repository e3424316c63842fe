Function fixes after release 1.3
================================

Four faults of release 1.3's function were seen at the ports of
``swf_metal`` and traced to the base RTL. We mended each in ``rtl/``, so that
all three levels carry the mend, and laid the three levels out again from the
mended RTL with the flow of release 1.3: a new base layout, the late change's
stage on its final database and the metal-only stage on the change's. No
script of the change or of the revision became unneeded, and every one of
them ran in the build.

Faults, causes and fixes
------------------------

Victim choice
    A miss took the first unpinned way after one 3-bit round-robin pointer
    shared by all 64 sets, and every scrubber clear rewrote the line's
    sequence number with the current window's. The choice therefore knew
    nothing of age, and lines that the next windows of a run still needed were
    evicted and read again. Runs of 24 blocks inside the picture, both
    references of a block with one motion and windows off the tile grid
    (17 x 11 tiles), gave 565.6 to 576.9 cycles a window against 561, with
    about 11% of the tiles read twice. The scrubber now writes a 3-bit victim
    hint for each set it visits: the unpinned way whose last window retired
    first (specification, Victim choice). A miss takes the lowest invalid way,
    else the hinted way, else the next unpinned way after it. The compare tree
    is registered and the hint written a cycle after the visit.

``COMMIT`` in core reset
    The seen copy of the commit toggles followed them also in the core reset,
    while the committed flags were held clear, so a commit written then was
    consumed and lost, and the next frame start read a size-0 window from
    address 0. Changes seen while the core alone is in reset are now held and
    applied at the first edge after it ends. A first form that held the seen
    copy instead lost two commits of one slot, whose toggles cancel (DR-37).

Ports in reset
    Each ready and valid register was cleared by its domain's synchronized
    reset, so it fell one edge after the reset took effect, and a request
    presented in that cycle was taken and gave no window. Each output is now
    its register ANDed with that reset.

Stray beat at its handshake
    A beat transferred at the same edge as its ID's address handshake was
    checked a cycle later against the busy flag that the handshake had already
    set, and was taken as beat 0 of the new read. The beat's edge now also
    registers that edge's address handshake and its ID, and a beat on that ID
    is dropped and counted as a stray. A first form read the busy flags through
    ``m_axi_rid`` ahead of a register, which put logic on a port (DR-39).

Area
----

The hint costs 192 flops, 64 clock gates and the compare tree. Synthesis
gives 45,094 instances for the base against 44,104, and the starting
utilization in the fixed outline is 56.45% against 56.0%, inside the
floorplan check's half point (``make check-floorplan``). A per-line age read
through a 64-to-1 multiplexer of 48 bits in P1, tried first in synthesis,
gave 56.88% and was not used.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Result
   * - Layout 7
     - first form of the fixes
     - every layout check of sign-off passed except slew: 37 scan enable pins
       of the register block's clock gates at 333 ps against 320
   * - Layout 8
     - first form
     - the route stage repairs the scan enable tree again on global routes;
       slew and slack passed. Change run 9 and metal run 3 were built on it;
       metal run 3 first stopped on the edit list's quoting of a name with
       ``$``, mended in ``flow/metal_patch.py``
   * - Layout 9
     - the fixes as committed (commit 07828d2)
     - ``make checks`` passed (shift through 16 chains, four-state, targets: SLVT 5.3%); ``make check-floorplan`` 56.45%; full sign-off ``SIGNOFF PASS`` (setup +36.7 ps SS, hold +4.1 ps FF, IR 1.64%)
   * - Change run 10 (on layout 9)
     - patched
     - 2,263 cells added, 10 moved, 4,969 nets rerouted; ``make eco-checks`` passed; full sign-off failed its fault check only, then ``SIGNOFF PASS`` (setup +36.4 ps SS, hold +4.1 ps FF, IR 1.64%)
   * - Metal run 4 (on change run 10)
     - patched twice
     - 9 spares, 29 nets rerouted; ``make metal-checks`` passed; full sign-off ``SIGNOFF PASS`` (setup +36.4 ps SS, hold +4.1 ps FF); views rebuilt, their checks passed

Four-camera figure
------------------

Cycles a window from the bench's ``cameras`` run at 909 ps, runs of 24
blocks, on release 1.3's RTL and on the mended RTL:

.. list-table::
   :header-rows: 1

   * - Level
     - Own runs
     - Equal motion
     - Gyro motion
     - Figure
   * - ``swf`` before
     - 543.21
     - 567.38
     - 559.18
     - 567.38, fails
   * - ``swf`` after
     - 498.93
     - 512.81
     - 506.97
     - 512.81
   * - ``swf_eco``, ``swf_metal`` before
     - 453.23 (edge runs)
     - 569.45
     - 559.02
     - 569.45, fails
   * - ``swf_eco``, ``swf_metal`` after
     - 433.90
     - 512.87
     - 505.62
     - 512.87

Sign-off's bench check (``--only lock,design,bench``) passed on ``swf``
(512.81), ``swf_eco`` (512.87) and ``swf_metal``. With four runs a kind, gyro
motion stays under 561 on release 1.3's RTL (559.18 and 559.02), so only the
equal-motion kind fails there.

Sign-off
--------

The three levels then went through full sign-off runs, two at a time and
with ``--record``, on the layouts above. ``runs/fixes_excerpts.txt`` holds
their verdict lines and selected items.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - Verdict
     - Setup SS, ps
     - Hold FF, ps
     - IR VDD
     - Mutants
   * - ``swf``
     - e456d11
     - ``SIGNOFF PASS``, 29 checks
     - +36.7
     - +4.1
     - 1.64%
     - 29 of 30, 20 of 20
   * - ``swf_eco``, first run
     - e456d11
     - ``SIGNOFF FAIL`` on ``faults`` (2 of 3)
     - +36.4
     - +4.1
     - 1.64%
     - 29 of 30, 20 of 20
   * - ``swf_eco``
     - ea95c0b
     - ``SIGNOFF PASS``, 31 checks
     - +36.4
     - +4.1
     - 1.64%
     - 29 of 30, 20 of 20
   * - ``swf_metal``
     - ea95c0b
     - ``SIGNOFF PASS``, 31 checks
     - +36.4
     - +4.1
     - 1.64%
     - 29 of 30, 20 of 20

The first run of ``swf_eco`` failed one fault::

    FAIL  faults       2 of 3 items passed, 121 s
            fail write_response_without_reset: the command exited with 0 and did not print 's_axil_bvalid unknown'

The fault edits the change's patched ``swf_regs.v`` in a copy of the
project and runs the four-state check. In the copy, ``find`` listed ``rtl/``
and ``tb/`` in another order, so the stamp of the change's inputs differed,
the sources were patched again and the edit was lost. The check then passed
on the unfaulted RTL. The stamp's inputs are now sorted, and the stamp of the
patched files is written at every patch, so that it stays newer than the
inputs' stamp (commit ea95c0b). Sign-off's fault check then passed 3 of 3 on
``swf_eco`` and 4 of 4 on ``swf_metal``, and both full runs passed.

In every level's mutant check one mutant survived, the same one::

    22,all,survived,,"rtl/swf_pred.v:68: 'first[10] & (~second[10] | (first[9:3] <= second[9:3]))' stuck at 0, in the logic of u_pred.quad1"

It makes the hint's compare of ways 4 and 5 against ways 6 and 7 always take
ways 6 and 7. The four-camera run does not see it, as it did not see the
variant of DR-41.

Victim run
----------

The bench gained the run ``victim``, chained after ``capacity`` in the
twelfth run (commit 63fe888, ``tb/README.rst``, Victim choice). It walks the
capacity group behind a low ``win_ready``, retires two of its windows one at
a time, so that their clears write newer numbers than their pins, and then
sends a window whose misses meet those lines and the lines that the scrubber
is just clearing. It counts every read of 128 named tiles. We ran its case
alone on copies of the base RTL with one change each in ``swf_pred.v``:

.. list-table::
   :header-rows: 1

   * - RTL
     - Tiles read a wrong number of times
     - First message
   * - as committed
     - 0, ``BENCH PASS``
     -
   * - hint held at way 0
     - 48
     - ``victim: tile (160, 44) of slot 0 read 2 times, expected 1``
   * - order reversed
     - 48
     - ``victim: tile (160, 44) of slot 0 read 2 times, expected 1``
   * - earlier and latest clears on one scale (DR-41)
     - 4
     - ``victim: tile (168, 43) of slot 0 read 2 times, expected 1``
   * - the surviving mutant
     - 28
     - ``victim: tile (160, 51) of slot 0 read 2 times, expected 1``
   * - release 1.3's round-robin choice
     - 44
     - ``victim: tile (160, 44) of slot 0 read 2 times, expected 1``

Sign-off's function checks (lock, design, bench, gate-level simulation,
coverage and mutants, with ``--record``) then ran on all three levels at
commit 63fe888, on the layouts of the full runs. All passed, and the recorded
figures did not change.

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Gate-level
     - Lines
     - Branches
     - Mutants
   * - ``swf``
     - 16 of 16
     - 24 of 24
     - 100%
     - 98.4%
     - 30 of 30, 20 of 20
   * - ``swf_eco``
     - 16 of 16
     - 24 of 24
     - 100%
     - 99.8%
     - 30 of 30, 20 of 20
   * - ``swf_metal``
     - 16 of 16
     - 24 of 24
     - 100%
     - 100%
     - 30 of 30, 20 of 20

The mutant that survived the full runs is now caught at every level by the
run ``test=capacity,victim,seed=12,14``. The twelve runs took 67 s (``swf``),
61 s (``swf_eco``) and 70 s (``swf_metal``) in all.

What was not run or not checked
-------------------------------

- The full sign-off runs ran before the victim run was added. At commit
  63fe888 only sign-off's function checks ran again. The layouts, and every
  other input of the layout checks, are those of the full runs.
- The variants of the victim run ran on the base RTL only.
- ``make bench-times`` and the speed grade study were not repeated.
- The second commit case of ``core_reset`` places its B response at the
  first edge after ``rst_n`` rises, not at the second, where the core is
  still held.
