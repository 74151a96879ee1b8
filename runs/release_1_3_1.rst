Release 1.3.1
=============

Release 1.3.1 mends two faults of release 1.3 that show at the ports, and lays out both levels
again. Everything else is release 1.3: the same pins, SRAMs, clocks, modes, port budgets, clock
gating and flow. The partition grows by two rows, because the mended readout and synthesis's own
spread took it past the floorplan check, and the top's outline follows.

Faults and mends
----------------

**Blocks lost after a long symbol stall.** The partition's readout keeps two jobs. While
``sym_ready`` is low the four-pair output queue is full, so a job that the refill had cut could
not push its closing pair and stayed in its slot. After a stall of more than two block periods
both slots held cut jobs, and the next block to finish (or to be dropped) was stored nowhere: no
pair, no ``OVERRUNS`` count, while ``BLOCKS`` counted it. A decoder that counts ``so_last`` then
lost its place for good. In ``rtl/mud_part_out.v`` a cut or dropped job now leaves the job queue
as soon as its reads are back and becomes an owed closing pair. Owed pairs go out in block order,
ahead of the next job's reads, and their count saturates at 65,535. No read is in flight while a
pair is owed, so a capture and a closing pair never share the queue's write.

**Sets of fired entries not counted at a DISARM.** A fired entry whose set the engine had not
begun got a zero set through its orphan claim, but ``SETS[15:8]`` added only the cut of the open
set and the discard of a loaded half, so such sets were never counted, nor was a set whose first
entry waited in the hold while both halves were busy. ``mud_weights_entries`` now gives the sets
module a mask of the slots that a DISARM leaves fired and unclaimed (a resolution in the same
cycle included, an orphan of an earlier DISARM left out), and ``mud_weights_sets`` counts them, the
open set and a held set, each once and at the DISARM. Counting at the DISARM keeps the count out of
the next ARM's figures, which the first version, counting at the orphan claim, did not (the engine's
unit bench showed it: 3 discarded sets in the second arm, one of which belonged to the first).

Tests
-----

Each new test fails on the RTL before commit 7082beb and passes on it.

========================================  =====================================  ==============================
Test                                      Before 7082beb                         After
========================================  =====================================  ==============================
Partition unit bench, run ``outage``      fails in all 60 seeds tried, and at    passes, OVERRUNS 3 to 5
(stall of three to five block periods)    CMUL_COUNT 2 with gaps 10, 10, 10, 11
Partition unit bench, every run           job-slot assertion fails in ``outage`` 15 of 15 runs pass
Top bench ``tests/symbol_outage``,        all six fail (blocks with no pair      all six pass; a sweep of
six stalls of 4,643 to 11,500 cycles      with so_last, BLOCKS 9 plus DROPS 0    2,958 stalls passes
                                          against 7 pairs)
Engine unit bench, ``groups`` and         ``sets discarded 7, expected 8``;      13 of 13 runs pass
``disarm-held``                           ``0, expected 2``
Top bench ``tests/disarm_unbegun``,       SETS ``0x00000006``, expected          SETS 0x0206, zero words to
one entry every three cycles and one a    ``0x00000206``                         partitions 0 and 2
cycle
========================================  =====================================  ==============================

Both top benches use the locked testbench's components unchanged and run as extra benches of the
top's sign-off, where they count for coverage and mutants (not at a release). The unit benches run
in ``make ci``. The partition's unit bench also gained run ``paced`` (a drop right behind a readout
held back by ``sym_ready``), and every run now checks ``BLOCKS`` plus ``DROPS`` against the pairs
with ``sym_last`` and ``OVERRUNS`` exactly.

Working through the stall tests showed that the interface's stall allowance does not hold for the
block read right after a stall that broke the allowance of the block before it, since the
partition first sends what it still holds (13 of the 2,958 stalls swept cut such a block after 340
to 348 low cycles in its own window). The interface now says so, and the bench checks the
allowance only where ``so_ready`` kept the allowance of the block before.

Layout
------

Synthesis gives the partition 29,911 cells (release 1.3: 29,394). The readout's owed count and its
logic add 113 cells to ``u_out``, and synthesis's own spread the rest. Placement starts with 33,522
cells and 474,611 um2, 52.74% of release 1.3's 208-row core, and the floorplan check failed on it
(52% within half a point). At 210 rows the figure is 51.90%, so the partition is 1,917.12 by
793.80 um and the top 4,040.88 by 2,020.44 um, both inside the specification's area goals
(Partition floorplan, Top floorplan). The partitions' scan chains start at other flip-flops in the
new layout, and flat timing's list of unconstrained endpoints names them
(``u_out.queue[0][43]``, ``u_regs.drops[6]`` and ``wgt_data_q[21]`` with ``read_data_b[64]``).

The top's gate clones follow the new placement: 20 gates had registers more than 300 um apart and
got 15 copies (release 1.3: 23 and 19), so the top has 578 clock gates. The widest gate that
stays whole is still ``u_weights.clockgate$_193`` (1,502 um), whose registers now arrive 0.198 ns
after the ungated registers' mean (release 1.3: 0.404 ns). The partition has 121 gates, two more
inferred ones for the owed count.

Runs
----

