Release 1.2
===========

Release 1.1.1 spent most of its power clocking registers that had nothing to load: every one of the
partition's 2,950 registers and the top's 5,397 ran on the free clock, and the top's clock tree of
975 cells took 18.9 mW by itself (run ``release-4``). Release 1.2 stops the clock of register
groups while they cannot load and builds the top's tree by script. The function at every port is
cycle for cycle that of release 1.1.1, and the outlines, pins, SRAMs and limits are unchanged.
The specification's Power section gives the design, and review rows G1 to G4 and P1 to P5 in
``doc/design_review.rst`` the faults found on it and their tests.

Changes
-------

* Partition: two coarse gates through ``mud_clock_gate``. ``u_datapath_gate`` clocks 1,386
  registers of the butterfly datapath (operands, multipliers, results, pass decode, port B read
  data) while a four-bit count, loaded with 8 by a block marker or an issued operation, is above
  zero. ``u_crossbar_gate`` clocks the 256 port A read-data and crossbar registers, which the
  symbol readout shares, with the same enable or either readout tag. Eight is the depth of a late
  pass, from the third to the ninth edge after an issue.
* Weight engine: one coarse gate clocks the 2,100 data registers of the pair pipeline and the
  reciprocal while a computing job or a pass-through is in progress. The slot phase, the pair ages
  and every register that makes a strobe, request or memory enable stay on the free clock.
* Top synthesis infers a gate for each group of at least eight registers that share an enable,
  at most eight behind one gate: 561 gates for 4,179 register bits, nested behind the coarse and
  divider gates where they meet them. Their test enables are joined to ``scan_en`` at the scan
  swap. Synthesis reads ``constraints/reacher_mud.synth.sdc``, the functional mode with the resets
  and ``test_mode`` timed, because without it no gate is inferred (``tools/README.rst``).
* Top clock tree: ``flow/reacher_mud/clock_tree.tcl`` places a trunk of 18 buffers from the
  ``clk`` pin along the strip, taps the partitions from its centre, the SRAMs and the divider's
  gate ahead of their stretch and the weight engine's gate from the root, and lets the tree
  builder build the leaves from ``sg13g2_buf_2``, ``_4`` and ``_8`` only.
  ``flow/reacher_mud/clock_balance.tcl`` then splits nets over eight loads and delays early
  branches (``runs/top_clock_balance.rst``).
* The partition's scan outputs carry the load of the top's wire in the partition's constraints
  (0.4 pF), so that repair drives them with ``sg13g2_buf_4``.

Run
---

Run ``release-6`` is one ``make signoff`` in a clean clone of commit 6b29fbe with an empty build
folder and an empty home folder, on 15 cores, beside two CI rehearsals at the lowest priority and
the release bars' runs of the levels already done. It took 133 minutes, and all 26 steps passed::

   PASS  mud_part-layout                 72s  build/signoff/mud_part-layout.log
   PASS  signoff-part                  1263s  build/signoff/signoff-part.log
   PASS  reacher_mud-final              522s  build/signoff/reacher_mud-final.log
   PASS  signoff-top                   2869s  build/signoff/signoff-top.log
   PASS  signoff-eco                   5068s  build/signoff/signoff-eco.log
   PASS  antenna-part                   610s  build/signoff/antenna-part.log
   PASS  antenna-top                   1521s  build/signoff/antenna-top.log
   PASS  antenna-part-eco               570s  build/signoff/antenna-part-eco.log
   PASS  antenna-top-eco               1481s  build/signoff/antenna-top-eco.log
   PASS  timing                          63s  build/signoff/timing.log
   PASS  timing-eco                      63s  build/signoff/timing-eco.log
   PASS  mud_part-floorplan-check         0s  build/signoff/mud_part-floorplan-check.log
   ...
   PASS  banned-cells-top                 4s  build/signoff/banned-cells-top.log
   signoff: 26 passed, 0 failed

   SIGNOFF PASS mud_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS reacher_mud: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS mud_part_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS reacher_mud_eco: 31 passed; not applicable: rebuilt, faults, record

