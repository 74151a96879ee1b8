Data transitions held to 1.263 ns
==================================

The layouts of release 1 left 78 to 104 data nets a level switching slower than 1.263 ns at the
slow corner, up to 1.855 ns (``runs/clock_tree.rst``). The slow Liberty's delay tables step from
1.263 ns straight to its ``default_max_transition`` of 2.507 ns, so those delays came from the
coarsest span of the tables. Run ``trans-1`` holds every net to 1.263 ns and lays both levels and
their ECO out again on the current RTL.

Cause
-----

The clock tree report now lists every net past the last step. On the frozen partition they were
33 ``sg13g2_nand2_1`` gates and 20 scan flip-flop outputs among 78, over 600 to 1,300 um with one
or two loads. On the frozen top 42 of 94 were repeaters that setup repair had put in
(``rebuffer*``, 25 ``sg13g2_buf_1`` and 17 ``sg13g2_inv_1``) on 1.0 to 1.5 mm of wire, and 19 were
``sg13g2_o21ai_1`` gates of the weight engine::

   Clock tree mud_part: past the last step: 1.855 ns on _03907_, driven by _31289_/Y (sg13g2_nand2_1), 199 fF, 906 um, fanout 1
   Clock tree reacher_mud: past the last step: 1.847 ns on net5751, driven by rebuffer5752/Y (sg13g2_inv_1), 294 fF, 1367 um, fanout 1

No step had a reason to touch them. The only transition limit was the library's 2.507 ns, which
the slew margins turned into 2.13 ns in the partition, 1.88 ns at the top and 2.26 ns in the ECO
round. Setup was met, so neither setup repair nor the repair on the detailed routes resized them,
and the routed repair runs its design pass only where a limit is broken. The port buffers were
not involved: every output port keeps its ``sg13g2_buf_8``, and no input net was among them.

Fix
---

Every mode's constraints at both levels now set ``set_max_transition 1.263 [current_design]``.
Placement repair, the tree step, the routed repair and the ECO round read these constraints, so
each of them keeps the old margins against the new limit (1.07 ns in the partition, 0.95 ns at
the top, 1.14 ns in the ECO round). The round report counts a net above the limit as a
violation, so a closing or ECO round that leaves one is missed and runs again. Sign-off reads the
limit as well. Synthesis gave the same netlists as before at both levels.

The clock tree report fails when any data net is above the tables' last step, and
``make timing-cases`` has a case that loads every partition output with 2 pF::

   Clock tree mud_part: FAIL (63 data nets above 1.263 ns, the worst 12.399 ns on scan_out_buffered_1)
   case tree-data-transition: failed as expected

Stitching by location now starts the partition's fourth chain at ``wgt_data_q[22]``, which
flat timing's list of unconstrained endpoints follows.

Figures
-------

Transitions are the worst at the slow corner on each level's own extraction (ns). Slack is the
round report's (functional mode, sign-off's extraction rules), setup at the slow corner and hold at
the fast one. Cells are counted without fill.

=================================  ===============  ===============  ===============  ===============
Figure, before / after             mud_part         reacher_mud      mud_part_eco     reacher_mud_eco
=================================  ===============  ===============  ===============  ===============
Worst data transition              1.855 / 1.088    1.847 / 1.085    1.836 / 1.071    1.841 / 1.011
Data nets above 1.263 ns           78 / 0           94 / 0           104 / 0          92 / 0
Setup slack                        +0.370 / +0.477  +0.472 / +0.352  +0.295 / +0.303  +0.417 / +0.295
Hold slack                         +0.131 / +0.115  +0.084 / +0.068  +0.121 / +0.092  +0.081 / +0.105
Cells                              34,923 / 35,339  44,575 / 46,497  35,577 / 36,034  45,365 / 47,454
ECO changes besides banned cells   \-               \-               23 / 18          201 / 173
=================================  ===============  ===============  ===============  ===============

Flat timing passes in every mode, with setup +0.302 / +0.278 ns and fast hold +0.070 / +0.072 ns
frozen, and +0.209 / +0.192 and +0.063 / +0.082 ns after the ECO. The router left no violation at
either level. The top pays most of the cost, 1,922 cells and 0.12 ns of setup, because its 25%
margin aims its long wires at 0.95 ns.

The partition's sign-off, ``signoff run signoff/mud_part.toml -j 6``, ended with
``SIGNOFF OPEN mud_part (not signed off): 26 passed; open: bench, coverage, mutants, gatesim``,
which are the frame-margin rows of ``signoff/pending``. Timing, electrical, DRC and LVS passed,
with setup +0.477 ns and hold +0.115 ns. On sign-off's slow SPEF the partition's worst data
transition is 1.117 ns, and no net is above 1.263 ns.

Not checked
-----------

The sign-off of the top and of both ECOs was not run. The top's RTL is about to change, so its
layout here only shows that the settings work on the current RTL.
