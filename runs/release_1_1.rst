Release 1.1
===========

Release 1.1 changes the top's weight engine so that the ordinary MF-TDMA frame meets its deadline.
Each partition now has its own weight port, and a set whose burst has started before it arrives
passes through the pair pipeline as its entries come in, without a half of the estimate memory
(Reacher-MUD specification, Weight engine). The engine also records each partition's weight lead
(``WLAST01``, ``WLAST23``), so that the frame's margin can be read at the register interface.
Every net of both levels is held to 1.263 ns, the last step of the slow delay tables
(``runs/data_transitions.rst``), so the partition was laid out again with unchanged RTL, the top on
the new RTL, and the late-kit-update ECO was applied again to both new frozen databases.

Run ``release-3`` is one ``make signoff`` in a clean clone of commit d57eedf with an empty build
folder and an empty home folder. It took 100 minutes on 15 cores, and every step passed::

   PASS  mud_part-layout                 44s  build/signoff/mud_part-layout.log
   PASS  signoff-part                   773s  build/signoff/signoff-part.log
   PASS  reacher_mud-final              333s  build/signoff/reacher_mud-final.log
   PASS  signoff-top                   2102s  build/signoff/signoff-top.log
   PASS  signoff-eco                   3851s  build/signoff/signoff-eco.log
   PASS  antenna-part                   327s  build/signoff/antenna-part.log
   PASS  antenna-top                   1217s  build/signoff/antenna-top.log
   PASS  antenna-part-eco               472s  build/signoff/antenna-part-eco.log
   PASS  antenna-top-eco               1292s  build/signoff/antenna-top-eco.log
   PASS  timing                          45s  build/signoff/timing.log
   PASS  timing-eco                      44s  build/signoff/timing-eco.log
   ...
   PASS  eco-check-top                   10s  build/signoff/eco-check-top.log
   PASS  banned-cells-part                3s  build/signoff/banned-cells-part.log
   PASS  banned-cells-top                 2s  build/signoff/banned-cells-top.log
   signoff: 26 passed, 0 failed

Each sign-off run ended with::

   SIGNOFF PASS mud_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS reacher_mud: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS mud_part_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS reacher_mud_eco: 31 passed; not applicable: rebuilt, faults, record

``signoff/pending`` holds one row, ``size_against_estimate``, which no check of these runs failed
on. The run wrote ``runs/signoff.csv``. The commits after d57eedf change documents, records, the
pictures and one check of ``test=late_set`` (9fb9f03); ``make release`` and ``make handoff`` ran
in the same clone at the final commit, on the layouts of this run (below).

Frame margin
------------

``test=four_on_one`` changes all four partitions' bursts on the markers of blocks 2, 4 and 6, with
bursts of two blocks and every set ready two block periods ahead. It plays the frame twice, first
with random gaps on ``ce_valid`` and then with one entry every three cycles, the slowest rate the
interface allows. The margin of a partition is 2,768 cycles minus its weight lead read from
``WLAST01`` and ``WLAST23`` minus the five cycles from the partition's pins to its banks, so a
positive margin means the W group of bin pair 127 was in the banks before the first weighting of
the burst's first block read it. The bench fails on a negative margin and on any partition that
counts a wait in ``WAITS``, and no partition waited. From the bench log of ``release-3``::

   block 2: W set margins of partitions 0 to 3: 2242 1724 1961 1154 cycles
   block 4: W set margins of partitions 0 to 3: 1952 1434 1700 836 cycles
   block 6: W set margins of partitions 0 to 3: 838 1643 1434 1952 cycles
   worst margin of this frame 836 cycles, at block 4
   block 2: W set margins of partitions 0 to 3: 2242 1724 1959 1152 cycles
   block 4: W set margins of partitions 0 to 3: 1952 1434 1700 893 cycles
   block 6: W set margins of partitions 0 to 3: 893 1700 1434 1952 cycles
   worst margin of this frame 893 cycles, at block 4
   FIGURE frame_margin_cycles 836

===========  ===============================  ==============================  ===================
Boundary     Release 1.0.1, last partition    Release 1.1, random gaps        Release 1.1, one
                                              (worst partition)               entry every 3 cycles
===========  ===============================  ==============================  ===================
Block 2      +95                              +1,154 (partition 3)            +1,152
Block 4      -190                             +836 (partition 3)              +893
Block 6      -251                             +838 (partition 0)              +893
===========  ===============================  ==============================  ===================

The release 1.0.1 margins were measured differently (from ``ce_ready``), and the same bench run on
the release 1.0.1 RTL reads them three cycles lower. With ``+frame_deadline=1600`` the check fails
as it must (``FIGURE frame_margin_cycles -332``).

Before and after
----------------

Slack is the sign-off command's, setup at the slow corner and hold at the fast corner, functional
mode. Flat timing is the project's own across both netlists. Cells are the hand-off netlists'
instances without fill, and the top's synthesized count is the command's ``synth_cells``.

