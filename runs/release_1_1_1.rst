Release 1.1.1
=============

Release 1.1 was signed off at every level, but ``make handoff`` failed its timing model check on
the top's scan inputs (``runs/release_1_1.rst``, Hand-off). Release 1.1.1 lays the top out again
with its input port buffers beside their pins, and changes nothing else in the design. The RTL,
the partition's layout and the constraints are those of release 1.1.

Cause
-----

The flow buffers every input port before global placement, and the placer then puts each buffer
next to the logic it feeds. In release 1.1, 183 of the top's 257 inputs had their buffer more than
100 um from the pin, ``scan_in[0]`` at 1,663 um. The wire between pin and buffer is the port net,
which the top's timing view can only hold as one lumped pin capacitance, up to 0.42 pF
(``scan_in[2]``). The view then gave the scan inputs a larger minimum delay than flat timing did,
and read their hold in shift mode 0.032 to 0.040 ns better than the layout, over the check's
0.030 ns bound.

Fix
---

After global placement, ``flow/reacher_mud/port_buffers.tcl`` moves each input's single port
buffer to the core edge beside its pin, and detailed placement legalizes it there. The long wire
then lies behind a driver inside the block, where repair and the view see it. The top was rebuilt
from its scripts, and the ECO of the late kit update applied again to the new frozen top. 249 of
257 inputs were moved; ``clk``, ``test_mode`` and two inputs that the placer's timing repair had
already split (``sb3_i[1]``, ``sb3_i[2]``) have no single port buffer and were left.

In the hand-off view 245 of the 256 input pins now load less than 0.02 pF. Eleven, ``sb3_*``
bits and ``test_mode``, still load 0.05 to 0.12 pF, because later repairs replaced their port
buffer with one placed nearer the logic (``sb3_i[3]``, 0.121 pF). Their groups are within the
model check's bound.

Run
---

Run ``release-4`` is one ``make signoff`` in a clean clone of commit 465b6f9 with an empty build
folder and an empty home folder. It took 108 minutes on 15 cores, and every step passed::

   PASS  mud_part-layout                 54s  build/signoff/mud_part-layout.log
   PASS  signoff-part                   907s  build/signoff/signoff-part.log
   PASS  reacher_mud-final              228s  build/signoff/reacher_mud-final.log
   PASS  signoff-top                   2190s  build/signoff/signoff-top.log
   PASS  signoff-eco                   3898s  build/signoff/signoff-eco.log
   PASS  antenna-part                   470s  build/signoff/antenna-part.log
   PASS  antenna-top                   1556s  build/signoff/antenna-top.log
   PASS  antenna-part-eco               543s  build/signoff/antenna-part-eco.log
   PASS  antenna-top-eco               1502s  build/signoff/antenna-top-eco.log
   ...
   PASS  eco-check-top                   14s  build/signoff/eco-check-top.log
   signoff: 26 passed, 0 failed

   SIGNOFF PASS mud_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS reacher_mud: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS mud_part_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS reacher_mud_eco: 31 passed; not applicable: rebuilt, faults, record

The partition's layout came out identical to release-3's, figure for figure, since its inputs did
not change and the flow's thread count is pinned. The run wrote ``runs/signoff.csv``.

Hand-off
--------

``make handoff`` in the same clone passed in 48 seconds, every netlist and SPEF read back without
a warning, the LVS netlists matched their GDS, and every model check passed::

   Model check mud_part frozen: PASS
   Model check reacher_mud frozen: PASS
   Model check mud_part eco: PASS
   Model check reacher_mud eco: PASS

The top's views now agree with flat timing to within 0.005 ns on every group, corner and check,
both folders (view minus flat, positive where the view is optimistic):

===================  ========================  ========================
Group                Release 1.1 (release-3)   Release 1.1.1 (release-4)
===================  ========================  ========================
scan inputs, hold    +0.000 to +0.040          -0.002 to -0.001
scan, setup          -0.042 to -0.001          -0.005 to +0.001
sb0 to sb3, setup    -0.030 to +0.001          +0.000 to +0.002
every other group    -0.004 to +0.004          -0.003 to +0.002
===================  ========================  ========================

The partition's views are unchanged, -0.071 to +0.002 ns.

Before and after
----------------

Slack is the sign-off command's, setup at the slow corner and hold at the fast corner, functional
mode. Flat timing is the project's own across both netlists. Cells are the hand-off netlists'
instances without fill. The partition is unchanged, so only the top's figures are given.

=====================================  ======================  ======================
Figure                                 Release 1.1             Release 1.1.1
=====================================  ======================  ======================
Setup, top / flat                      +0.451 / +0.363 ns      +0.512 / +0.436 ns
Same after the ECO                     +0.276 / +0.211 ns      +0.634 / +0.216 ns
Hold, top / flat                       +0.106 / +0.073 ns      +0.091 / +0.067 ns
Same after the ECO                     +0.107 / +0.082 ns      +0.095 / +0.061 ns
Placed cells, top                      49,714                  48,885
Same after the ECO                     50,511                  49,921
Cell area, top                         743,937 um2             767,538 um2
Power, top with partitions             167.1 mW                175.3 mW
Same after the ECO                     171.1 mW                179.3 mW
Worst data transition, top             1.100 ns                1.127 ns
Same after the ECO                     1.095 ns                0.985 ns
Data nets above 1.263 ns               0                       0
ECO changes besides the swaps, top     1.63% (803 of 49,199)   2.15% (1,038 of 48,368)
IR drop summed, VDD / VSS              0.114% / 0.114%         0.114% / 0.114%
Same after the ECO                     0.115% / 0.117%         0.115% / 0.117%
=====================================  ======================  ======================