The layouts are those of run ``release-5`` to the figure: the RTL, constraints and layout scripts
did not change, the thread counts are pinned, and ``signoff run --record`` left
``runs/signoff.csv`` unchanged at all four configurations. The commits after 6b29fbe change CI's
step list and thread counts in the ``Makefile`` (targets ``ci``, ``ci-part-function`` and
``ci-top-function``, which ``make signoff`` does not use), add the proof of partition mutant 28
(``tests/mutants/part_grant_history.sh``, below) and change the documents.

Flat timing's port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 6b29fbe mended the one check that run ``release-5`` left failing. The top's port budgets
count from the mean clock arrival at the registers. In the top's own sign-off and in its timing
view a partition is a block, so the mean is that of the top's registers. Flat timing read the same
constraints over both netlists, where the partitions' registers, three quarters of all, moved the
mean by their own insertion and put the reference on a partition register
(``u_part2/u_core.held_coef2[0]``, clock at 1.008 ns at the fast corner, against the top's mean of
0.904 ns). With that later reference the ECO layouts read -0.006 ns of hold at ``s_axi_arready``
in shift and capture modes, where the top's own sign-off of the same layout read +0.083 ns.
``scripts/flat_load.tcl`` now points each ``at_mean_arrival`` of the constraints at the top's
registers that the clock reaches on its rising edge, without macros, clock gates and dividers, and
prints the pin it takes (for ``clk`` at the fast corner, ``u_regs.ar_addr_sampled[10]``, 0.904 ns,
among 5,189 registers; the 211 registers of ``clk_reg`` have their own). A first version took
every register that ``all_registers -rise_clock clk`` lists, which includes those behind the
divider, and in functional mode at the slow corner picked one of ``clk_reg``'s, whose ``clk``
arrival is undefined: hold read -1.779 ns at ``ce_valid``'s register. The clock's own rising edge
is now read from each pin's arrival. Every timing case still fails on its bad input
(``make timing-cases``, on run ``release-5``'s layouts).

Flat timing of run ``release-6`` (ns, worst of each mode; setup at the slow corner, hold at the
fast one):

==============  ==============  ==============  ==============  ==============
Mode            Setup, frozen   Hold, frozen    Setup, ECO      Hold, ECO
==============  ==============  ==============  ==============  ==============
func            +0.327          +0.089          +0.198          +0.080
shift           +24.717         +0.089          +24.772         +0.053
capture         +2.805          +0.089          +2.823          +0.053
==============  ==============  ==============  ==============  ==============

The ECO's worst hold, +0.053 ns, is at ``s_axi_arready`` in the test modes, against +0.083 ns in
the top's own sign-off. The clock tree reports of both levels and the summed IR drop (0.112% VDD
and VSS frozen, 0.115% and 0.114% after the ECO) passed in the same steps.

Earlier runs
~~~~~~~~~~~~

Run ``release-5`` was one ``make signoff`` in a clean clone of commit 3f0f34d, in 131 minutes,
with the same four ``SIGNOFF PASS`` lines and 24 of its 26 steps passing. Both timing steps failed
in flat timing's functional mode on the partition's scan chain heads: the partition's chains are
stitched by placement, its new layout starts them at other flip-flops, and
``scripts/flat_unconstrained.txt`` still named release 1.1.1's. Commit e44e93d names the new ones,
and ``make -k timing timing-eco`` ran again in the same clone with it. Flat timing of the frozen
layouts then passed in every mode and corner, and the summed IR drop passed for both sets of
layouts. Two checks still failed: flat hold of the ECO layouts (above), and the project's clock
tree report on the top (``no sinks behind clock gate u_weights.u_pair.u_gate.u_cell``), because it
counted only the registers right behind a gate, and those of the weight engine's coarse gate all
sit behind inferred gates too. It now follows nested gates (commit 88392a3). In run ``release-6``
it reports::

   Clock tree reacher_mud: transition at every sink: 5404 pins, worst 0.192 ns at u_part3/clk, mean 0.052 ns
   Clock tree reacher_mud: transition at tree loads: 7049 pins, worst 0.364 ns at u_clkrst.u_gate.u_cell/CLK, mean 0.060 ns
   Clock tree reacher_mud: insertion of ungated registers: 1207 pins, 1.916 to 2.102 ns, mean 2.023 ns
   Clock tree reacher_mud: insertion of sinks behind u_weights.u_pair.u_gate.u_cell: 2068 pins, 1.812 to 2.563 ns, mean 2.008 ns
   Clock tree reacher_mud: clock gate u_weights.u_pair.u_gate.u_cell: its sinks are -0.015 ns from the ungated registers' mean
   Clock tree reacher_mud: 39080 data nets, 0 of them past the delay tables' last step at 1.263 ns

