Mutant runs failing with no mutant on
=====================================

Run: ``make ci`` in a clean clone at commit 8746891, and
``signoff run signoff/reacher_mud.toml --only lock,design,bench,mutants`` in the work tree.

The bench passed on the RTL in Verilator (8 of 8 runs), but the mutant check, which reads the RTL
with Yosys before it mutates it, stopped before the first mutant::

   ERROR mutants      0 of 1 items passed, 112 s
     error run: with no mutant on, run test=workload of reacher_mud_tb does not pass on the RTL as
     Yosys reads it: BENCH FAIL: 2816 errors, after: ERROR cycle 9521 (82642000): sub-band 0 block 2
     pair 0: got 0xfc709dfc0fec, expected 0xf5df7407ffc8

Each partition unit was read alone by Yosys with the same passes and dropped into the partition's
unit bench in place of its RTL. Only ``mud_part_agu`` failed. An exhaustive comparison of that unit
against its Yosys reading (all 16,384 input combinations) showed the difference: in the weighting
passes the second of two writes at a variable offset into one vector (``write_addr[pair_bank * 9 +:
9]`` and then ``write_addr[pair_bank_far * 9 +: 9]``) was kept and the first lost, so one bank of each
bin pair got no address and no select.

The decode now loops over the four banks with constant indices. The same exhaustive comparison finds
the new unit equal to the old RTL and to its own Yosys reading, and the mutant check passes.

==========================  ===================  =====================
Figure                      Before               After
==========================  ===================  =====================
Yosys reading of the unit   1,536 of 16,384 off  0 off
Top mutant check            error, no mutant on  pass, 2 of 2 items
==========================  ===================  =====================
