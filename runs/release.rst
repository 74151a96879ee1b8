Release 1.0
===========

Run ``release-1`` is one ``make signoff`` in a clean clone of commit ffcfa63 with an empty build
folder. It built both levels from the RTL, signed them off, applied the kit update, ran the ECO of
both levels and signed it off, then ran the project's own checks on both sets of layouts, in 108
minutes on 15 cores. The step runner's summary::

   PASS  mud_part-layout                 64s  build/signoff/mud_part-layout.log
   PASS  signoff-part                  1006s  build/signoff/signoff-part.log
   PASS  reacher_mud-final              288s  build/signoff/reacher_mud-final.log
   PASS  signoff-top                   2339s  build/signoff/signoff-top.log
   PASS  signoff-eco                   4003s  build/signoff/signoff-eco.log
   PASS  antenna-part                   517s  build/signoff/antenna-part.log
   PASS  antenna-top                   1313s  build/signoff/antenna-top.log
   PASS  antenna-part-eco               497s  build/signoff/antenna-part-eco.log
   PASS  antenna-top-eco               1260s  build/signoff/antenna-top-eco.log
   PASS  timing                          38s  build/signoff/timing.log
   PASS  timing-eco                      38s  build/signoff/timing-eco.log
   PASS  mud_part-floorplan-check         1s  build/signoff/mud_part-floorplan-check.log
   PASS  reacher_mud-floorplan-check      0s  build/signoff/reacher_mud-floorplan-check.log
   PASS  mud_part-route-check             1s  build/signoff/mud_part-route-check.log
   PASS  scan-part                        2s  build/signoff/scan-part.log
   PASS  scan-top                         4s  build/signoff/scan-top.log
   PASS  scan-part-eco                    3s  build/signoff/scan-part-eco.log
   PASS  scan-top-eco                     4s  build/signoff/scan-top-eco.log
   PASS  xcheck-part                      2s  build/signoff/xcheck-part.log
   PASS  xcheck-top                       3s  build/signoff/xcheck-top.log
   PASS  xcheck-part-eco                  2s  build/signoff/xcheck-part-eco.log
   PASS  xcheck-top-eco                   1s  build/signoff/xcheck-top-eco.log
   PASS  eco-check-part                   8s  build/signoff/eco-check-part.log
   PASS  eco-check-top                   11s  build/signoff/eco-check-top.log
   PASS  banned-cells-part                2s  build/signoff/banned-cells-part.log
   PASS  banned-cells-top                 3s  build/signoff/banned-cells-top.log
   signoff: 26 passed, 0 failed

Each sign-off run ended with::

   SIGNOFF PASS mud_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS reacher_mud: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS mud_part_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS reacher_mud_eco: 31 passed; not applicable: rebuilt, faults, record

``record`` is not applicable because these runs wrote ``runs/signoff.csv``. ``levels`` is not
applicable to a partition, and ``frozen`` to the frozen design.

Figures
-------

Setup at the slow corner, hold at the fast corner (ns). TNS is 0 in every mode at every corner.

================  ==========  ============  ==============  ================  ============
Mode              mud_part    reacher_mud   mud_part_eco    reacher_mud_eco   Flat, frozen / ECO
================  ==========  ============  ==============  ================  ============
func, setup       +0.370      +0.472        +0.295          +0.417            +0.302 / +0.209
func, hold        +0.131      +0.084        +0.121          +0.081            +0.070 / +0.063
shift, setup      +27.68      +25.16        +27.60          +25.03            +25.22 / +25.10
shift, hold       +0.131      +0.084        +0.121          +0.081            +0.071 / +0.064
capture, setup    +27.68      +2.79         +27.60          +2.46             +2.73 / +2.42
capture, hold     +0.131      +0.084        +0.121          +0.081            +0.071 / +0.064
================  ==========  ============  ==============  ================  ============

Hold at the slow corner: +0.298 and +0.221 ns frozen, +0.302 and +0.208 ns after the ECO (partition,
top). Flat timing times both levels' netlists and parasitics together. It reads hold 14 to 18 ps and
setup 0.17 to 0.21 ns tighter than the level runs, and its worst setup endpoint lies inside a
partition's multipliers (``u_part2`` frozen, ``u_part3`` after the ECO). The 0.26 ns kept for the
ECO was counted at the level runs, so flat setup after the ECO stands at +0.209 ns.

=============================  ============  ============  ==============  ================
Figure                         mud_part      reacher_mud   mud_part_eco    reacher_mud_eco
=============================  ============  ============  ==============  ================
DRC violations                 0             0             0               0
LVS                            pass          pass          pass            pass
IR drop, own level             0.101%        0.076%        0.102%          0.077%
Power, workload, typical       31.9 mW       165.6 mW      32.7 mW         169.5 mW
Placed cells                   34,919        44,569        35,573          45,359
Die                            1.529 mm2     8.226 mm2     1.529 mm2       8.226 mm2
Clock skew                     0.079 ns      0.134 ns      0.082 ns        0.135 ns
Banned instances               5,044         9,406         0               0
=============================  ============  ============  ==============  ================

IR drop summed across the levels at the typical corner, with ideal sources at each level's supply
pins: 0.118% on VDD and 0.116% on VSS frozen, 0.119% and 0.120% after the ECO, against 3% a rail.

Release bars
------------

``signoff run --release`` on each configuration, after ``make signoff`` and with the same commands
as ``make release``, gave the lines below. The release bars leave nothing open.

::

   SIGNOFF PASS mud_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS reacher_mud: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS mud_part_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS reacher_mud_eco: 32 passed; not applicable: rebuilt, faults

A release leaves out IHP's extra DRC rules above 10,000 cells, which the runs above included, and
counts no extra bench.

Not run
-------

IR drop with the chip's bumps and package, and timing of the ECO's layouts under the installed kit.