The top's cell area grew by 3.2% and its power by 5%, with fewer cells. Nearly all of the power
is the clock tree. On the new placement the tree builder, with the same settings, made a tree of
975 cells in 11 levels, 504 of them ``sg13g2_buf_16`` and 428 ``sg13g2_buf_8``, where release 1.1
had 1,563 cells in 14 levels, mostly ``sg13g2_buf_2`` (1,161) and ``sg13g2_buf_4`` (214). Summed
from the sign-off command's power of each instance, the top's own clock tree takes 18.9 mW against
10.9 mW before, and the rest of the top's own cells 29.6 mW against 29.3 mW. The new tree gives
sharper edges (mean transition at the registers 0.040 ns against 0.069 ns) and 0.12 ns more
insertion (mean 1.838 ns). Repair also met its 0.26 ns setup target with about 1,400 gates and
flip-flops at drive 2 where release 1.1 had drive 1. The power figure is the sign-off command's, at
the typical corner over the sustained workload of the testbench. The requirements set no power
limit, so the larger tree stands in this release, and bounding its buffers is open for the next
one. A trial layout of the top at commit 283f995 with the tree builder given only
``sg13g2_buf_2``, ``sg13g2_buf_4`` and ``sg13g2_buf_8`` (``-buf_list``) built 913 tree cells of
16,072 um2, against 33,321 um2 in release-4, and its closing round met +0.408 ns setup and
+0.100 ns hold. That trial was not signed off and its power was not measured. The flat hold slack after the ECO fell from +0.082 to +0.061 ns, still above zero with the
0.05 ns uncertainty included.

Frame margin, block time and coverage come from the RTL and the testbench, which this release
does not change, and are those of release 1.1 (``runs/release_1_1.rst``).

Mutants
-------

Release 1.1 left four mutants of the top's draw and one of the partition's alive. Each was switched
on in a scratch copy of the RTL and run through all twelve runs of the top-level testbench, from
zero and from all-ones start states, and each still passed every run. None of them can be caught by
a check that follows from the specification at the top's ports, so no check was added.

* Partition mutant 8 holds ``exponent[3]`` at 1 in the twiddle unit's octant test. That changes
  the test only at ``exponent[5:0]`` = 32, where both octants select the same table entry, whose
  cosine and sine are equal (11,585). ``make mutant-proofs`` proves the mutated unit equal to the
  RTL over all 256 exponents with a SAT miter, and the same proof on an octant bound moved to 30
  fails at exponent 159.
* Top mutant 110 leaves ``overrun`` in ``mud_part_out`` without its reset. Its only readers share
  its reset, and during reset it loads 0, so they read what the design gives. A one-off formal
  equivalence check of ``mud_part_out`` with ``mud_part_regs``, mutant against design, with the
  reset driven from a register as in the partition, passed unbounded. A reset pin pulsed low
  between two clock edges would tell them apart, which the interface's four-cycle minimum reset
  excludes.
* Top mutant 19 drops the ``~even_written`` term of ``write_late`` in ``mud_weights_stream``. The
  even write-back of a convert job always goes within the first three cycles of its window, since a
  load never takes the memory port twice in a row once a job wanted it, and so the term is never
  needed. One-off formal checks proved the load rule on ``mud_weights_sets`` and the write-back
  bound on the stream and pipeline under that rule, each failing as it should with its premise
  removed. The second proof assumes that a converting job finds the pipeline empty, which was argued
  but not proved, and a proof on the whole engine gave no answer in 50 minutes. In every unit and
  top-level run no even write-back was late.
* Top mutant 16 makes the fill entry of a cut pass-through 4 in place of 0. The pass-through forces
  every word built from a fill entry to zero, and the leftover data in the pair pipeline is
  overwritten by the next job before it is used, so the words are unchanged. The engine's unit
  bench passes with this mutant on, and with random fill entries on three seeds. Formal proofs on
  the engine gave no answer within 35 minutes each.
* Top mutant 108 inverts ``readout_due`` in ``mud_part_seq``. It changes only the pace of a readout
  that overlaps the next block's butterfly phases: the mutant takes readout groups at once instead
  of after eight cycles of waiting. Pairs, their order, framing, counts and ``CYCLES`` are
  unchanged. With ``so_ready`` held low for 300 cycles in ``test=early_set`` the remaining pairs
  end 246 cycles after the marker in the design and 156 in the mutant, but the bound that follows
  from the specification is about 144 cycles, below both.

These one-off checks are not kept in the repository. The survey also found that the top-level
testbench never cuts a fired pass-through set, so the zero completion, its ``STATUS.zero_weights``
bit and the partition's next burst after a cut are checked only by the engine's unit bench
(scenario ``w1``), and that no check at the ports covers the readout's priority rule.

Release bars
------------

``make release`` ran in the same clone at commit 465b6f9, on the layouts of ``release-4``, in 34
minutes with three threads a run::

   SIGNOFF PASS mud_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS reacher_mud: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS mud_part_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS reacher_mud_eco: 32 passed; not applicable: rebuilt, faults

The mutant draws gave the same verdicts as release 1.1's: 28 of 30 at the top (control 18 of 20,
survivors 16, 19, 108 and 110) and 29 of 30 in the partition (survivor 8).

Release 1.1.1 is tag ``v1.1.1`` at the commit that adds this record and the README to commit
465b6f9's design and flow. The commits in between add the proof of partition mutant 8, the
sign-off figures, the pictures and documents.

A CI rehearsal (``.ci/run`` in a clean clone of commit 283f995 with an empty home folder) passed all
19 steps in 15 minutes 52 seconds, the proof of partition mutant 8 among them.