After the ECO the top's worst data transition is 1.067 ns, and no net of either level passes
1.263 ns. The partition's report passed: worst sink transition 0.100 ns (0.104 ns after the ECO),
worst data transition 1.032 and 0.950 ns. The divider gate's clock pin sees 0.364 ns at the slow
corner, the slowest edge of the top's tree; the sign-off clocks check passes its clock slew.

Release bars and hand-off
-------------------------

``make release``'s four runs went in the clone of run ``release-6``, each as soon as its level's
sign-off had passed::

   SIGNOFF PASS mud_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS mud_part_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS reacher_mud: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS reacher_mud_eco: 32 passed; not applicable: rebuilt, faults

``make handoff`` in the same clone passed: every view written and read back, and all 52 lines of
the timing model check passed for both levels, frozen and ECO. Run ``release-5``'s clone gave the
same lines.

The real CI of the previous landing took 1,394 s with every step in a row, over the 20 minutes
it should keep to, and rehearsals of commits 76e4424 and 6b29fbe in that form took 24 minutes 35
seconds and 23 minutes 16 seconds beside the sign-off runs, at the lowest priority. CI's steps now run side by side where they read different files (commits
f676fde and 0d32aea): the benches, mutant proofs and the partition's function checks beside the
partition's flow, the top's function checks beside the top's layout, and the checks that read the
built layouts together. A rehearsal of f676fde under the load of run ``release-6`` failed four
steps, because the top's layout does not write the partition's routed netlist, which
``mud_part-final`` now writes before the checks that read it. A rehearsal of commit 0d32aea
(``.ci/run`` in a clean clone with an empty home folder, beside the last release bars' run) passed
all 20 steps in 12 minutes 34 seconds::

   PASS  ci-part-function               196s  build/ci/ci-part-function.log
   PASS  ci-top-function                392s  build/ci/ci-top-function.log
   PASS  reacher_mud-final              460s  build/ci/reacher_mud-final.log
   ci: 20 passed, 0 failed

Two earlier clean builds of the same release stopped on faults that the record keeps. In the
first (commit 6b8f1a3) the top's floorplan check failed, because timing-driven global placement
left an inverter of ``u_part2``'s burst start wire at x = 243 um, outside its column's band; the
scripts now move such cells into the band after global placement. In the second (commit 94562b4)
the hand-off's parasitic check failed on nine tie cells that had driven the inferred gates' test
enables through buffers and were left without a load, and the top's closing round ended with
``u_part3/scan_out[2]`` at 1.30 ns, over the 1.263 ns limit, behind an ``sg13g2_buf_2`` port buffer
of the partition. The scan swap now removes the whole chain back to the tie, and the partition's
constraints load its scan outputs with 0.4 pF, which gives them ``sg13g2_buf_4``. The same build
showed that ``make mutant-proofs`` no longer read the weight engine once it had a clock gate; the
proof now holds the gate open.

Power
-----

Power is the sign-off command's figure at the typical corner over the testbench's workload
(``test=workload``, 243.5 us), frozen design, from runs ``release-5`` and ``release-6``, which
give the same figures to the digit. Goals are set on ``power_mw`` in ``signoff/mud_part.toml`` and
``signoff/reacher_mud.toml``.

==================================  ==============  ==============  ==============
Level                               Goal            Release 1.1.1   Release 1.2
==================================  ==============  ==============  ==============
``mud_part``                        30.5 mW         31.73 mW        27.26 mW
``reacher_mud``, own logic          -               48.42 mW        21.78 mW
``reacher_mud`` with partitions     157 mW          175.35 mW       130.82 mW
After the ECO, partition            -               32.53 mW        28.01 mW
After the ECO, top with partitions  -               179.32 mW       134.34 mW
==================================  ==============  ==============  ==============

By kind of cell, summed from the command's ``power/instances.tsv`` with ``scripts/power_units.py``
(mW; the top's clock gates are the 561 inferred ones, the weight engine's coarse gate and the
divider's):

===============  ===========  ===========  ===========  ===========
Kind             mud_part     mud_part     top, own     top, own
                 1.1.1        1.2          1.1.1        1.2
===============  ===========  ===========  ===========  ===========
Registers        15.37        11.72        23.95        9.21
Clock tree       5.54         4.94         18.85        6.36
Clock gates      -            0.01         0.01         0.98
Logic            5.81         5.59         4.55         4.16
SRAMs            5.01         5.00         1.07         1.07
Total            31.73        27.26        48.42        21.78
===============  ===========  ===========  ===========  ===========

By unit (mW):

==================  ===========  ===========
Unit                1.1.1        1.2
==================  ===========  ===========
``u_core``          8.22         5.06
``mud_part`` top    8.02         7.27
``u_wgt``           2.38         2.39
``u_out``           1.14         1.14
``u_weights``       18.67        9.11
``u_collect``       4.49         1.64
``u_regs``          1.80         1.04
``u_dist``          1.37         1.36
``u_sched``         1.07         0.47
==================  ===========  ===========

The partition's own level (``mud_part`` top) holds the read-data and port registers. The partition
saved 4.5 mW, against the specification's expectation of about 1.6 mW: the command's figure spans
the whole run, whose first 68 us, before the blocks follow each other, leave the datapath idle. Over
that run the datapath gate is open for 42.7% of the edges and the crossbar gate for 45.9%
(``scripts/gate_shares.py`` on the command's activity, and the same from ``make sram-estimate`` on
the RTL); over the sustained window of the run they are open for 71% and 77%. The weight engine's
coarse gate is open for 27.5% of the edges over the run and 29% over the window. The inferred gates
of the top are open for 35.6% of their input's edges in the weight engine (mean of 372 gates, the
coarse gate among them), 6.5% in the collector (119), 17.4% in the register domain (50) and 0.5% in
the scheduler (21), against the specification's expected 15%. The top's own power fell by 26.6 mW against the expected 17 to
20 mW, most of it in the registers (14.7 mW) and the tree (11.5 mW with the gates).

SRAMs
~~~~~

``make sram-estimate`` counts every SRAM port's state at every clock edge of the same workload on the
RTL and prices it with the typical Liberty (review row G1). The counts are the same with and without
the gates, as they must be.

=================================  ================  ================  ================
Level                              Command's figure  Access counts,    Access counts,
                                                     whole run         sustained window
=================================  ================  ================  ================
``mud_part`` (``u_part0``)         5.00 mW           13.04 mW          21.55 mW
``reacher_mud``, own two SRAMs     1.07 mW           2.91 mW           3.17 mW
=================================  ================  ================  ================

The partitions differ in their traffic (``u_part2`` and ``u_part3`` take 11.1 mW over the whole
run and 18.5 mW over the window), and the command's partition figure is that of ``u_part0``'s
traffic. With the access counts over the whole run in place of the command's SRAM figure, the
partition would take about 35.3 mW (release 1.1.1: 39.8 mW), and the top with its four partitions
about 161 mW (release 1.1.1: 205 mW), above the 157 mW goal, which is set on the command's figure.
The saving is the same in both, 44.5 mW. Both figures are estimates (typical corner, the kit's
Liberty energies).

Clock trees
-----------

=====================================  ==============  ==============  ==============  ==============
Figure                                 mud_part 1.1.1  mud_part 1.2    top 1.1.1       top 1.2
=====================================  ==============  ==============  ==============  ==============
Tree buffers and inverters             566             501             975             1,082
``sg13g2_buf_16`` / ``_8``             1 / 14          30 / 236        504 / 428       6 / 962
``sg13g2_buf_4`` / ``_2`` / ``_1``     454 / 0 / 0     199 / 11 / 25   0 / 29 / 14     77 / 37 / 0
Inverters                              97              0               0               0
Clock gates                            0               2               1               563
Clock power (command)                  5.54 mW         4.95 mW         18.85 mW        7.35 mW
Latency, slow corner (command)         -               1.25 ns         -               1.97 ns
Clock skew (command)                   -               0.147 ns        -               1.016 ns
Port skew (command)                    -               -               -               0.435 ns
=====================================  ==============  ==============  ==============  ==============

The partition's tree is built by the tree builder with release 1.1.1's settings, now through its two
gates; its skew stays within the 0.2 ns bound, but the gates changed its cells: buffers only, more of
them strong. Its 25 ``sg13g2_buf_1`` are replaced by the ECO, as the top's 14 were in release
1.1.1. The top's arrivals by group are in ``runs/top_clock_balance.rst``: nine registers in
ten arrive within 0.24 ns, and some 15 inferred gates whose registers lie far apart arrive up to
0.9 ns late. The command's clock skew of the top counts the gates' clock pins, which are early on
purpose. The clocks check passes at both levels (port registers near their mean arrival, clock
slew). The release 1.1.1 columns come from the same count over run ``release-4``'s layouts, rebuilt
from commit e0efcd0 with the same power figures to the digit.

Timing, cells and the ECO
-------------------------

Setup at the slow corner and hold at the fast corner, functional mode, from the sign-off command.
Flat timing is the project's own across both netlists (``make timing``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1.1 (``release-4``)
     - Release 1.2 (``release-6``)
   * - Setup, partition / top / flat
     - +0.477 / +0.512 / +0.436 ns
     - +0.454 / +0.400 / +0.327 ns
   * - Same after the ECO
     - +0.303 / +0.634 / +0.216 ns
     - +0.306 / +0.538 / +0.198 ns
   * - Hold, partition / top / flat
     - +0.115 / +0.091 / +0.067 ns
     - +0.113 / +0.082 / +0.089 ns
   * - Same after the ECO
     - +0.092 / +0.095 / +0.061 ns
     - +0.103 / +0.083 / +0.053 ns (flat: shift and capture; +0.080 in func)
   * - Synthesized cells, partition / top (ceilings 51,000 / 42,000)
     - 30,336 / 41,223
     - 30,582 / 32,557
   * - Placed cells, partition / top
     - 35,339 / 48,885
     - 35,333 / 40,635
   * - Same after the ECO
     - 36,034 / 49,921
     - 35,869 / 41,422
   * - ECO changes besides the swaps, partition / top
     - 1.98% / 2.15%
     - 1.52% (537) / 1.99% (799), no banned cell left
   * - Cell area, partition / top
     - 498,768 / 767,538 um2
     - 502,066 / 698,504 um2
   * - Own IR drop, partition / top
     - 0.101% / 0.076% (release-1)
     - 0.098% / 0.072%
   * - Coverage, lines and branches, top / partition
     - 98.6 / 97.5%, 98.5 / 97.1%
     - 99.1 / 98.0%, 98.5 / 97.1%
   * - Mutants caught, all and control, top / partition
     - 93.3 / 90%, 96.7 / 100%
     - 90.0 / 90%, 93.3 / 100%

The top's synthesized netlist is 21% smaller, since a gate takes the place of each group's
multiplexers, and the top's placed cells fell by 8,250. The partition's floorplan check passed
(``mud_part-floorplan-check``), at the 52% starting utilization, since its enable registers kept
their multiplexers (review row G3).

Sign-off and flat figures of run ``release-6`` equal run ``release-5``'s, except flat hold after
the ECO, which run ``release-5`` read against another reference (above).

Verification
------------

* Unit benches: the partition's (``make bench-part-unit``, 13 scenarios, now in CI) runs a second
  partition with its gates held open by ``test_mode`` and compares every output in every cycle,
  and checks that nothing the butterfly drives is asserted behind a closed gate, that every edge an
  operation, marker or readout needs is passed, that each gate stops, and that the datapath gate
  closes eight cycles after its last marker or issue. The engine's (``make bench-weights``, 12
  runs) checks that no pair strobe or request and no pair in flight is seen while its gate is
  closed, and that the gate closes. Scenarios ``drain``, ``clear``, ``quiet``, ``drop``,
  ``gate-drain``, ``gate-clear`` and ``gate-reset`` cover review row G4. Each check failed on an
  RTL copy with the fault it looks for (a drain of seven, reloads on the marker alone, a readout
  tag left out, enables tied to 1, the gate closing a cycle early or opening four late, the test
  enable tied high, ``test_mode`` left out).
