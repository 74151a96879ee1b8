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
   * - antenna-1
     - both
     - stricter antenna deck
     - 1b42358, 33aa15a, 8ed76f7
     - -
     - -
     - -
     - 0 items
     - GDS of part-2, top-3, top-4
   * - top-4
     - reacher_mud
     - sign-off, parasitics, slack, electrical
     - 8ed76f7
     - +0.501
     - 0
     - +0.078
     - not run
     - 1 pin over its capacitance limit
   * - top-5
     - reacher_mud
     - sign-off, parasitics, slack, electrical, exceptions
     - c2920e6
     - +0.472
     - 0
     - +0.084
     - not run
     - die 8.226 mm2
   * - round-1
     - reacher_mud
     - closing round on the database of top-3, own report
     - 9b646e6
     - +0.359
     - 0
     - +0.092
     - route 0
     - 89 cells changed
   * - kit-1
     - both
     - sign-off of the frozen layouts under the updated kit, size, parasitics, slack, electrical
     - ffcfa63
     - no bound
     - 0
     - no bound
     - not run
     - size and port buffers fail, as expected
   * - release-1
     - mud_part
     - sign-off, SIGNOFF PASS (29)
     - ffcfa63
     - +0.370
     - 0
     - +0.131
     - DRC 0
     - die 1.529 mm2, 53.9%
   * - release-1
     - reacher_mud
     - sign-off, SIGNOFF PASS (30)
     - ffcfa63
     - +0.472
     - 0
     - +0.084
     - DRC 0
     - die 8.226 mm2
   * - release-1
     - mud_part_eco
     - ECO sign-off, SIGNOFF PASS (30)
     - ffcfa63
     - +0.295
     - 0
     - +0.121
     - DRC 0
     - die 1.529 mm2, 55.4%
   * - release-1
     - reacher_mud_eco
     - ECO sign-off, SIGNOFF PASS (31)
     - ffcfa63
     - +0.417
     - 0
     - +0.081
     - DRC 0
     - die 8.226 mm2
   * - release-1
     - both, flat
     - own flat timing, frozen / ECO
     - ffcfa63
     - +0.302 / +0.209
     - 0
     - +0.070 / +0.063
     - -
     - -
   * - release-1
     - both, summed
     - own IR sum, frozen / ECO
     - ffcfa63
     - -
     - -
     - -
     - -
     - VDD 0.118% / 0.119%, VSS 0.116% / 0.120%
   * - clock-1
     - both, each level
     - own clock tree report of the ``release-1`` layouts, frozen / ECO
     - 7589347
     - -
     - -
     - -
     - -
     - sinks at most 0.119 / 0.100 ns, data at most 1.855 / 1.841 ns
   * - release-2
     - mud_part
     - sign-off, SIGNOFF OPEN (25)
     - 07dc1ed
     - +0.370
     - 0
     - +0.131
     - DRC 0
     - die 1.529 mm2, 53.9%
   * - release-2
     - reacher_mud
     - sign-off, SIGNOFF OPEN (25)
     - 07dc1ed
     - +0.472
     - 0
     - +0.084
     - DRC 0
     - die 8.226 mm2
   * - release-2
     - mud_part_eco
     - ECO sign-off, SIGNOFF OPEN (26)
     - 07dc1ed
     - +0.295
     - 0
     - +0.121
     - DRC 0
     - die 1.529 mm2, 55.4%
   * - release-2
     - reacher_mud_eco
     - ECO sign-off, SIGNOFF OPEN (26)
     - 07dc1ed
     - +0.417
     - 0
     - +0.081
     - DRC 0
     - die 8.226 mm2
   * - release-2
     - both, flat
     - own flat timing, frozen / ECO
     - 07dc1ed
     - +0.302 / +0.209
     - 0
     - +0.070 / +0.063
     - -
     - -
   * - release-2
     - both, hand-off
     - own timing model check, frozen and ECO
     - 07dc1ed
     - view minus flat -0.087 to +0.013
     - -
     - view minus flat -0.017 to +0.024
     - -
     - -
   * - trans-1
     - mud_part
     - sign-off, SIGNOFF OPEN (26)
     - 38fc0d3
     - +0.477
     - 0
     - +0.115
     - DRC 0
     - die 1.529 mm2
   * - trans-1
     - both, each level
     - own clock tree report, frozen / ECO
     - 38fc0d3
     - -
     - -
     - -
     - -
     - data at most 1.088 / 1.071 ns, none above 1.263 ns
   * - trans-1
     - both, flat
     - own flat timing, frozen / ECO
     - 38fc0d3
     - +0.278 / +0.192
     - 0
     - +0.072 / +0.082
     - -
     - -
   * - release-3
     - mud_part
     - sign-off, SIGNOFF PASS, frozen / ECO
     - d57eedf
     - +0.477 / +0.303
     - 0
     - +0.115 / +0.092
     - DRC 0
     - die 1.529 mm2
   * - release-3
     - reacher_mud
     - sign-off, SIGNOFF PASS, frozen / ECO
     - d57eedf
     - +0.451 / +0.276
     - 0
     - +0.106 / +0.107
     - DRC 0
     - die 8.226 mm2
   * - release-3
     - both, flat
     - own flat timing, frozen / ECO
     - d57eedf
     - +0.363 / +0.211
     - 0
     - +0.073 / +0.082
     - -
     - -
   * - release-3
     - all four
     - release bars, SIGNOFF PASS
     - 69c6ace
     - as above
     - 0
     - as above
     - DRC 0
     - -
   * - release-4
     - mud_part
     - sign-off, SIGNOFF PASS, frozen / ECO
     - 465b6f9
     - +0.477 / +0.303
     - 0
     - +0.115 / +0.092
     - DRC 0
     - die 1.529 mm2
   * - release-4
     - reacher_mud
     - sign-off, SIGNOFF PASS, frozen / ECO
     - 465b6f9
     - +0.512 / +0.634
     - 0
     - +0.091 / +0.095
     - DRC 0
     - die 8.226 mm2
   * - release-4
     - both, flat
     - own flat timing, frozen / ECO
     - 465b6f9
     - +0.436 / +0.216
     - 0
     - +0.067 / +0.061
     - -
     - -
   * - release-4
     - all four
     - release bars, SIGNOFF PASS
     - 465b6f9
     - as above
     - 0
     - as above
     - DRC 0
     - -
   * - clock-2
     - reacher_mud
     - closing round, sign-off clocks, electrical and slack
     - 14f5514
     - +0.363
     - 0
     - +0.081
     - -
     - die 8.226 mm2

   * - release-5
     - mud_part
     - sign-off, SIGNOFF PASS, frozen / ECO
     - 3f0f34d
     - +0.454 / +0.306
     - 0
     - +0.113 / +0.103
     - DRC 0
     - die 1.529 mm2
   * - release-5
     - reacher_mud
     - sign-off, SIGNOFF PASS, frozen / ECO
     - 3f0f34d
     - +0.400 / +0.538
     - 0
     - +0.082 / +0.083
     - DRC 0
     - die 8.226 mm2
   * - release-5
     - both, flat
     - own flat timing, frozen / ECO (failed, see record)
     - 3f0f34d
     - +0.327 / +0.198
     - 0
     - +0.089 / -0.006
     - -
     - -
   * - release-5
     - all four
     - release bars
     - 3f0f34d
     - as above
     - 0
     - as above
     - DRC 0
     - -

   * - release-6
     - mud_part
     - sign-off, SIGNOFF PASS, frozen / ECO
     - 6b29fbe
     - +0.454 / +0.306
     - 0
     - +0.113 / +0.103
     - DRC 0
     - die 1.529 mm2
   * - release-6
     - reacher_mud
     - sign-off, SIGNOFF PASS, frozen / ECO
     - 6b29fbe
     - +0.400 / +0.538
     - 0
     - +0.082 / +0.083
     - DRC 0
     - die 8.226 mm2
   * - release-6
     - both, flat
     - own flat timing, frozen / ECO
     - 6b29fbe
     - +0.327 / +0.198
     - 0
     - +0.089 / +0.053
     - -
     - -
   * - release-6
     - all four
     - release bars, SIGNOFF PASS
     - 6b29fbe
     - as above
     - 0
     - as above
     - DRC 0
     - -
   * - release-6-window
     - both
     - power only, window, frozen / ECO
     - 579a7b2
     - -
     - -
     - -
     - -
     - partition 43.71 / 44.87 mW, top 197.60 / 202.81 mW
   * - trial-13
     - both
     - sign-off of both frozen levels, ECO stopped
     - 59aaf4f
     - +0.512 / +0.485
     - 0
     - +0.116 / +0.075
     - DRC 0
     - partition 38.77 mW, top 178.24 mW
   * - trial-r4
     - reacher_mud
     - closing round
     - 32a2e39
     - +0.521
     - 0
     - +0.088
     - -
     - -
   * - release-7
     - mud_part
     - sign-off, SIGNOFF PASS, frozen / ECO
     - 750e509
     - +0.512 / +0.314
     - 0
     - +0.116 / +0.070
     - DRC 0
     - die 1.507 mm2
   * - release-7
     - reacher_mud
     - sign-off, SIGNOFF PASS, frozen / ECO
     - 750e509
     - +0.521 / +0.718
     - 0
     - +0.088 / +0.101
     - DRC 0
     - die 8.043 mm2
   * - release-7
     - both, flat
     - own flat timing, frozen / ECO (after e29f0ec)
     - 750e509
     - +0.440 / +0.233
     - 0
     - +0.063 / +0.076
     - -
     - -
   * - release-8
     - all four
     - clean make signoff, 27 of 27 steps, SIGNOFF PASS
     - e29f0ec
     - as release-7
     - 0
     - as release-7
     - DRC 0
     - layouts equal to release-7's
   * - release-7
     - all four
     - release bars, SIGNOFF PASS
     - 750e509
     - as above
     - 0
     - as above
     - DRC 0
     - -
   * - signoff-1
     - both
     - make signoff, main checkout, first layout of 7082beb, stopped
     - 7082beb
     - +0.617 / +0.304 (partition / top)
     - 0
     - +0.106 / -
     - -
     - partition 52.74% at the floorplan check
   * - partial-1
     - mud_part
     - sign-off, frozen / ECO, main checkout, 210 rows
     - 81bd99c
     - +0.428 / +0.278
     - 0
     - +0.115 / +0.093
     - DRC 0
     - die 1.522 mm2
   * - release-9
     - mud_part
     - sign-off, SIGNOFF PASS, frozen / ECO
     - 8836f96
     - +0.428 / +0.278
     - 0
     - +0.115 / +0.093
     - DRC 0
     - die 1.522 mm2
   * - release-9
     - reacher_mud
     - sign-off, SIGNOFF PASS, frozen / ECO
     - 8836f96
     - +0.517 / +0.571
     - 0
     - +0.078 / +0.076
     - DRC 0
     - die 8.164 mm2
   * - release-9
     - both, flat
     - own flat timing, frozen / ECO
     - 8836f96
     - +0.355 / +0.195
     - 0
     - +0.082 / -0.000 (miss)
     - -
     - -
   * - release-10
     - mud_part
     - sign-off, SIGNOFF PASS, frozen / ECO
     - 8b86b41
     - +0.623 / +0.391
     - 0
     - +0.111 / +0.098
     - DRC 0
     - die 1.522 mm2
   * - release-10
     - reacher_mud
     - sign-off, SIGNOFF PASS, frozen / ECO
     - 8b86b41
     - +0.372 / +0.526
     - 0
     - +0.094 / +0.101
     - DRC 0
     - die 8.164 mm2
   * - release-10
     - both, flat
     - own flat timing, frozen / ECO
     - 8b86b41
     - +0.330 / +0.320
     - 0
     - +0.088 / +0.096
     - -
     - -

