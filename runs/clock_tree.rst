Clock trees of release 1
========================

Each level has one clock tree from its ``clk`` pin. In the partition a five-stage tree of buffers
and inverters reaches the 2,950 registers and the eight clock pins of the four SRAMs. At the top
a ten-stage buffer tree reaches the top's registers and its two SRAMs, and taps the four partition
clock pins after four or five stages, which leaves room for the partitions' own trees.
The register clock gate ``u_clkrst.u_gate.u_cell`` (``sg13g2_slgcp_1``) sits at stage 7 of the
top's tree, and ``clk_reg`` fans out behind it to the 211 registers of the register domain.

Run ``clock-1`` measured the four layouts of run ``release-1`` (commit ffcfa63) at the slow corner
with ``scripts/clock_tree_report.tcl``, through ``make timing-clock-tree`` for the frozen layouts
and ``make timing-clock-tree-eco`` for the ECO's, under the updated kit. Each level is read from
its final database in a session of its own, with the functional constraints. Its parasitics are
extracted as for flat timing (``scripts/extract_level.tcl``, wire capacitance times 1.12). The
extraction carries the same total capacitance on every net as the level's hand-off SPEF, and
reading the hand-off SPEF instead gave the same figures to the last digit on all four layouts.
Antenna diodes are in the database, so the SPEF reader stays silent, and any warning of it stops
the run. Each report takes under two seconds on two threads, after an extraction of a few
seconds. ``make timing-cases`` also runs the report on the top with constraints that define no
clock, and it fails as it must::

   Clock tree reacher_mud: FAIL (no clock clk in tests/cases/timing/reacher_mud.unclocked.sdc)

Figures
-------

Transitions are the worse of rise and fall at the slow corner (ns). The tree's nets are every net
from the ``clk`` pin to the sinks, measured at every load. Insertion is the midpoint of the early
and late arrival, from the clock edge at the ``clk`` pin.

=====================================  ============  ============  ==============  ================
Figure                                 mud_part      reacher_mud   mud_part_eco    reacher_mud_eco
=====================================  ============  ============  ==============  ================
Sinks: registers, SRAMs, partitions    2,950, 8, 0   4,852, 2, 4   2,950, 8, 0     4,852, 2, 4
Transition at the ``clk`` pin          0.123         0.167         0.132           0.183
Transition at the sinks, worst         0.089         0.119         0.095           0.100
Transition at the sinks, mean          0.068         0.054         0.071           0.056
Transition on the tree's nets, worst   0.141         0.174         0.151           0.193
Transition on the tree's nets, mean    0.074         0.059         0.077           0.061
Buffers, inverters, clock gates        491, 88, 0    750, 0, 1     491, 88, 0      750, 0, 1
Stages in front of the registers       5             10            5               10
Insertion at the registers, mean       0.939         2.124         0.983           2.206
Worst data transition                  1.855         1.847         1.836           1.841
Data nets past 1.263 ns                78            94            104             92
=====================================  ============  ============  ==============  ================

===================  ==========  ===========  ============  ===============
Tree cell            mud_part    reacher_mud  mud_part_eco  reacher_mud_eco
===================  ==========  ===========  ============  ===============
``sg13g2_buf_16``    5           13           5             13
``sg13g2_buf_8``     13          642          13            642
``sg13g2_buf_4``     471         94           471           94
``sg13g2_buf_2``     2           0            2             1
``sg13g2_buf_1``     0           1            0             0
``sg13g2_inv_16``    11          0            11            0
``sg13g2_inv_8``     5           0            5             0
``sg13g2_inv_4``     68          0            68            0
``sg13g2_inv_2``     4           0            4             0
``sg13g2_slgcp_1``   0           1            0             1
===================  ==========  ===========  ============  ===============

The partition's tree has 1, 5, 12, 73 and 488 cells at stages 1 to 5, and the top's 1, 1, 2, 4, 4,
4, 15, 16, 96 and 608 at stages 1 to 10. From the frozen top's report::

   Clock tree reacher_mud: transition at every sink: 4858 pins, worst 0.119 ns at u_weights.u_est_ram.u_macro/A_CLK, mean 0.054 ns
   Clock tree reacher_mud: clock gate u_clkrst.u_gate.u_cell (sg13g2_slgcp_1) at level 7, driven by clkbuf_leaf_4_clk/X (sg13g2_buf_16), 211 sinks behind it through 32 cells
   Clock tree reacher_mud: insertion of sinks behind u_clkrst.u_gate.u_cell: 211 pins, 2.099 to 2.105 ns, mean 2.102 ns
   Clock tree reacher_mud: clock gate u_clkrst.u_gate.u_cell: its sinks are -0.022 ns from the ungated registers' mean
   Clock tree reacher_mud: data transition 1: 1.847 ns (74% of the limit) on net5751, driven by rebuffer5752/Y (sg13g2_inv_1), 294 fF, 1367 um, fanout 1

