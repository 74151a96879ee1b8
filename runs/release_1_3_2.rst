Release 1.3.2
=============

Release 1.3.2 mends a fault of the partition's sequencer and the flat hold miss of release 1.3.1's
ECO layouts, and lays out both levels again. Pins, SRAMs, clocks, modes, port budgets, outlines and
the rest of the function are those of release 1.3.1.

Faults and mends
----------------

**A block ending in the cycle of the marker that drops it.** In ``mud_part_seq`` the end of pass 18
set ``done`` whatever ``drop`` did. The marker that drops a block also starts the next one, and
that start loads ``block_buffer`` with the next block's buffer. Where the last pass ended in that
very cycle, the registered ``done`` reached the readout and the registers one cycle after the drop:
``BLOCKS`` counted the block as well as ``DROPS``, and the readout took a job for the buffer that
the next block had just begun to transform, so 128 pairs that match no block went out ahead of the
next block's own. A late W set makes this legal at the partition's ports, since the W words have no
later bound and a weighting waits for them. ``done`` is now set only without a drop (commit
33ae094), so such a block is dropped, sends its closing pair alone and counts in ``DROPS`` only.
The interface's table Where requests meet has the case as a row.

**Flat hold of the ECO layouts.** Release 1.3.1's flat timing of the ECO layouts missed hold at
``s_axi_rvalid`` in shift and capture modes at the fast corner (-0.000 ns), with +0.086 ns in
functional mode. The repair rounds (the top's closing round and the ECO rounds of both levels)
repaired hold on the functional constraints alone. There ``s_axi_rvalid``, launched on
``clk_reg``, counts its budget from ``clk_reg``'s mean arrival. In shift and capture every register
runs on ``clk``, whose mean arrival at the top's registers comes later, so the output
has less hold in the test modes. The top's own report did not show it, because the round report
runs in OpenSTA, which takes the early arrival of a budget's reference register in a hold check
(0.914 ns for ``u_regs.operation_data[16]`` in release 1.3.1's ECO, +0.076 ns slack), while the
router's timer and flat timing take its late arrival (1.027 ns for flat timing's reference). Each
round now ends with a hold-only round on the shift and then the capture constraints, run in the
router's timer with the round's 0.05 ns margin, which passes a layout through unchanged where hold
already meets the margin (commit a787749).

Tests
-----

The partition's unit bench gained run ``deadline``. A burst starts every third block with
``sym_ready`` high, and each burst's W words come one cycle later than the last burst's, counted
from the marker that starts the processing of its first block, until that block is dropped. The
marker that drops it then comes one cycle later a burst until the block finishes. The second sweep
is needed because the W delay alone never meets the coincidence at ``CMUL_COUNT`` 3: the block's
time jumps from 2,304 to 2,318 cycles between two delays one cycle apart. The run fails unless a
last pass ended in the cycle of its drop, and it checks that every block has exactly one outcome,
that every pair matches the model (a dropped block's zero closing pair alone), and that the pairs
with ``sym_last`` and ``DROPS`` match the blocks seen.

.. list-table::
   :header-rows: 1
   :widths: 36 44 20

   * - Run
     - Before 33ae094
     - After
   * - ``deadline``, ``CMUL_COUNT`` 3, nine cycles a sample (coincidence at W delay 606 and the
       marker 28 cycles late)
     - ``block 1905 dropped and then finished``, then block 1906's pairs wrong (``got
       028098018122, expected 06c019065fc3``)
     - passes, 10.5 s
   * - ``deadline``, ``CMUL_COUNT`` 2, gaps 10, 10, 10, 11 (W delay 637, marker 14 cycles late)
     - ``block 1956 dropped and then finished``, then block 1957's pairs wrong
     - passes, 12.3 s
   * - Whole unit bench, ``CMUL_COUNT`` 3
     - 15 of 16 runs pass
     - 16 of 16 pass

The run also passed at ``CMUL_COUNT`` 4, at 3 with gaps 9, 9, 9, 10 and at 2 with gaps of 11. In
this long run ``BLOCKS`` wraps (1,882 whole blocks read as 90), so it is checked modulo 256 as the
interface gives it, and ``WAITS`` saturates at 255, so its check is weak there. ``DROPS`` is checked
exactly. The locked testbench passed on the RTL before the mend (run ``release-9``), so it does not
reach the coincidence.

Layout
------

Synthesis gives the partition 29,784 cells (release 1.3.1: 29,911) and placement starts at 51.68%
of the 210-row core, so the outlines of release 1.3.1 stand: the partition 1,917.12 by 793.80 um
and the top 4,040.88 by 2,020.44 um. Placed, the partition has 34,657 cells and the top's own logic
40,000 (release 1.3.1: 34,720 and 40,232). The partitions' scan chains start at new flip-flops
(``read_data_a[80]``, ``read_data_b[64]``, ``reg_addr_q[0]`` and ``u_out.data[45]``), and flat
timing's list of unconstrained endpoints names them.

The top's gate clones follow the new placement: 20 gates had registers more than 300 um apart and
got 17 copies, so the top has 580 clock gates. ``u_weights.clockgate$_193`` still stays whole
(1,552 um), and its registers arrive 0.232 ns after the ungated registers' mean.

The new hold rounds changed the layouts as follows. In the top's closing round the shift round
found five endpoints at -0.011 ns in the router's timer and mended them with 189 buffers (0.55% of
the cells), and the capture round then passed the layout through (+0.094 ns). In the ECO both test
modes passed through at both levels (+0.098 ns partition, +0.084 ns top), since the top's frozen
layout now brings that margin along.

