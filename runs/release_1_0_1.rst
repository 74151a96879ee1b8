Release 1.0.1
=============

Release 1.0.1 keeps the layouts of release 1.0 and mends the hand-off. Its netlists name the antenna
diodes that the SPEF and GDS hold, each level has a netlist for LVS, every timing view is timed
against its layout, and the clock trees have their own report. The top-level testbench also
measures the ordinary frame's margin in ``test=four_on_one``, and that margin is negative.

Run ``release-2`` is one ``make signoff`` in a clean clone of commit 07dc1ed with an empty build
folder and an empty home folder, followed by ``make handoff`` and ``make release`` in the same
clone. It took 121 minutes on 15 cores. The step runner's summary::

   PASS  mud_part-layout                 65s  build/signoff/mud_part-layout.log
   PASS  signoff-part                  1044s  build/signoff/signoff-part.log
   PASS  reacher_mud-final              255s  build/signoff/reacher_mud-final.log
   PASS  signoff-top                   2637s  build/signoff/signoff-top.log
   PASS  signoff-eco                   4652s  build/signoff/signoff-eco.log
   PASS  antenna-part                   569s  build/signoff/antenna-part.log
   PASS  antenna-top                   1448s  build/signoff/antenna-top.log
   PASS  antenna-part-eco               555s  build/signoff/antenna-part-eco.log
   PASS  antenna-top-eco               1440s  build/signoff/antenna-top-eco.log
   PASS  timing                          47s  build/signoff/timing.log
   PASS  timing-eco                      50s  build/signoff/timing-eco.log
   PASS  mud_part-floorplan-check         1s  build/signoff/mud_part-floorplan-check.log
   PASS  reacher_mud-floorplan-check      0s  build/signoff/reacher_mud-floorplan-check.log
   PASS  mud_part-route-check             1s  build/signoff/mud_part-route-check.log
   PASS  scan-part                        3s  build/signoff/scan-part.log
   PASS  scan-top                         7s  build/signoff/scan-top.log
   PASS  scan-part-eco                    3s  build/signoff/scan-part-eco.log
   PASS  scan-top-eco                     7s  build/signoff/scan-top-eco.log
   PASS  xcheck-part                      2s  build/signoff/xcheck-part.log
   PASS  xcheck-top                       4s  build/signoff/xcheck-top.log
   PASS  xcheck-part-eco                  2s  build/signoff/xcheck-part-eco.log
   PASS  xcheck-top-eco                   2s  build/signoff/xcheck-top-eco.log
   PASS  eco-check-part                  10s  build/signoff/eco-check-part.log
   PASS  eco-check-top                   14s  build/signoff/eco-check-top.log
   PASS  banned-cells-part                3s  build/signoff/banned-cells-part.log
   PASS  banned-cells-top                 5s  build/signoff/banned-cells-top.log
   signoff: 26 passed, 0 failed

Each sign-off run ended with::

   SIGNOFF OPEN mud_part: 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN reacher_mud: 25 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN mud_part_eco: 26 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN reacher_mud_eco: 26 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: rebuilt, faults, record

Every configuration is open on the same five rows of ``signoff/pending`` and on nothing else. The
top's ``levels`` is open because it reads the partition's report, which says OPEN on those rows.
``test=four_on_one`` fails in the bench, on the synthesized netlist and on the routed netlist, and
with one run failing the command draws no mutants and measures no coverage::

   FIGURE frame_margin_cycles -251
   ERROR cycle 23390 (203025000): the last pair of the frame at block 6 came 251 cycles after its deadline

Every other check passed, and every figure of the sign-off reports is the one of run ``release-1``
(``runs/release.rst``): setup +0.3695 / +0.4719 ns frozen and +0.2947 / +0.4166 ns after the ECO,
hold +0.1307 / +0.0839 and +0.1211 / +0.0812 ns, power 31.93 / 165.62 and 32.72 / 169.47 mW
(partition / top). The run wrote ``runs/signoff.csv`` again, and the file did not change.

The project's checks gave the figures of release 1.0 too. Flat timing reads setup +0.302 and
+0.209 ns at the slow corner and hold +0.070 and +0.063 ns at the fast corner (frozen, ECO). The
clock tree report gave the figures of run ``clock-1`` (``runs/clock_tree.rst``) on all four
layouts to the last digit, for example a worst transition at the sinks of 0.089, 0.119, 0.095 and
0.100 ns and a worst data transition of 1.855, 1.847, 1.836 and 1.841 ns (``mud_part``,
``reacher_mud``, ``mud_part_eco``, ``reacher_mud_eco``).

