Choice of LOOKAHEAD
===================

``LOOKAHEAD`` sets how many window records the lookahead queue holds between
the predictor and the sequencer. The plan accepts 8 to 24, and sets it to come
nearest the estimate of 48,000 cells, but never above the number of records
that the four-camera traffic fills, since an empty record would be logic added
to reach a size.

Cells by LOOKAHEAD
------------------

We synthesized the RTL of commit 79f0383 at four values with the project's
synthesis script (``LOOKAHEAD`` set in the environment, output in
``build/lookahead/N``). Only the lookahead queue and, slightly, the logic
around it change.

.. list-table::
   :header-rows: 1

   * - ``LOOKAHEAD``
     - Cells
     - Registers
     - Clock gates
     - ``u_look`` cells
   * - 8
     - 44,104
     - 19,249
     - 1,117
     - 7,467
   * - 12
     - 47,643
     - 21,616
     - 1,169
     - 10,910
   * - 16
     - 52,906
     - 23,980
     - 1,221
     - 15,894
   * - 24
     - 58,736
     - 28,711
     - 1,325
     - 21,496

The first synthesis, at the planned value of 16, gave the cells by unit below.
The plan's estimate for each unit is beside it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan, cells
     - Synthesis, cells
     - Registers
   * - ``swf_regs``
     - 5,500
     - 5,237
     - 2,705
   * - ``swf_hset``
     - 5,000
     - 4,338
     - 2,939
   * - ``swf_xform``
     - 4,500
     - 2,319
     - 428
   * - ``swf_pred``
     - 6,500
     - 9,714
     - 4,034
   * - ``swf_look``
     - 16,000
     - 15,894
     - 9,585
   * - ``swf_refill``
     - 3,500
     - 3,667
     - 1,089
   * - ``swf_seq`` and ``swf_banks``
     - 3,500
     - 2,850
     - 1,030
   * - ``swf_align``
     - 4,500
     - 5,545
     - 2,166
   * - top level and reset synchronizers
     - 
     - 3,342
     - 4
   * - Total
     - about 49,000
     - 52,906
     - 23,980

The top level holds the port buffers and the registers' fan-out buffers that
synthesis places outside the units.

Occupancy
---------

The ``cameras`` bench run measures how many records the four-camera traffic
fills at the assumed 250 ns round trip. It reads 3 (``runs/four_camera_rate.rst``
gives the run): the walker waits on the sixteen read IDs long before the queue
fills, so records beyond the third stay empty.

Choice
------

The nearest value to 48,000 cells would be 12 (47,643). The occupancy of 3 is
below the whole accepted range, so the rule that the occupancy wins gives the
lowest accepted value, 8, and the block has 44,104 cells. The specification's
size is corrected to that figure, and ``signoff/pending`` keeps the
disagreement between the two rules as ``lookahead_occupancy``: 5 records of 8
stay empty under the four-camera traffic, and the range does not allow fewer.