The ``release-2`` configurations are open on the frame margin of ``test=four_on_one`` alone
(``runs/release_1_0_1.rst``). The hold figure of ``top-3`` is the fast corner's; its setup TNS is the sum over the two missing
endpoints. ``flat-3`` ran on the top of ``top-2`` with each level's own extracted parasitics, and
``ir-3`` sums the top's drop at each partition's supply pins and the partition's own worst drop
from the sign-off runs ``part-2`` and ``top-3``.

Records
-------

* ``agu_bank_writes.rst``: the mutant check failing with no mutant on, and the bank decode fix
* ``first_signoff.rst``: the first whole sign-off runs of both levels (``part-1``, ``top-1``)
* ``second_signoff.rst``: the runs after those fixes (``part-2``, ``top-2``, ``top-3``)
* ``top_closure.rst``: the top's partial parasitics and setup miss, the extractions compared, the
  closing round (``top-4``, ``top-5``, ``round-1``, ``antenna-1``)
* ``top_exceptions.rst``: every timing exception of the top and the endpoints under it
* ``late_kit_update.rst``: the kit update, the ECO's starting point (``kit-1``), the ECO and its
  sign-off (``release-1``)
* ``release.rst``: the clean ``make signoff`` of release 1.0 (``release-1``) and the release bars
* ``clock_tree.rst``: clock and data transitions, tree cells and the register clock gate of the
  ``release-1`` layouts (``clock-1``)