* The extra top-level bench ``tests/cut_passthrough`` cuts a fired pass-through set by DISARM, by
  an early ``ce_last`` (at entry 100 and at entry 0) and by a missing one, and checks ``STATUS``,
  ``SETS``, ``ce_ready``, the cut burst's framing and the partition's next burst against the model
  (review row W1). It failed on three RTL or expectation faults.
* ``make mutant-proofs`` now keeps the proofs of top mutants 110 and 19 of release 1.1.1's draw,
  each with its bad case. The proof for 19 still assumes that a convert job finds the pair pipeline
  empty, which was argued, not proved, and holds the pipeline's clock gate open.
* Survivors of release 1.2's draws (run ``release-6``, as in ``release-5``): top 8 (the crossbar
  gate's enable stuck at 1), 16, 19, 98 (the drain count kept from reaching zero) and 110
  (``readout_due`` inverted, release 1.1.1's 108), and partition 9 (the twiddle exponent, proved)
  and 28 (``u_wgt.grant_history`` never reset). 8 and 98 change only power; the partition's unit
  bench fails on both (run ``normal``: "a clock gate never stopped its clock" and "the datapath gate
  stays open past its drain of eight cycles"). Partition mutant 28 is new to this draw, and the
  partition's rate is 93.3% (28 of 30), which an earlier version of this record gave as 96.7%.
  ``tests/mutants/part_grant_history.sh`` (in ``make mutant-proofs``) proves it equivalent: the
  partition grants a weight write exactly when it is requested, and nothing is writable in the
  first cycle after reset, so the history takes a 0 at that edge and cannot read 11 in the next one.
  The unbounded proof passes from a free start, and its bad case, a grant from a pin, fails at
  step 3. The draws' bars are met.
* The scan shift simulation through every chain and the four-state reset check passed on both
  levels, frozen and ECO, with the gates in.

Not run or open
---------------

* Some 15 inferred gates in the weight engine drive registers up to 2 mm apart and arrive up to
  0.9 ns late at the top. Cloning them by location would bring them in line.
* Power is the command's typical-corner estimate over the whole testbench run, lead-in included;
  the SRAMs are priced by the command as if their enables were independent. Both estimates are in
  the SRAM table.
* A fault the partition's unit bench showed with samples faster than the specification's rate
  (six cycles a sample): wrong symbols in the first block of a burst, gated or not. The rate is
  outside the contract, and the scenario keeps its fast blocks inside one burst.
* Top mutants 8 and 98 change only power and are caught by the partition's unit bench, not by the
  sign-off draw, which runs the locked top-level testbench.