Run ``release-9`` is one ``make signoff`` in a clean clone of commit 8836f96 with empty build and
home folders, on 15 cores. Its layouts are those of the main checkout's build of the same inputs
(final DEF of both levels compared), in which the partial run ``partial-1`` had run the partition's
sign-off, the ECO's partition sign-off and the project's checks first. Run ``release-9`` took 115
minutes, and 26 of its 27 steps passed::

   PASS  signoff-part                  1266s  build/signoff/signoff-part.log
   PASS  reacher_mud-final              453s  build/signoff/reacher_mud-final.log
   PASS  signoff-top                   2795s  build/signoff/signoff-top.log
   PASS  signoff-eco                   4390s  build/signoff/signoff-eco.log
   PASS  timing                          42s  build/signoff/timing.log
   FAIL  timing-eco                      33s  build/signoff/timing-eco.log
   PASS  power-whole-run                355s  build/signoff/power-whole-run.log
   ...
   failed steps: timing-eco
   signoff: 26 passed, 1 failed

   SIGNOFF PASS mud_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS reacher_mud: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS mud_part_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS reacher_mud_eco: 31 passed; not applicable: rebuilt, faults, record

``timing-eco`` failed on flat timing's hold in shift and capture modes at the fast corner (below,
Unchecked or open); ``make -k timing-eco`` in the same clone then gave the ECO's clock tree reports
and summed IR drop (0.128% ``VDD``, 0.132% ``VSS``; frozen 0.124% and 0.130%). In the same clone
the release bars (``signoff run --release`` of each configuration, each in its own folder) gave
``SIGNOFF PASS`` at all four configurations, and ``make handoff`` wrote and read back
every view, all 52 lines of the timing model check passing. The release bars count only the locked
testbench: lines 98.3% and branches 97.2% at the top, 97.7% and 96.5% in the partition, mutants
90% and 90% at the top, 93.3% and 100% in the partition. With the project's own benches the top's
sign-off reads 98.99% and 98.10%. The partition's survivors are mutants 1 (below) and 9 (release
1.2's); mutant 28 was set aside by the command's rule, where the main checkout's run, under more
load, left it a survivor.

A CI rehearsal of commit 8836f96 (``.ci/run`` in a clean clone with an empty home folder, beside
``release-9``) passed all 20 steps in 20 minutes 18 seconds.

An earlier ``make signoff`` in the main checkout (``signoff-1``, commit 7082beb with the tests of
the time) signed off the partition at 208 rows (``SIGNOFF PASS``, 39.11 mW) and stopped on three
findings: the lock check failed where a test had been written into the locked testbench (it moved
to ``tests/disarm_unbegun``), the floorplan check failed at 52.74%, and flat timing named stale
scan chain heads.

Figures
-------

Power is the sign-off command's figure at the typical corner over the sustained window, and the
whole-run figures come from ``make power-whole-run`` on the same layouts.

================================================  ===============  ===============
Figure                                            Release 1.3      Release 1.3.1
================================================  ===============  ===============
Partition power, window (goal 41.09 mW)           38.77            38.74
Top with partitions, window (goal 187.72 mW)      178.28           178.74
Partition power, whole run                        22.19            22.24
Top with partitions, whole run                    110.99           111.75
Partition ECO power, window                       39.94            39.89
Top ECO with partitions, window                   183.51           183.93
Partition setup / hold (ns)                       +0.512 / +0.116  +0.428 / +0.115
Top setup / hold (ns)                             +0.521 / +0.088  +0.517 / +0.078
Partition ECO setup / hold (ns)                   +0.314 / +0.070  +0.278 / +0.093
Top ECO setup / hold (ns)                         +0.718 / +0.101  +0.571 / +0.076
Flat setup, slow / hold, fast (ns)                +0.440 / +0.063  +0.355 / +0.082
Flat ECO setup, slow / hold, fast (ns)            +0.233 / +0.076  +0.195 / -0.000 (miss)
Synthesized cells, partition / top                29,394 / 32,557  29,911 / 32,660
ECO changed besides swaps, partition / top        1.58% / 2.05%    1.44% / 3.11%
Partition utilization at the start of placement   51.97%           51.90%
================================================  ===============  ===============

Setup is judged at the slow corner and hold at the fast corner, as in release 1.3. Release 1.3's
figures are those of run ``release-7``.

Unchecked or open
-----------------

* Flat timing of the ECO layouts misses hold at ``s_axi_rvalid`` in shift and capture modes at the
  fast corner by less than 0.5 ps (slack printed as -0.000 ns, ``make timing-eco``). The top's own
  ECO sign-off passes, and its closing report gives the same endpoint +0.076 ns: the port budget
  counts from the mean clock arrival, and flat timing's reference register (the top register
  nearest that mean, ``u_weights.u_pair.odd_n1r[31]``, 1.027 ns) comes later than the view's. The
  ECO round repairs hold in functional mode only, where the endpoint has +0.086 ns flat. This is a
  listed miss of the project's own check, not mended in this release.
* Partition mutant 1 (``job_closing[1]`` not held once set) survives every bench. It needs a
  closing job in the second readout slot while the first is still valid, and at nine cycles a
  sample or more the drop or cut that would put it there always comes after the first slot has
  emptied. Run ``paced`` comes as close as the sample timing allows and passes on the mutant too;
  with a block shortened to 252 samples, outside the interface, the mutant fails. The lines behind
  it (``cut_next`` and the second slot's load) are the readout's only uncovered lines at sign-off.
* The owed count's saturation at 65,535 blocks is not simulated.
* A second entry for one partition on one boundary is resolved as not fired inside the engine, so
  its set, if not begun at a DISARM, is dropped without a count. No bench covers it.
* A resolution that reaches the engine in the same cycle as the DISARM is counted by design but
  reached by neither bench. A held set whose entry has not fired is reached only at the engine's
  unit bench.
* In ``mud_part_seq`` the end of a pass is not guarded against a drop in the same cycle, which
  would count one block as both dropped and finished. About 800 runs with late weights did not
  reach it (the longest block took 2,301 cycles); it is not confirmed either way.
* No layout was made with ``CMUL_COUNT`` 2 (``runs/cmul_count_2.rst``).