Runs
----

Run ``release-10`` is one ``make signoff`` in a clean clone of commit 8b86b41 with empty build and
home folders, on 15 cores. Its final DEFs of the partition, the top and the partition's ECO are
byte for byte those of the main checkout's build of the same inputs, in which the layouts and flat
timing were first tried. It took 119 minutes, and all 27 steps passed::

   PASS  signoff-part                   922s  build/signoff/signoff-part.log
   PASS  reacher_mud-final              353s  build/signoff/reacher_mud-final.log
   PASS  signoff-top                   2524s  build/signoff/signoff-top.log
   PASS  signoff-eco                   4580s  build/signoff/signoff-eco.log
   PASS  timing                          54s  build/signoff/timing.log
   PASS  timing-eco                      55s  build/signoff/timing-eco.log
   PASS  power-whole-run                446s  build/signoff/power-whole-run.log
   ...
   signoff: 27 passed, 0 failed

   SIGNOFF PASS mud_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS reacher_mud: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS mud_part_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS reacher_mud_eco: 31 passed; not applicable: rebuilt, faults, record

Flat timing passed in every mode at both corners for both sets of layouts. Its worst hold is
+0.088 ns in the frozen layouts (``u_weights.u_est_ram.u_macro/A_DIN[45]``) and +0.096 ns in the
ECO's (``u_part1/u_bank2.u_macro/A_WEN``), and ``s_axi_rvalid`` is no longer the worst endpoint
in any mode. In the same clone the release bars (``signoff run --release`` of each configuration,
each in its own folder) gave ``SIGNOFF PASS`` at all four configurations, and ``make handoff``
wrote and read back every view, all 52 lines of the timing model check passing. The release bars count only the locked testbench: lines 97.7% and branches 96.5% in
the partition, 98.3% and 97.2% at the top, mutants 90% and 95% in the partition, 90% and 90% at the
top. The partition's control mutant 98 (``test_mode`` held low in the crossbar gate's enable, scan mode only) survived at its bar,
where sign-off's own run had set it aside by the command's rule. With the project's own benches the
top's sign-off reads 98.99% and 98.10%, and the survivors at both levels are those of release 1.3.1.

A CI rehearsal of commit 14bde81 (``.ci/run`` in a clean clone with an empty home folder, beside
``release-10``) passed 19 of its 20 steps in 15 minutes. ``check-cases`` failed: the bad-input
edit of the scan check's synchronizer case did not find the chain's next link, which the top's
shift hold round now reaches through a hold buffer. The edit was mended in commit 91d356f, and
``make check-cases`` then passed on the same layouts. A second rehearsal, of commit b569147, passed
all 20 steps in 15 minutes.

Figures
-------

Power is the sign-off command's figure at the typical corner over the sustained window, and the
whole-run figures come from ``make power-whole-run`` on the same layouts.

================================================  ===============  ===============
Figure                                            Release 1.3.1    Release 1.3.2
================================================  ===============  ===============
Partition power, window (goal 41.09 mW)           38.74            39.11
Top with partitions, window (goal 187.72 mW)      178.74           179.62
Partition power, whole run                        22.24            22.49
Top with partitions, whole run                    111.75           112.16
Partition ECO power, window                       39.89            40.32
Top ECO with partitions, window                   183.93           185.03
Top's own clock tree and gates, window            8.58             7.91
Partition setup / hold (ns)                       +0.428 / +0.115  +0.623 / +0.111
Top setup / hold (ns)                             +0.517 / +0.078  +0.372 / +0.094
Partition ECO setup / hold (ns)                   +0.278 / +0.093  +0.391 / +0.098
Top ECO setup / hold (ns)                         +0.571 / +0.076  +0.526 / +0.101
Flat setup, slow / hold, fast (ns)                +0.355 / +0.082  +0.330 / +0.088
Flat ECO setup, slow / hold, fast (ns)            +0.195 / -0.000  +0.320 / +0.096
IR drop summed, VDD / VSS (frozen)                0.124% / 0.130%  0.115% / 0.128%
IR drop summed, VDD / VSS (ECO)                   0.128% / 0.132%  0.120% / 0.137%
Synthesized cells, partition / top                29,911 / 32,660  29,784 / 32,660
Placed cells, partition / top                     34,720 / 40,232  34,657 / 40,000
ECO changed besides swaps, partition / top        1.44% / 3.11%    2.08% / 2.35%
Partition utilization at the start of placement   51.90%           51.68%
================================================  ===============  ===============

Setup is judged at the slow corner and hold at the fast corner. Release 1.3.1's figures are those
of run ``release-9``. The partition's window power rises by 0.37 mW with the new placement, inside
its goal.

Unchecked or open
-----------------

* Run ``deadline`` checks ``BLOCKS`` modulo 256, since the register wraps in that long run, and its
  ``WAITS`` check is weak there, because the count saturates at 255.
* The bench found the coincidence at other delays than the first report of the fault (W delay 653
  gave a block of 2,624 cycles there and 654 the fault, where the bench's sweep at ``CMUL_COUNT``
  2 meets it at 637 with the marker 14 cycles late). The difference in counting was not traced.
* The owed count's saturation at 65,535 blocks is still not simulated, and no bench covers the set
  of a duplicate entry at a DISARM or a resolution in the DISARM's cycle.
* Partition mutant 1 survives as in release 1.3.1, equivalent by argument only.
* No layout was made with ``CMUL_COUNT`` 2.