=====================================  ======================  ======================
Figure                                 Release 1.0.1           Release 1.1
=====================================  ======================  ======================
Setup, partition / top / flat          +0.370 / +0.472 / +0.302  +0.477 / +0.451 / +0.363
Setup after the ECO                    +0.295 / +0.417 / +0.209  +0.303 / +0.276 / +0.211
Hold, partition / top / flat           +0.131 / +0.084 / +0.070  +0.115 / +0.106 / +0.073
Hold after the ECO                     +0.121 / +0.081 / +0.063  +0.092 / +0.107 / +0.082
Power, partition / top with partitions  31.93 / 165.62 mW        31.73 / 167.05 mW
Power after the ECO                    32.72 / 169.47 mW        32.53 / 171.06 mW
Top, synthesized cells (limit 42,000)  38,308                  41,223
Placed cells, partition / top          34,923 / 44,575         35,339 / 49,714
Placed cells after the ECO             35,577 / 45,365         36,034 / 50,511
Worst data transition, part / top      1.855 / 1.847 ns        1.088 / 1.100 ns
Same after the ECO                     1.836 / 1.841 ns        1.071 / 1.095 ns
Data nets above 1.263 ns, four layouts  78, 94, 104, 92        0, 0, 0, 0
ECO changes besides the swaps          1.93% / 1.80%           1.98% / 1.63%
IR drop summed, VDD / VSS              0.118% / 0.116%         0.114% / 0.114%
Same after the ECO                     0.119% / 0.120%         0.115% / 0.117%
=====================================  ======================  ======================

The ECO check of ``release-3`` (``scripts/eco_check.tcl``) found no banned instance left, with 5,195
swaps and 699 other changes of 35,246 instances in the partition and 11,153 swaps and 803 other
changes of 49,199 at the top. The top grew by about 5,100 placed cells. The synthesized count rose
by 2,915 with the engine's new logic (the four ports' registers, the entry queue, the pass-through
job and the weight leads), and repair to the 1.263 ns limit added about 1,900 on the old RTL (run
``trans-1``). The four ports' registers sit in the band under each partition's pins, since the
placement's boundary query puts every register that serves one partition column alone there. The
top's worst setup path before the ECO ends at one of them (``u_weights.wgt_data[65]``, +0.451 ns).
After the ECO it runs inside the pair pipeline (``u_pair.at[0]`` to ``u_pair.pair1[23]``, +0.276
ns), above the 0.26 ns that the layout keeps for the kit update.

The clock tree report found no data net above 1.263 ns on any of the four layouts::

   Clock tree mud_part: 35025 data nets, 0 of them past the delay tables' last step at 1.263 ns
   Clock tree reacher_mud: 48235 data nets, 0 of them past the delay tables' last step at 1.263 ns
   Clock tree mud_part: 35720 data nets, 0 of them past the delay tables' last step at 1.263 ns
   Clock tree reacher_mud: 49032 data nets, 0 of them past the delay tables' last step at 1.263 ns

Coverage and mutants
--------------------

Coverage was 98.6% of lines and 97.5% of branches at the top and 98.5% and 97.1% in the partition.
The top's draw caught 28 of 30 mutants (control 17 of 20) at commit d57eedf and the partition's 29 of
30 (control 20 of 20). Commit 9fb9f03 gave ``test=late_set`` a bound on the late block's processing
after its W set is in, which catches the top's mutant 107 (``mud_part_seq``, ``w1_pass``). These
mutants of the top's draw still survive:

* 16, the zero fill of a cut pass-through (``mud_weights_pass``). No top-level run cuts a fired set
  during a pass-through, because the model has no expected symbols for a cut set. The engine's unit
  bench checks the zero words of every cut case (scenario ``w1``).
* 19, the ``~even_written`` term of ``write_late`` (``mud_weights_stream``). It matters only when
  a load takes the memory port for a whole write-back window, which no run arranges.
* 108, ``readout_due`` inverted (``mud_part_seq``). It changes only when a readout group takes its
  slot, and no run's timing shows it.
* 110, ``overrun`` without reset (``mud_part_out``). Its only reader is held in the same reset, so no
  output or register can show it.

The partition's draw leaves mutant 8 (``mud_xform_twiddle``, ``exponent[3]`` held at 1), which no
run of either bench has been given a test for yet.

Release bars
------------

``make release`` ran in the same clone at commit 69c6ace, on the layouts of ``release-3`` and with
the bench of 9fb9f03, in 22 minutes::

   SIGNOFF PASS mud_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS reacher_mud: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS mud_part_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS reacher_mud_eco: 32 passed; not applicable: rebuilt, faults

Its mutant draws caught 28 of 30 at the top (control 18 of 20, with mutant 107 now caught) and 29
of 30 in the partition (control 20 of 20).

Hand-off
--------

``make handoff`` wrote the netlists, SPEF, LVS netlists and views of both folders and checked them.
Every netlist and its SPEF were read back with no warning, and the LVS netlists matched their GDS in
instance count per master and supplies. The timing model check failed on one port group of the top,
the scan inputs' hold in shift mode, where the top's view is more optimistic than flat timing by
more than the check's 0.030 ns::

   Model check reacher_mud frozen shift slow macro: FAIL (tolerance 0.03 ns; scan in hold: model optimistic by 0.032 ns)
   Model check reacher_mud eco shift slow macro: FAIL (tolerance 0.03 ns; scan in hold: model optimistic by 0.040 ns)
   Model check reacher_mud eco shift typ macro: FAIL (tolerance 0.03 ns; scan in hold: model optimistic by 0.032 ns)

At the fast corner, where hold is judged, the same group is within the bound (+0.020 frozen,
+0.022 ECO). The hold slack of those paths is 1.10 ns at the slow corner and 0.44 ns at the fast one
in flat timing. Every other group, corner and check is within the bound, from -0.071 ns (a
partition input group's setup) to +0.004 ns, closer than at release 1.0.1 (-0.087 to +0.024). The worst path runs from
``scan_in[5]`` through a port buffer and 0.2 pF of wire to partition 1's ``scan_in``, whose first
register is now ``wgt_data_q[22]``, and the view's lumped arc for that port takes a larger
minimum delay than flat timing does. The miss is open for the next release (README, Open items).

Release 1.1 is tag ``v1.1`` at commit f795b01, which adds only this record, the README and a fix to
the bad case of the LVS netlist check (its expected message) to commit 69c6ace.