Clock tree
----------

Every clock figure is well inside what a production flow asks for. The worst sink sees 0.119 ns,
1.4% of the 8.68 ns period, and the worst net of either tree 0.193 ns. The SRAM clock pins, whose
Liberty limit is 0.595 ns, see at most 0.119 ns. The longest net of the top's tree,
``clknet_1_0_0_clk``, runs 1,990 um from an ``sg13g2_buf_16`` and still stays at 0.174 ns (0.193
ns after the ECO, at 314 fF).

The register clock gate is driven by the leaf buffer ``clkbuf_leaf_4_clk`` (``sg13g2_buf_16``),
which also drives four buffers of stage 7. Its ``CLK`` pin sees 0.092 ns and its ``GCLK`` output
0.076 ns (0.095 and 0.078 ns after the ECO). Behind it, 32 buffers at stages 8 and 9 reach the 211
registers, which are clocked within 6 ps of each other and 0.022 ns before the mean of the
ungated registers (0.025 ns after the ECO). That is well within the 0.144 ns spread of the ungated
registers, so the two clocks stay synchronous as the constraints assume.

A partition's own constraints drive its ``clk`` pin from an ``sg13g2_buf_4``, which gives 0.123 ns
(0.132 ns after the ECO). In the top the four partition pins see 0.050 to 0.089 ns (0.052 to 0.092
ns), so the partition was timed with the slower edge.

The frozen top had one ``sg13g2_buf_1`` in its tree, the leaf ``clkbuf_leaf_5_clk`` that drives
the estimate SRAM's clock pin through 12 fF. It met its figures, but it is the drive-1 buffer that
the kit update bans, and the ECO replaced it by an ``sg13g2_buf_2``.

Data transitions
----------------

The library's limit is 2.507 ns (``default_max_transition`` of the slow Liberty), and its delay
tables step from 1.263 ns straight to 2.507 ns. Here the test pins are left free, so the
scan-enable and test-mode nets, which the functional mode holds constant, are timed too. Every
pin meets its own limit. The tightest are the SRAM data and control pins (limit 0.595 ns) with
0.317 to 0.370 ns of slack.

The closing record gives 1.77 ns as the top's worst. That is ``net5751`` on sign-off's extraction,
over the nets above 150 fF in functional mode. Our own extraction reads 294 fF on that net against
sign-off's 281 fF, hence 1.847 ns here. The report was also run with ``TREE_SPEF`` set to
sign-off's slow SPEF of each layout:

===============================  ============  ============  ==============  ================
Parasitics                       mud_part      reacher_mud   mud_part_eco    reacher_mud_eco
===============================  ============  ============  ==============  ================
Own extraction, worst            1.855         1.847         1.836           1.841
Sign-off's SPEF, worst           1.899         1.820         1.879           1.844
Own / sign-off's, past 1.263 ns  78 / 84       94 / 99       104 / 108       92 / 98
Clock sinks, sign-off's, worst   0.091         0.119         0.098           0.100
===============================  ============  ============  ==============  ================

With sign-off's SPEF ``net5751`` reads 1.770 ns, and the top's worst is then ``_0636_``, the
reset net from ``u_clkrst._28_`` (``sg13g2_o21ai_1``) over 554 um, which switches only in test
mode.

Open for the next release
-------------------------

Between 78 and 108 data nets a level switch slower than 1.263 ns, up to 1.90 ns, which is 76% of
the library's limit. Sign-off passes them, but their delays come from the widest step of the
tables, where interpolation is coarsest, and a slow edge over a millimetre of wire is open to
crosstalk, which the flow does not analyse. A production flow would not accept this. They are
drive-1 and drive-2 cells on long wires, most with one or two loads. In the partition these are
mainly ``sg13g2_nand2_1`` gates and the outputs of ``sg13g2_sdfrbpq_1`` scan flip-flops (33 and 20
of the frozen 78, 48 and 34 of the ECO's 104), over 750 um of wire at the median and up to 1.6 mm.
At the top they are mainly ``sg13g2_o21ai_1`` gates and the repair's repeaters (``sg13g2_buf_1``
and ``sg13g2_inv_1`` before the ECO, their drive-2 replacements after it), over 830 to 910 um at
the median and up to 2.65 mm. The repair bounds transition only at the library's limit less its
margin (15% in the partition, so 2.13 ns, 25% at the top, so 1.88 ns, and 10% in the ECO's
round), and with setup met nothing else made it resize or buffer these nets. For the next
release, the layout flow's repair should get a data transition target of 1.263 ns, which would
touch about a hundred nets a level.

Not checked
-----------

The fast and typical corners, crosstalk, and the shift and capture modes, whose tree is the same.
The layouts were not changed.
