Release 1.3
===========

Release 1.2 was signed off with power figures that spanned the whole workload run, 243.5 us, of
which the first 68 us leave the datapath idle. The testbench prints a sustained window
(``power_from_ns`` 68,199 and ``power_to_ns`` 213,476), and over it release 1.2 draws 43.71 mW a
partition and 197.60 mW with the top, well above its goals of 30.5 and 157 mW. Release 1.3 judges
power over that window and lowers it: the partition's synthesis gates its remaining enable
registers, the partition's outline loses three rows to keep 52% utilization, and the top's
outline follows. The release also takes up the other items of release 1.2's review: the top's
far-apart gates are cloned by location (R2), the partition's read-data registers sit at their
banks (R3), the top's early gates are balanced against the stretch taps (R4), and the top's port
buffers stay at their pins (R5). The function at every port is cycle for cycle that of release
1.2, on the same testbench, with the same pins, SRAMs, clocks, modes and port budgets. The
specification's Power, Partition floorplan and Top floorplan sections give the design, and review
rows D1 to D5 and Q1 to Q5 in ``doc/design_review.rst`` the faults found on it.

Changes
-------

* Power window: ``[power] from_ns`` and ``to_ns`` name the testbench's window figures in all four
  sign-off configurations. The goals are 41.09 mW a partition and 187.72 mW for the top with its
  partitions, 6% and 5% below release 1.2's window figures. ``make power-whole-run`` measures the
  whole run beside them with ``signoff/*.whole_run.toml``, each in its own folder.
* Partition synthesis infers ``sg13g2_slgcp_1`` gates, eight registers a gate, as at the top, and
  reads ``constraints/mud_part.synth.sdc`` (the reset and ``test_mode`` timed). It makes 117 gates
  for 888 registers, no gated register keeps its multiplexer, and 104 registers in groups under
  eight bits keep theirs. The scan swap joins every gate's test enable to ``scan_en``. The RTL did
  not change.
* Partition outline 1,917.12 by 786.24 um (208 rows, release 1.2: 211), the three rows taken out
  of the band between the SRAM rows. Top outline 4,010.64 by 2,005.32 um (release 1.2: 4,056.00
  by 2,028.00 um), the strip as tall as before.
* ``flow/mud_part/read_registers.tcl`` places every bank's 64 read-data registers, and the
  buffers and inverters between pin and register, in the first rows outside the bank's keep-out
  after global placement (256 registers and 174 cells).
* ``flow/reacher_mud/gate_clones.tcl`` copies every inferred top gate whose registers span more
  than 300 um, one copy per cluster of registers (23 gates, 19 copies). Every gate behind another
  gate now gets a tree of its own.
* ``flow/reacher_mud/clock_balance.tcl`` puts a delay buffer in front of a gate whose registers all
  arrive at least two steps (0.2 ns) before the balance target (89 buffers).
* ``flow/reacher_mud/port_buffers.tcl`` gives ``test_mode`` a buffer of its own, counts a lone
  inverter as a port cell, keeps every port cell from repair and fixes it once it is legalized.
  The ECO round swaps such a cell in place when it is banned and fixes it again (commit 750e509,
  after the first build stopped there).

Baseline
--------

Release 1.2 was measured again over the window (run ``release-6-window``): a worktree of commit
579a7b2 with an empty build folder, its layouts and ECO rebuilt by ``make``, and ``signoff run
--only power`` of each configuration with the window added, each in its own folder. The top's run
took the partition's figure through ``power.macro_mw``, since a partial partition report is not
read as the partition's power. The frozen partition and top gave the same figures whole-run as run
``release-6`` (27.26 and 21.78 mW own), so the layouts are those of the release.

=====================================  ==============  ==============  ==============
Release 1.2 (mW)                       Whole run       Window          Goal of 1.2
=====================================  ==============  ==============  ==============
``mud_part``                           27.26           43.71           30.5
``reacher_mud`` with partitions        130.82          197.60          157
``mud_part`` after the ECO             28.01           44.87           -
``reacher_mud`` after the ECO          134.34          202.81          -
=====================================  ==============  ==============  ==============

Release 1.2's goals hold over the whole run only. Over the window both fail, by 13.2 and
40.6 mW.

Run
---

Run ``release-7`` is one ``make signoff`` in a clean clone of commit 750e509 with an empty build
folder and an empty home folder, on 15 cores, beside the release bars of each level as soon as its
sign-off had passed. At first the clone's folder had no copy of the locked limits beside it, so
the partition's frozen sign-off listed the lock check as not applicable. The lock was reachable
before the other configurations ran, and ``signoff run signoff/mud_part.toml --only lock`` in the
same clone (its own ``--out``) then passed. ``make release`` ran every
configuration again with every check, the lock among them.

It took 132 minutes. Sign-off passed at all four configurations, and 25 of the 27 steps passed::

   PASS  signoff-part                  1181s  build/signoff/signoff-part.log
   PASS  signoff-top                   3051s  build/signoff/signoff-top.log
   PASS  signoff-eco                   5109s  build/signoff/signoff-eco.log
   FAIL  timing                          31s  build/signoff/timing.log
   FAIL  timing-eco                      32s  build/signoff/timing-eco.log
   PASS  power-whole-run                458s  build/signoff/power-whole-run.log
   PASS  mud_part-floorplan-check         0s  build/signoff/mud_part-floorplan-check.log
   PASS  reacher_mud-floorplan-check      1s  build/signoff/reacher_mud-floorplan-check.log
   ...
   signoff: 25 passed, 2 failed

   SIGNOFF PASS mud_part: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS reacher_mud: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS mud_part_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS reacher_mud_eco: 31 passed; not applicable: rebuilt, faults, record

Both timing steps failed in flat timing's functional mode on 16 unconstrained endpoints that were
not listed: the partition's scan chains are stitched by placement, the new outline starts them at
other flip-flops (``read_data_b[64]``, ``u_out.data[37]``, ``u_regs.waits[5]`` and
``wgt_data_q[22]`` of each partition), and ``scripts/flat_unconstrained.txt`` still named release
1.2's heads, as in run ``release-5``. Commit e29f0ec names the new ones, and ``make -k timing
timing-eco`` in the same clone then passed in every mode and corner, with the clock tree reports
and the summed IR drop.

Run ``release-8`` is a second clean ``make signoff``, of commit e29f0ec, in a new clone with empty
build and home folders. It passed all 27 steps in 123 minutes::

   PASS  signoff-part                  1169s  build/signoff/signoff-part.log
   PASS  signoff-top                   2765s  build/signoff/signoff-top.log
   PASS  signoff-eco                   4810s  build/signoff/signoff-eco.log
   PASS  timing                          49s  build/signoff/timing.log
   PASS  timing-eco                      50s  build/signoff/timing-eco.log
   PASS  power-whole-run                437s  build/signoff/power-whole-run.log
   ...
   signoff: 27 passed, 0 failed

   SIGNOFF PASS mud_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS reacher_mud: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS mud_part_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS reacher_mud_eco: 31 passed; not applicable: rebuilt, faults, record

The final DEF of every level, frozen and ECO, is byte for byte that of run ``release-7``, and
``signoff run --record`` left ``runs/signoff.csv`` unchanged, so every figure in this record holds
for both runs. The release bars and the hand-off were run once, in the clone of ``release-7``.
A CI rehearsal of commit 630a63f (``.ci/run`` in a clean clone with an empty home folder, beside
run ``release-8``) passed all 20 steps in 12 minutes 23 seconds.

Two builds before it stopped and decided something. The first (``trial-13``, a ``make signoff``
of commit 59aaf4f in the main checkout with an empty build folder) signed off both frozen levels
(``SIGNOFF PASS``, partition 38.77 mW and top 178.24 mW over the window, setup +0.512 and
+0.485 ns), and then the top's ECO stopped: the kit update swaps every ``sg13g2_buf_1``, and the
top's port buffers, now fixed and kept from repair (R5), refused the swap (``ODB-0368 Attempt to
change master of dont_touch instance input5367``). The ECO round now lifts the hold for the swap
and fixes the cell again (commit 750e509); the top's ECO then ran through with 1.52% of its cells
changed besides the swaps. The second (``trial-r4``, the top alone in a worktree) tried the
balance of early gates (R4) before it was committed, below.

Power
-----

Power is the sign-off command's figure at the typical corner. The window figures are those of the
sign-off runs of ``release-7``; the whole-run figures come from ``make power-whole-run`` on the same
layouts (the top's own cells, to which the record adds four partitions). Release 1.2's are those
of ``release-6-window`` and ``release-6``.

=====================================  ============  ============  ============  ============
Level (mW)                             Window 1.2    Window 1.3    Whole 1.2     Whole 1.3
=====================================  ============  ============  ============  ============
``mud_part``                           43.71         38.77         27.26         22.19
``reacher_mud``, own cells             22.75         23.21         21.78         22.24
``reacher_mud`` with partitions        197.60        178.28        130.82        110.99
``mud_part`` after the ECO             44.87         39.94         28.01         22.92
``reacher_mud`` after the ECO          202.81        183.51        134.34        114.44
=====================================  ============  ============  ============  ============

Both goals are met: the partition is 11.3% below release 1.2 over the window (goal 6%, 41.09 mW),
and the top with its partitions 9.8% below (goal 5%, 187.72 mW).

By the command's own split over the window (mW):

=================  ============  ============  ============  ============
Kind               ``mud_part``  ``mud_part``  top, own      top, own
                   1.2           1.3           1.2           1.3
=================  ============  ============  ============  ============
Internal           32.36         28.12         15.67         16.10
Switching          11.34         10.64         7.07          7.10
Clock network      5.98          4.28          7.45          7.99
Sequential         15.47         12.38         9.52          9.48
Combinational      9.29          9.18          4.54          4.49
Macros             12.97         12.93         1.24          1.24
=================  ============  ============  ============  ============

By kind of cell and by unit, summed from the command's ``power/instances.tsv`` with
``scripts/power_units.py`` (mW):

===============  ========  ========  ========  ========  ========  ========  ========  ========
Kind             Window                                  Whole run
---------------  --------------------------------------  --------------------------------------
\                part 1.2  part 1.3  top 1.2   top 1.3   part 1.2  part 1.3  top 1.2   top 1.3
===============  ========  ========  ========  ========  ========  ========  ========  ========
Registers        15.47     12.38     9.52      9.48      11.72     8.42      9.21      9.17
Clock tree       5.97      4.05      6.43      6.96      4.94      3.04      6.36      6.88
Clock gates      0.01      0.23      1.02      1.04      0.01      0.22      0.98      1.00
Logic            9.29      9.18      4.54      4.49      5.59      5.52      4.16      4.12
SRAMs            12.97     12.93     1.24      1.24      5.00      4.98      1.07      1.07
Total            43.71     38.77     22.75     23.21     27.26     22.19     21.78     22.24
===============  ========  ========  ========  ========  ========  ========  ========  ========

==================  ============  ============
Unit, window (mW)   1.2           1.3
==================  ============  ============
``mud_part`` top    11.54         11.73
``u_core``          8.17          8.24
four banks          12.98         12.92
partition tree      5.97          4.05
``u_wgt``           2.42          0.29
``u_out``           1.13          0.64
``u_seq``           0.71          0.67
``u_smp``           0.48          0.11
``u_regs``          0.30          0.09
``u_weights``       9.63          9.53
top tree            6.43          6.96
top level           1.92          1.97
``u_collect``       1.77          1.77
``u_dist``          1.38          1.37
``u_regs`` (top)    1.05          1.05
``u_sched``         0.47          0.47
==================  ============  ============

The partition saved 4.95 mW over the window against the specification's estimate of 2.35 to
3.87 mW (Power, Expected saving). The registers saved 3.09 mW, between the estimate's clock-pin
part on the Liberty's energy (2.04 mW) and on the power run's own charge (3.96 mW), and the
partition's tree 1.92 mW, three times the estimate's leaf share: the tree builder's buffers behind an inferred gate now idle with their registers. The
gates cost 0.22 mW. The weight store alone (``u_wgt``, enable duty 0.01) fell from 2.42 to
0.29 mW. The top's own cells rose by 0.46 mW, all of it in the tree (the clones' trees and the
balance buffers, 398 clock cells more than release 1.2).

The SRAMs' access counts (``make sram-estimate``) are those of release 1.2, as the function is:
21.55 mW a partition (``u_part0``) and 3.17 mW for the top's two SRAMs over the window, 13.04 and
2.91 mW over the whole run. The command prices the partition's banks at 12.93 mW over the window
and 4.98 mW over the whole run. With the access counts in their place, a partition would take
about 47.4 mW over the window (release 1.2: 52.3 mW).

Clock gates and clones
----------------------

The partition has 119 gates: the two coarse gates of release 1.2 (``u_datapath_gate``, 1,386
registers, and ``u_crossbar_gate``, 256) and 117 inferred ones for 888 registers, each driving
exactly eight except one of six in the partition's top module. By unit they take 520 registers of
``u_wgt`` (65 gates), 196 of ``u_out`` (28), 105 of ``u_smp`` (14), 44 of ``u_regs`` (6) and 17
of ``u_seq`` (3). The remaining 424 registers run on the free clock, 104 of them on their kept
multiplexers.

The top has 582: the divider's and the weight engine's coarse gates, release 1.2's 561 inferred
gates and 19 clones. After global placement 23 inferred gates had registers more than 300 um
apart (width plus height). Eighteen of them were split into 37 clusters (one of them into three),
and five stayed whole because every split left a lone register: the three of ``u_collect``
(clockgate 30 to 32, spans of 324 to 384 um), ``u_weights.clockgate$_141`` (309 um) and
``u_weights.clockgate$_193``, whose eight registers span 1,342 um (review row Q1). The placement
log lists every gate and copy, its cluster's registers, place and span::

   gate                               cell                                       sinks    x (um)    y (um)    span
   u_collect.clockgate$_30            u_collect.clockgate$_30                        8    3268.3     199.0   383.8
   u_collect.clockgate$_31            u_collect.clockgate$_31                        8    3231.5     151.5   378.8
   u_collect.clockgate$_32            u_collect.clockgate$_32                        7    3243.1      55.8   323.7
   u_weights.clockgate$_10            u_weights.clockgate$_10                        3    1387.5      85.9    14.6
   u_weights.clockgate$_10            u_weights.clockgate$_10_clone_1                5     630.7      72.7    36.0
   u_weights.clockgate$_11            u_weights.clockgate$_11                        2    1443.4      83.5    17.0
   u_weights.clockgate$_11            u_weights.clockgate$_11_clone_1                6    2149.2      63.7    73.9
   u_weights.clockgate$_119           u_weights.clockgate$_119                       4    1389.3      36.9    55.4
   u_weights.clockgate$_119           u_weights.clockgate$_119_clone_1               4    2138.8      56.2    48.9
   u_weights.clockgate$_123           u_weights.clockgate$_123                       4    1292.8     144.9    24.5
   u_weights.clockgate$_123           u_weights.clockgate$_123_clone_1               4    2440.9     141.0    68.8
   u_weights.clockgate$_141           u_weights.clockgate$_141                       8     789.2     267.3   308.6
   u_weights.clockgate$_145           u_weights.clockgate$_145                       4     635.8     333.9    27.0
   u_weights.clockgate$_145           u_weights.clockgate$_145_clone_1               4     398.6     223.2    33.5
   u_weights.clockgate$_149           u_weights.clockgate$_149                       6     212.2     337.8    46.7
   u_weights.clockgate$_149           u_weights.clockgate$_149_clone_1               2     387.2     180.4    10.1
   u_weights.clockgate$_15            u_weights.clockgate$_15                        6     705.3     146.9    41.3
   u_weights.clockgate$_15            u_weights.clockgate$_15_clone_1                2    2408.7     114.9    10.8
   u_weights.clockgate$_158           u_weights.clockgate$_158                       4    1581.9     211.9    33.4
   u_weights.clockgate$_158           u_weights.clockgate$_158_clone_1               4    1177.1      26.2    45.2
   u_weights.clockgate$_166           u_weights.clockgate$_166                       6    1529.2     293.4   199.7
   u_weights.clockgate$_166           u_weights.clockgate$_166_clone_1               2    1695.8     245.4     9.0
   u_weights.clockgate$_170           u_weights.clockgate$_170                       4    1858.4     254.8    31.6
   u_weights.clockgate$_170           u_weights.clockgate$_170_clone_1               2      85.5     167.6    46.0
   u_weights.clockgate$_170           u_weights.clockgate$_170_clone_2               2     883.8     110.4    14.4
   u_weights.clockgate$_172           u_weights.clockgate$_172                       6      54.8     253.4    99.0
   u_weights.clockgate$_172           u_weights.clockgate$_172_clone_1               2     184.3     104.3    10.8
   u_weights.clockgate$_177           u_weights.clockgate$_177                       2     108.7     265.4     8.7
   u_weights.clockgate$_177           u_weights.clockgate$_177_clone_1               6     194.1      85.6    93.3
   u_weights.clockgate$_190           u_weights.clockgate$_190                       5     939.9     219.9    38.7
   u_weights.clockgate$_190           u_weights.clockgate$_190_clone_1               3    1174.1     315.8    39.1
   u_weights.clockgate$_193           u_weights.clockgate$_193                       8     723.1     229.9  1341.8
   u_weights.clockgate$_20            u_weights.clockgate$_20                        5     773.1      63.7   248.1
   u_weights.clockgate$_20            u_weights.clockgate$_20_clone_1                2    2050.9      90.0    19.5
   u_weights.clockgate$_251           u_weights.clockgate$_251                       2    1429.2      35.1    31.1
   u_weights.clockgate$_251           u_weights.clockgate$_251_clone_1               6    1471.6     271.2    46.6
   u_weights.clockgate$_48            u_weights.clockgate$_48                        3    2127.3     112.8    18.5
   u_weights.clockgate$_48            u_weights.clockgate$_48_clone_1                4     992.3      38.2    26.5
   u_weights.clockgate$_90            u_weights.clockgate$_90                        5     893.5      87.0    46.0
   u_weights.clockgate$_90            u_weights.clockgate$_90_clone_1                2    1195.4     124.6    11.8
   u_weights.clockgate$_92            u_weights.clockgate$_92                        5     963.4      51.0    45.2
   u_weights.clockgate$_92            u_weights.clockgate$_92_clone_1                2    2080.9      96.2    14.4

The top's clock tree report (``make timing``, slow corner) gives every gate and clone with its
sinks and their mean arrival against the ungated registers' mean:

::

   gate or copy                             sinks  against the ungated mean (ns)
   u_collect.clockgate$_30                      8   +0.230
   u_collect.clockgate$_31                      8   +0.198
   u_collect.clockgate$_32                      7   +0.263
   u_weights.clockgate$_10                      3   +0.031
   u_weights.clockgate$_10_clone_1              5   +0.013
   u_weights.clockgate$_11                      2   -0.001
   u_weights.clockgate$_11_clone_1              6   -0.017
   u_weights.clockgate$_119                     4   +0.035
   u_weights.clockgate$_119_clone_1             4   +0.074
   u_weights.clockgate$_123                     4   +0.017
   u_weights.clockgate$_123_clone_1             4   +0.000
   u_weights.clockgate$_141                     8   +0.132
   u_weights.clockgate$_145                     4   +0.042
   u_weights.clockgate$_145_clone_1             4   +0.009
   u_weights.clockgate$_149                     6   +0.021
   u_weights.clockgate$_149_clone_1             2   -0.013
   u_weights.clockgate$_15                      6   +0.033
   u_weights.clockgate$_15_clone_1              2   +0.052
   u_weights.clockgate$_158                     4   +0.040
   u_weights.clockgate$_158_clone_1             4   +0.039
   u_weights.clockgate$_166                     6   +0.030
   u_weights.clockgate$_166_clone_1             2   +0.009
   u_weights.clockgate$_170                     4   +0.058
   u_weights.clockgate$_170_clone_1             2   +0.018
   u_weights.clockgate$_170_clone_2             2   -0.024
   u_weights.clockgate$_172                     6   +0.036
   u_weights.clockgate$_172_clone_1             2   -0.015
   u_weights.clockgate$_177                     2   +0.049
   u_weights.clockgate$_177_clone_1             6   +0.029
   u_weights.clockgate$_190                     5   +0.014
   u_weights.clockgate$_190_clone_1             3   +0.019
   u_weights.clockgate$_193                     8   +0.404
   u_weights.clockgate$_20                      5   +0.057
   u_weights.clockgate$_20_clone_1              2   +0.049
   u_weights.clockgate$_251                     2   +0.031
   u_weights.clockgate$_251_clone_1             6   +0.044
   u_weights.clockgate$_48                      3   -0.012
   u_weights.clockgate$_48_clone_1              4   +0.015
   u_weights.clockgate$_90                      5   +0.024
   u_weights.clockgate$_90_clone_1              2   -0.013
   u_weights.clockgate$_92                      5   +0.011
   u_weights.clockgate$_92_clone_1              2   +0.043

The ungated registers arrive at 1.746 to 1.991 ns, mean 1.888 ns. Every copy clocks its registers
within -0.024 and +0.074 ns of that mean. The gates that stayed whole are the latest: the three
of ``u_collect`` at +0.198 to +0.263 ns and ``u_weights.clockgate$_193`` at +0.404 ns, whose eight
registers are spread over 1,342 um behind 13 buffers of its own tree (review row Q1). Over all
582 gates the sinks lie between -0.122 and +0.404 ns of the ungated mean, and 7 gates are more
than 0.2 ns late. In release 1.2 the far-apart gates of the weight engine came up to 0.9 ns after
the other registers (review item R2 of release 1.2). The
top's clock tree report lists all 582 gates with their sinks and arrival (review row D5).

The balance step put 89 buffers in front of gates whose registers all arrived at least 0.2 ns
before its target (2.033 ns), in two rounds, beside 50 delay buffers on whole branches as in
release 1.2.

Timing
------

Setup at the slow corner and hold at the fast corner with 5% OCV, worst of every mode, from the
sign-off runs; flat timing is the project's own across both netlists (``make timing`` and ``make
timing-eco``).

=====================================  ==============================  ==============================
Figure (ns)                            Release 1.2 (``release-6``)     Release 1.3 (``release-7``)
=====================================  ==============================  ==============================
Setup, partition / top / flat          +0.454 / +0.400 / +0.327        +0.512 / +0.521 / +0.440
Same after the ECO                     +0.306 / +0.538 / +0.198        +0.314 / +0.718 / +0.233
Hold, partition / top / flat           +0.113 / +0.082 / +0.089        +0.116 / +0.088 / +0.063
Same after the ECO                     +0.103 / +0.083 / +0.053        +0.070 / +0.101 / +0.076
=====================================  ==============================  ==============================

The partition's worst path in release 1.2 ran from ``u_bank3.u_macro/B_DOUT[14]`` (6.93 ns clock
to output) through an ``sg13g2_buf_2`` and 169 fF of wire to ``read_data_b[110]`` (+0.454 ns). With
the read-data registers at their pin rows the bank's output drives 7 to 8 fF, and the worst
read-data paths are +1.152 ns on port A (``u_bank1`` ``A_DOUT[5]`` to ``read_data_a[37]``) and
+1.101 ns on port B (``u_bank3`` ``B_DOUT[16]`` to ``read_data_b[112]``), by a timing run of our
own on sign-off's slow parasitics with the same 5% derates. The partition's worst path is now in
the datapath, from ``u_core.w2a_pass`` through the multiplier's adder logic to
``u_core.g_unit[0].u_cmul.k1[32]`` (+0.512 ns).

The top's worst path in release 1.2 launched from ``u_weights.u_pair.at[4]`` at 2.164 ns, behind
the balance step's delay buffers on stretch 2, and captured at ``u_weights.wgt_data[87]`` at
1.775 ns behind ``u_weights.clockgate$_347`` on the gate tap of stretch 1, 0.389 ns of skew against
setup (+0.400 ns). In release 1.3 the same pair of taps meets on the worst path, from
``u_weights.u_pair.at[0]`` (clock at 2.005 ns) to ``u_weights.wgt_data[89]`` (1.736 ns), with
0.270 ns of skew: the balance step put one buffer in front of ``clockgate$_347``, which now clocks
its registers 0.108 ns later. The data path, 21 cells through the fanout chains of the slot
phase and the selection of the weight data, still takes about 7.3 ns, and setup is +0.521 ns. In the trial top of the same commit without the balance of
gates (``trial-13``) the worst path was the same pair at +0.485 ns, with 0.38 ns of skew.

Flat timing of run ``release-7`` after the list's update (ns, worst of each mode; setup at the slow
corner, hold at the fast one):

==============  ==============  ==============  ==============  ==============
Mode            Setup, frozen   Hold, frozen    Setup, ECO      Hold, ECO
==============  ==============  ==============  ==============  ==============
func            +0.440          +0.085          +0.233          +0.086
shift           +25.740         +0.063          +25.591         +0.076
capture         +3.901          +0.063          +4.187          +0.076
==============  ==============  ==============  ==============  ==============

The flat worst setup path is the partition's own, ``u_part0/u_core.w2a_pass`` to
``u_part0/u_core.g_unit[0].u_cmul.k1[25]`` (``u_part3`` after the ECO), and the flat worst hold is
``u_sched.queue_boundary[2][10]`` to ``scan_out[15]`` in the test modes (+0.063 ns), and after the
ECO ``u_regs.read_ready`` to ``s_axi_arready`` (+0.076 ns). The worst hold of each level's own
sign-off is ``u_core.result[92]`` into ``u_bank2`` (+0.116 ns, capture mode) in the partition,
``u_collect.buffer[7][9]`` to ``u_collect.buffer[5][7]`` (+0.088 ns) at the top, and after the ECO
``port_a_addr[35]`` into ``u_bank3`` (+0.070 ns) and ``u_collect.buffer[1][38]`` to
``u_collect.buffer[5][38]`` (+0.101 ns). The top's worst setup after the ECO runs from
``u_weights.u_entries.claim_pointer[0]`` to ``u_weights.wgt_data[89]`` (+0.718 ns).

Clock trees and transitions
---------------------------

From the project's clock tree reports at the slow corner (``make timing`` and ``make timing-eco``):

=============================================  ================  ================
Figure                                         Frozen            ECO
=============================================  ================  ================
Partition, sink transition worst / mean        0.101 / 0.078 ns  0.108 / 0.081 ns
Partition, worst data transition               1.002 ns          1.127 ns
Top, sink transition worst / mean              0.200 / 0.053 ns  0.213 / 0.054 ns
Top, slowest tree load (divider gate's clock)  0.335 ns          0.367 ns
Top, insertion of ungated registers, mean      1.888 ns          -
Top, worst data transition                     1.128 ns          1.043 ns
Data nets above 1.263 ns, either level         0                 0
Partition's tree latency in its views, slow    1.265 ns          -
=============================================  ================  ================

Summed IR drop with the window's power: 0.130% ``VDD`` and 0.132% ``VSS`` frozen, 0.138% and
0.140% after the ECO (release 1.2 over the whole run: 0.112% and 0.112%, 0.115% and 0.114%).

Cells, area and outlines
------------------------

=========================================  ==========================  ==========================
Figure                                     Release 1.2                 Release 1.3
=========================================  ==========================  ==========================
Synthesized cells, partition / top         30,582 / 32,557             29,394 / 32,557
Ceilings, partition / top                  51,000 / 42,000             51,000 / 42,000
Placed cells, partition / top              35,245 / 40,125             34,195 / 40,035
Same after the ECO                         35,781 / 40,912             34,730 / 40,852
Cell area, partition / top                 502,066 / 698,504 um2       488,660 / 697,890 um2
Partition outline                          1,917.12 by 797.58 um       1,917.12 by 786.24 um
Partition die area                         1,529,057 um2               1,507,316 um2
Top outline                                4,056.00 by 2,028.00 um     4,010.64 by 2,005.32 um
Top die area                               8,225,568 um2               8,042,617 um2
Partition start utilization                52.26%                      51.97%
Channels, column / row                     39.84 / 37.80 um            39.84 / 37.80 um
=========================================  ==========================  ==========================

Placed cells are counted in each final DEF without fill, tap and antenna cells, for both releases
alike. Both die areas lie inside the locked goals' ranges (1,490,000 to 1,529,100 um2 and
7,900,000 to 8,225,650 um2). The partition's placement starts with 33,005 cells of 467,678 um2 on
the 899,921 um2 beside its SRAMs. Both floorplan checks passed in run ``release-7``.

Late kit update
---------------

The ECO was applied again to both new frozen databases with the same checks. No banned instance
is left, and the outline, macros, pins and grid are those of the frozen layouts (sign-off's frozen
check, and ``scripts/eco_check.tcl``).

=========================================  ==========================  ==========================
Level                                      Release 1.2                 Release 1.3
=========================================  ==========================  ==========================
Partition, changed besides the swaps       1.52% (537)                 1.58% (539)
Top, changed besides the swaps             1.99% (799)                 2.05% (821)
=========================================  ==========================  ==========================

In the partition the ECO swapped 4,765 banned cells and added 511 chain buffers for its delay
cells, in the top 6,491 and 194. The top's 252 port cells were swapped in place where banned and
stayed fixed at their pins.

Release bars, hand-off and verification
---------------------------------------

``make release`` ran each configuration in the clone of run ``release-7`` once its sign-off had
passed::

   SIGNOFF PASS mud_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mud_part_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS reacher_mud: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS reacher_mud_eco: 32 passed; not applicable: rebuilt, faults

``make handoff`` in the same clone wrote and read back every view, and all 52 lines of the timing
model check passed. The views are at most 0.007 ns optimistic in any group, and every input pin of
the top but ``clk`` loads at most 0.013 pF (0.015 pF after the ECO), where release 1.2 had eleven
at 0.05 to 0.12 pF (review item R5).

The scan shift simulation through every chain and the four-state reset check passed on both
levels, frozen and ECO. Coverage and mutants were judged again at the command's bars in the
release runs. The partition's surviving mutants are 9 and 28, as in release 1.2, both proved by
``make mutant-proofs``; the top's are those of release 1.2 (``runs/release_1_2.rst``). The block
cycles (1,817) and the frame margin (+836 cycles) of the locked testbench are unchanged.
``scripts/enable_duty.py`` was seen to fail on a register table without rows and on an activity
file with an unparsed line.

An earlier CI rehearsal, of commit 32a2e39, passed all 20 steps in 15 minutes 22 seconds.

Open
----

* ``u_weights.clockgate$_193`` stayed whole under the clone rule, and its eight registers, spread
  over 1,342 um, arrive 0.40 ns after the free registers. Timing is met with it (review row Q1).
* The partition's expected saving was an estimate from release 1.2's activity; the gates' measured
  open share over the window was not computed separately.
* Cell counts stay about twice the requirements' estimates (``signoff/pending``, row
  ``size_against_estimate``).
