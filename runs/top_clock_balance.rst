Top clock tree with the coarse gate, balanced (run clock-2)
===========================================================

The weight engine's coarse clock gate ``u_weights.u_pair.u_gate.u_cell`` feeds 264 inferred gates
and, behind them, 2,068 registers of the pair pipeline and the reciprocal. They lie over 2.4 mm of
the strip, from x = 20 um to 2,490 um. Placement put the gate itself at x = 2,736 um, next to its
enable logic. With the trunk of the first designed tree (commit 972dbf7) the gate was clocked from
the net ahead of its stretch's tap at 0.96 ns, and the builder's tree behind it took another
1.43 ns over six levels. Its registers arrived at 2.89 to 3.72 ns, against 1.28 to 1.72 ns for the
free registers, and ``report_clock_skew`` gave 2.77 ns at the clock tree stage.

Changes
-------

The PRE hook now moves a gate whose sinks span more than one stretch to the middle of those sinks
on the trunk's row and clocks it from the root net (the coarse gate's clock pin at 0.27 ns). The
register clock gate is clocked from the trunk's centre, and each stretch's inferred gates from a
tap of their own beside the register tap. The new POST hook runs ``repair_design`` for the coarse
gate's stretched enable wires, splits every clock net with more than eight loads, and then delays
early branches. It takes as target the arrival that 95% of the registers reach and puts a buffer of
the driver's own cell after the driver of the highest net whose registers are all at least 0.1 ns
early. It counts a partition pin with its own tree from the slow view and never delays an SRAM. A
first trial that also evened out the small branches behind each inferred gate added over 1,000
buffers, so branches of fewer than 32 registers are left alone. The run then added 55 delay
buffers: 23 after the stretch taps, 4 after the halves, 4 after gate taps and 24 inside the
builder's trees.

Figures
-------

The run built both levels from the scripts of commit aecbb53 merged with the partition's clock
gates (commit 14f5514). Arrivals of the routed top are at the slow corner, on the sign-off
command's extraction. A gate's registers come after it by the gate and its own tree, about
0.4 ns. The partition's own tree, now with its gates, adds 1.29 ns at its pin's transition, so the
partitions' registers sit at 2.28 to 2.36 ns.

==============================================  =======  ==========  ==========  ==========
Clock pins (ns)                                 Count    Earliest    Median      Latest
==============================================  =======  ==========  ==========  ==========
Registers without a gate                        1,207    2.10        2.14        2.29
Registers behind an inferred gate               1,912    1.96        2.12        2.55
Registers behind the coarse gate                2,068    2.09        2.22        3.02
Registers behind the register clock gate        211      1.78        2.14        2.36
Inferred gates on the stretch gate taps         266      1.64        1.77        1.91
Inferred gates behind the coarse gate           264      1.75        1.82        1.93
SRAM clock pins                                 2        1.14        1.14        1.14
Partition clock pins                            4        0.99        1.03        1.07
==============================================  =======  ==========  ==========  ==========

Nine registers in ten lie between 2.06 and 2.30 ns, half of them between 2.12 and 2.23 ns. The
late end comes from some 15 inferred gates whose registers are 0.5 to 2 mm apart
(``u_weights.clockgate$_15``, for example, spans 2,051 um),
whose own trees take 0.6 to 1.2 ns. A small tree of their own behind the coarse gate, tried once,
took 0.67 ns and made them later still (3.00 ns), so it was dropped. The early end is the register
clock gate's branches, 12 registers right at its output among them (1.78 ns), each too small to
delay. The same scripts on the netlist before the partition's gates gave 1.51 to 2.62 ns, nine
in ten within 1.81 to 2.17 ns.

=====================================  ==================  ==================
Figure                                 Before (972dbf7)    After
=====================================  ==================  ==================
Register arrivals, slow (ns)           1.37 to 2.54        1.78 to 3.02
Same with the coarse gate merged       1.28 to 3.72        see above
Clock skew, sign-off (ns)              not run             1.18
Port skew clk / clk_reg, slow (ns)     not run             0.357 / 0.322
Clock pin slew, typical (ps)           not run             121
Tree cells, most loads on one net      1,059, 13           1,090, 8
Clock power, typical (mW)              7.63                7.30
Top power (mW)                         22.16               21.71
Setup, closing round, slow (ns)        +0.412              +0.363
Hold, slow / fast (ns)                 +0.294 / +0.096     +0.154 / +0.081
Tree cell area (um2)                   23,391              24,540
=====================================  ==================  ==================

The "before" arrivals are those of the first designed tree without the coarse gate, and the row
below them is the same scripts on the merged netlist at the clock tree stage. The first tree's
cells are counted at its clock tree stage. The closing round met
in all three modes at both corners. The sign-off command's checks ``clocks``, ``electrical`` and
``slack`` passed (18, 28 and 63 items) with the partition's power report of the same partition
build. The sign-off's clock skew counts the gates' clock pins too, which are early on purpose. The figures rest on the partition's timing views, not on flat timing.