* ``release_1_0_1.rst``: the clean ``make signoff`` of release 1.0.1 (``release-2``), its frame
  margin, hand-off checks and timing model figures per corner, and the release bars
* ``data_transitions.rst``: every net held to 1.263 ns, the layouts of both levels and their ECO
  again, and the partition's sign-off (``trans-1``)
* ``release_1_1.rst``: the clean ``make signoff`` of release 1.1 (``release-3``), the frame margin
  per boundary, before-and-after figures against release 1.0.1, surviving mutants, the hand-off's
  model check miss and the release bars
* ``release_1_1_1.rst``: the top's input port buffers moved to their pins, the clean ``make
  signoff`` of release 1.1.1 (``release-4``), the hand-off's model check passing, the top's new
  clock tree and its power, the analysis of the surviving mutants and the release bars
* ``top_clock_balance.rst``: the top's clock tree with the weight engine's coarse gate, its
  branches delayed to balance gated and free registers, and its arrivals by group (``clock-2``)
* ``release_1_2.rst``: release 1.2's clock gates and designed top clock tree, the clean ``make
  signoff`` runs ``release-5`` and ``release-6`` and the two builds before them that stopped, flat
  timing's port budgets on the top's own registers, power by kind and unit
  and the SRAM estimate against release 1.1.1, clock trees, timing, cells, the ECO, the surviving
  mutants and what is still open
* ``release_1_3.rst``: release 1.3's power derivative, release 1.2 measured over the sustained
  window (``release-6-window``), the builds ``trial-13`` and ``trial-r4``, the clean ``make
  signoff`` runs ``release-7`` and ``release-8``, flat timing after the chain heads' update, power by kind and
  unit over the window and the whole run, gates and clones, worst paths, cells, outlines, the ECO
  and the release bars
* ``release_1_3_1.rst``: the readout and set-count mends of release 1.3.1, their tests, the taller
  partition, the clean ``make signoff`` run ``release-9``, figures against release 1.3 and what is
  still open
* ``cmul_count_2.rst``: the partition's unit bench built with two multipliers, block processing
  times at three sample spacings and the stall allowance that the cycle model gives them
* ``release_1_3_2.rst``: the sequencer's drop in the cycle of a block's end and the test that steps
  across it, the hold rounds in the test modes that mend flat hold of the ECO layouts, the clean
  ``make signoff`` run ``release-10``, figures against release 1.3.1 and what is still open