Frame margin
------------

``test=four_on_one`` changes all four partitions' bursts on the markers of blocks 2, 4 and 6, with
bursts of two blocks, every set offered two block periods ahead and gaps on ``ce_valid``. The
deadline is the cycle in which the last partition's first weighting reads bin pair 127, 2,768
cycles after the boundary (Reacher-MUD specification, Weight engine).

============  ===============  ==========================  ========================  ======
Boundary      Last partition   Last W group in place       Needed from               Margin
============  ===============  ==========================  ========================  ======
Block 2       3                cycle 8,328                 cycle 8,423               +95
Block 4       3                cycle 13,221                cycle 13,031              -190
Block 6       0                cycle 17,890                cycle 17,639              -251
============  ===============  ==========================  ========================  ======

Partition 0 waited for weights in one block, and the largest block processing times of partitions
0 to 3 were 1,892, 1,794, 1,819 and 1,932 cycles, within the 2,304 allowed.

Hand-off
--------

``make signoff`` had already written both hand-off folders, since the top's sign-off reads them, and
``make handoff`` added the timing model check in 42 seconds. Every netlist and its SPEF were read
back with no warning of the reader, and the LVS netlists matched their GDS in instance count per
master and in supply connections. For the ECO folder::

   Hand-off netlist: mud_part.v, 35577 instances, 43453 fill instances left out
   Hand-off netlist: mud_part.lvs.v, 79030 instances with supplies
   LVS netlist mud_part: PASS (79030 instances of 55 cells, as placed in the GDS, supplies on VDD and VSS)
   Hand-off netlist: reacher_mud.v, 45365 instances, 57037 fill instances left out
   Hand-off netlist: reacher_mud.lvs.v, 102402 instances with supplies
   LVS netlist reacher_mud: PASS (102402 instances of 55 cells, as placed in the GDS, supplies on VDD and VSS)
   Model check mud_part eco: PASS
   Model check reacher_mud eco: PASS

The frozen folder gave the same lines with 34,923 and 44,575 instances in the netlists. The timing
views against flat timing of their layouts, in ns, view minus flat, positive where the view is
optimistic, with the check's bound at +0.030. Each cell spans the group's ports and both
directions, and ``s_axi_*`` includes ``s_axi_phase``:

============  ====================  ======  ================  ================  ================  ================
Level         Group                 Corner  Setup, frozen     Setup, ECO        Hold, frozen      Hold, ECO
============  ====================  ======  ================  ================  ================  ================
reacher_mud   sb0_*                 slow    -0.027            -0.032            -0.017            -0.017
reacher_mud   sb0_*                 typ     -0.023            -0.025            -0.013            -0.014
reacher_mud   sb0_*                 fast    -0.014            -0.015            -0.011            -0.011
reacher_mud   sb1_*                 slow    -0.035            -0.039            -0.016            -0.016
reacher_mud   sb1_*                 typ     -0.028            -0.029            -0.013            -0.015
reacher_mud   sb1_*                 fast    -0.017            -0.034            -0.011            -0.011
reacher_mud   sb2_*                 slow    +0.011            +0.011            -0.010            -0.014
reacher_mud   sb2_*                 typ     +0.009            +0.008            -0.007            -0.013
reacher_mud   sb2_*                 fast    +0.009            +0.006            -0.009            -0.011
reacher_mud   sb3_*                 slow    -0.087            -0.075            +0.022            +0.024
reacher_mud   sb3_*                 typ     -0.064            -0.064            +0.014            +0.014
reacher_mud   sb3_*                 fast    -0.037            -0.043            +0.005            +0.011
reacher_mud   ce_*                  slow    -0.018 to +0.011  -0.018 to +0.000  -0.016 to +0.015  -0.015 to +0.015
reacher_mud   ce_*                  typ     -0.013 to +0.009  -0.015 to +0.002  -0.013 to +0.011  -0.014 to +0.014
reacher_mud   ce_*                  fast    -0.011 to +0.008  -0.012 to +0.001  -0.009 to +0.010  -0.012 to +0.011
reacher_mud   so_*                  slow    -0.018 to +0.012  -0.021 to +0.013  -0.014 to +0.015  -0.015 to +0.015
reacher_mud   so_*                  typ     -0.015 to +0.009  -0.019 to +0.012  -0.011 to +0.011  -0.014 to +0.014
reacher_mud   so_*                  fast    -0.011 to +0.009  -0.012 to +0.009  -0.010 to +0.010  -0.010 to +0.010
reacher_mud   s_axi_*               slow    -0.019 to +0.002  -0.019 to +0.012  -0.004 to +0.014  -0.009 to +0.015
reacher_mud   s_axi_*               typ     -0.013 to +0.000  -0.015 to +0.010  -0.009 to +0.011  -0.008 to +0.013
reacher_mud   s_axi_*               fast    -0.011 to +0.001  -0.012 to +0.008  -0.011 to +0.009  -0.004 to +0.010
reacher_mud   scan (shift)          slow    -0.022 to -0.013  -0.025 to -0.023  +0.008 to +0.014  +0.015 to +0.022
reacher_mud   scan (shift)          typ     -0.015 to -0.011  -0.021 to -0.017  +0.007 to +0.011  +0.013 to +0.014
reacher_mud   scan (shift)          fast    -0.012 to -0.010  -0.015 to -0.012  +0.005 to +0.010  +0.009 to +0.010
mud_part      smp_*, burst_start    slow    +0.004            -0.034            -0.005            -0.007
mud_part      smp_*, burst_start    typ     +0.003            -0.029            -0.005            -0.006
mud_part      smp_*, burst_start    fast    +0.000            -0.023            -0.005            -0.005
mud_part      wgt_*                 slow    -0.041 to -0.010  -0.044 to -0.010  -0.007 to +0.007  -0.007 to +0.007
mud_part      wgt_*                 typ     -0.032 to -0.006  -0.034 to -0.008  -0.006 to +0.005  -0.006 to +0.006
mud_part      wgt_*                 fast    -0.021 to -0.005  -0.021 to -0.006  -0.005 to +0.004  -0.006 to +0.004
mud_part      sym_*                 slow    -0.009 to +0.007  -0.010 to +0.006  -0.007 to +0.006  -0.007 to +0.007
mud_part      sym_*                 typ     -0.007 to +0.005  -0.008 to +0.006  -0.006 to +0.005  -0.006 to +0.007
mud_part      sym_*                 fast    -0.006 to +0.005  -0.006 to +0.006  -0.006 to +0.005  -0.006 to +0.006
mud_part      reg_*                 slow    -0.009 to +0.006  -0.010 to -0.001  -0.004 to +0.005  -0.007 to +0.006
mud_part      reg_*                 typ     -0.007 to +0.005  -0.008 to +0.002  -0.004 to +0.005  -0.006 to +0.005
mud_part      reg_*                 fast    -0.006 to +0.005  -0.007 to +0.001  -0.006 to +0.005  -0.006 to +0.005
mud_part      rst_n                 slow    +0.006            +0.007            -0.008            -0.008
mud_part      rst_n                 typ     +0.006            +0.007            -0.006            -0.007
mud_part      rst_n                 fast    +0.006            +0.005            -0.006            -0.006
mud_part      scan (shift)          slow    -0.010 to +0.006  -0.010 to +0.007  -0.008 to +0.007  -0.008 to +0.008
mud_part      scan (shift)          typ     -0.007 to +0.006  -0.008 to +0.006  -0.007 to +0.006  -0.007 to +0.006
mud_part      scan (shift)          fast    -0.006 to +0.005  -0.007 to +0.006  -0.006 to +0.005  -0.007 to +0.006
============  ====================  ======  ================  ================  ================  ================

Release bars
------------

``make release`` ran ``signoff run --release`` on the four configurations side by side in 22
minutes and stopped with an error, as it must while anything is open. Each configuration fails on
the frame margin's rows alone, which the release bars do not accept as open, and the tops on
``levels`` for the same reason::

   SIGNOFF FAIL mud_part: 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL reacher_mud: 26 passed; failed: bench, coverage, mutants, gatesim, levels; not applicable: frozen, rebuilt, faults
   SIGNOFF FAIL mud_part_eco: 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL reacher_mud_eco: 27 passed; failed: bench, coverage, mutants, gatesim, levels; not applicable: rebuilt, faults

Not run
-------

Coverage and mutants at either level (the command judges neither while a run fails; both were met
in run ``release-1`` on the same RTL), IR drop with the chip's bumps and package, and timing of the
ECO's layouts under the installed kit.
