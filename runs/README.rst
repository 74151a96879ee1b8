Runs
====

Each row is one build of a level from the commit named, with the flow's own figures at each stage
(worst setup slack and total negative slack at the slow corner, worst hold slack, global-route
overflow in tracks, detailed-route violations) or the sign-off command's. Areas count standard
cells and macros. ``runs/signoff.csv`` holds the figures that the sign-off command wrote with
``--record``. The records below the table explain the runs that decided something.

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 12 9 9 9 9 16

   * - Run
     - Level
     - Stage reached
     - Commit
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow / DRC
     - Area
   * - trial-1
     - mud_part
     - GDS, flow
     - d35e14e
     - +0.52
     - 0
     - +0.14
     - not kept / 0
     - 1.10 mm2, 73%
   * - trial-1
     - reacher_mud
     - GDS, flow
     - d35e14e
     - +0.48
     - 0
     - +0.09
     - not kept / 0
     - 8.23 mm2
   * - layout-2
     - mud_part
     - GDS, flow
     - 574cce8
     - +0.56
     - 0
     -
     - 287 / 0
     - 1.10 mm2, 73%
   * - layout-2
     - reacher_mud
     - GDS, flow
     - 58667d4
     - +0.53
     - 0
     -
     - 10 / 0
     - 8.23 mm2
   * - part-1
     - mud_part
     - sign-off
     - 574cce8
     - +0.435
     - 0
     - +0.121
     - DRC 0
     - die 1.529 mm2
   * - top-1
     - reacher_mud
     - sign-off (stopped in DRC)
     - 58667d4
     - met
     - 0
     - met
     - not run
     - die 8.226 mm2
   * - place-3
     - mud_part
     - placement
     - 1b42358
     - +0.29
     - 0
     -
     -
     - 71.7% of rows
   * - place-3
     - reacher_mud
     - placement
     - 1b42358
     - -0.07
     - -0.42
     -
     -
     - 59.9% of rows
   * - layout-3
     - mud_part
     - GDS, flow
     - 1b42358
     - +0.54
     - 0
     - +0.15
     - 314 / 0
     - 1.10 mm2, 73%
   * - layout-3
     - reacher_mud
     - GDS, flow
     - 1b42358
     - +0.59
     - 0
     -
     - 1 / 0
     - 8.23 mm2
   * - part-2
     - mud_part
     - sign-off, SIGNOFF PASS
     - 1b42358
     - +0.370
     - 0
     - +0.131
     - DRC 0
     - die 1.529 mm2
   * - top-2
     - reacher_mud
     - sign-off, 29 of 30 checks
     - f46fe31
     - +0.372
     - 0
     - +0.075
     - DRC 9
     - die 8.226 mm2
   * - flat-3
     - both, flat
     - own flat timing
     - f46fe31
     - +0.260
     - 0
     - +0.028
     -
     -
   * - top-3
     - reacher_mud
     - sign-off, 28 of 30 checks
     - 33aa15a
     - -0.222
     - -0.230
     - +0.079
     - DRC 0
     - die 8.226 mm2
   * - ir-3
     - both, summed
     - own IR sum
     - 33aa15a
     -
     -
     -
     -
     - 0.118% VDD, 0.116% VSS

The hold figure of ``top-3`` is the fast corner's; its setup TNS is the sum over the two missing
endpoints. ``flat-3`` ran on the top of ``top-2`` with each level's own extracted parasitics, and
``ir-3`` sums the top's drop at each partition's supply pins and the partition's own worst drop
from the sign-off runs ``part-2`` and ``top-3``.

Records
-------

* ``agu_bank_writes.rst``: the mutant check failing with no mutant on, and the bank decode fix
* ``first_signoff.rst``: the first whole sign-off runs of both levels (``part-1``, ``top-1``)
* ``second_signoff.rst``: the runs after those fixes (``part-2``, ``top-2``, ``top-3``)
