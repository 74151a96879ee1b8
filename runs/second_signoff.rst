Second sign-off runs
====================

Runs: ``signoff run signoff/mud_part.toml --record`` on the partition built at commit 1b42358
(run ``part-2``), then ``signoff run signoff/reacher_mud.toml --record`` on the top rebuilt at
commit f46fe31 (run ``top-2``). Between ``part-1`` and these runs the testbench gained three runs
and sharper checks (the mutant survivors), every partition output got a strong driver, repair kept
larger capacitance margins, and the top got its crossing and unread-input entries.

Partition
---------

``part-2`` ends with ``SIGNOFF PASS mud_part: 28 passed``. Two earlier attempts on this layout
did not count: one read a final DEF that was older than the GDS (``make mud_part-abstract`` had
rebuilt the database but not the hand-off copies, and LVS found 491,212 shapes missing), and one was
cut short when the DRC runs of another job were stopped by hand.

==============================  =============  =============
Figure                          ``part-1``     ``part-2``
==============================  =============  =============
Setup slack, slow, func         +0.435 ns      +0.370 ns
Hold slack, fast, func          +0.121 ns      +0.131 ns
Worst SRAM output capacitance   64.9 fF of 64  within limit
Gate-level runs                 2 of 16        22 of 22
Mutants, all / control          83.3% / 80%    96.7% / 100%
Lines / branches covered        96.9% / 95.2%  98.5% / 97.1%
Placed cells                    34,919         34,919
IR drop                         0.10%          0.10%
Power (workload)                31.6 mW        31.9 mW
DRC violations                  0              0
==============================  =============  =============

Setup slack fell by 65 ps: the stronger output drivers sit at the pins and the delay cells for
hold now come ahead of them, which lengthens the output paths a little.

Top
---

The first attempt at ``top-2`` started before the partition's run had written its report, so drc,
lvs, power, ir and levels stopped at once (``macro.report: there is no file``). The same attempt
found one top inverter at 300.6 fF against its 300 fF limit, on a long wire, after repair with a 15%
margin. The top now keeps a 25% margin, and a run of ``parasitics``, ``electrical`` and ``slack``
alone on the rebuilt top passed (setup +0.372 ns, hold +0.075 ns).

With the report in place, ``top-2`` passed 29 of its 30 checks, DRC aside: slack in every mode at
every corner (setup +0.372 ns, hold +0.075 ns), electrical, clocks, crossings, LVS with the
partition judged by its own pass, levels, gatesim, power (162.8 mW with the four partitions) and IR
drop (0.10%). DRC found nine faults, all where a corner of a top SRAM met a partition's own SRAM
across the partition's edge::

   fail rule/M2.b: 2 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (2703.02, 374.22)
   fail rule/NW.b1: 7 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (3964.54, 374.22)

Both top SRAMs now stop 2 um short of the south row. On that layout (``top-3``) DRC is clean and
28 checks pass, but two fail::

   fail slow_1p08V_125C: 2 of 44788 loaded nets have no or partial parasitics (unrouted or open?): net13318, net5089
   fail setup/func/slow_1p08V_125C: -0.22194 ns (at least 0), u_weights.u_stream.mode[1]$_DFFE_PN0P_/Q to
        u_weights.u_stream.read_index[8]$_DFF_PN0_/D; 2 of 10174 endpoints miss, by 0.2301 ns in all

Both nets run from a top inverter to ``wgt_data[31]`` of two partitions, and the extraction shows
the pin next to ``wgt_addr[0]`` of the same partition. Routing, LVS and DRC pass on this layout, so
the open or partial wire has not been found yet. The setup miss is in the weight engine's stream
control: ``mode[1]`` drives 265 fF at 0.85 ns slew into a weak NAND. The flow's own extraction read
this layout at +0.30 ns after the repair on the detailed routes, so sign-off reads these nets about
0.5 ns slower, well beyond the 0.2 ns seen before. Both items stand in ``signoff/pending``.

==============================  =============  =============
Figure                          ``top-2``      ``top-3``
==============================  =============  =============
Checks passed                   29 of 30       28 of 30
Setup slack, slow, func         +0.372 ns      -0.222 ns
Hold slack                      +0.075 ns      +0.079 ns
DRC faults                      9              0
Nets with partial parasitics    0              2
==============================  =============  =============
