First whole sign-off runs
=========================

Runs: ``signoff run signoff/mud_part.toml --record`` on the partition built at commit 574cce8
(run ``part-1``), then ``signoff run signoff/reacher_mud.toml`` on the top built at commit 58667d4
(run ``top-1``). Both layouts came from the flow in about two minutes each.

Partition
---------

25 checks passed, among them DRC (no violation), LVS, slack in every mode at both corners (setup
+0.435 ns at the slow corner, hold +0.121 ns), routing, antennas, the grid and IR drop (0.10% on
each rail). Three failed::

   FAIL  electrical   25 of 28 items passed
     fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_bank3.u_macro/B_DOUT[8] 64.9 fF (at most 64)
   FAIL  gatesim      2 of 16 items passed
     fail synth/test=workload: fails from seed1, ones: ... partition 0: BLOCKS 7 and DROPS 0, but 10 pairs came with so_last
   FAIL  mutants      1 of 2 items passed
     fail all: 83.333 % (at least 85), 25 of 30 caught

The SRAM output was 1.4% over its limit at the slow corner. The flow's own extraction reads about
12% less wire capacitance than sign-off, so its repair saw no fault. Repair now keeps 15% in hand on
capacitance and slew (``CAP_MARGIN`` and ``SLEW_MARGIN``, and the same margins in the repair on the
detailed routes).

The gate-level runs start from random or all-one register values. Before the core reset reaches the
registers through its synchronizer, the collector can show a pair with ``so_last`` from that start
state, and the testbench's symbol sink counted pairs while ``rst_n`` was low. The sink now ignores
the port while the core is in reset, as the interface specifies.

The partition's benches left five mutants alive in the sequencer, the weight staging and the
readout. They got sharper checks in the testbench, and the RTL was not changed for them.

Top
---

The top's first run failed structure on the AXI address bits 1:0, which the interface ignores, and
crossings on the reset pins, their test-mode bypass and ``scan_in``. Each is now listed with its
reason, and a run of those two checks alone passes. Capacitance failed on ten partition outputs::

   fail capacitance/func/slow_1p08V_125C: 10 pins over; worst u_part2/sym_data[3] 339 fF (at most 300)

These are the wires from the north partitions' outputs across the south row. The partition drove its
outputs with hold delay cells (300 fF limit). Every functional output now has an ``sg13g2_buf_8``
(2.4 pF) that repair may not touch, with the delay cells ahead of it. LVS of the top could not judge
the partition until the partition itself passes (``inside/mud_part``), and ``levels`` waits for the
same. Slack, clocks, equivalence, the bench on the netlist, coverage and mutants passed.

============================  ======================  ===============================
Figure                        ``part-1``, ``top-1``   After the fixes
============================  ======================  ===============================
Partition SRAM output         64.9 fF of 64           within the limit (``part-2``)
Partition output at the top   339 fF of 300           limit 2.4 pF (``sg13g2_buf_8``)
Top structure, crossings      fail                    pass (``--only structure,crossings``)
============================  ======================  ===============================
