Late kit update by ECO
======================

The update bans ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1``,
``sg13g2_buf_1`` and ``sg13g2_inv_1``, and raises the unit capacitance of Metal1 to Metal5 by 12%.
``make kit-update`` writes the updated copy to ``build/kit``. From its printout::

   lib sg13g2_stdcell_slow_1p08V_125C.lib: removed 5 cells (570 lines), 79 left      (and the other five corners)
   lef Metal3 CAPACITANCE: 1.20E-05 -> 1.34400E-05
   lef Metal3 EDGECAPACITANCE: 4.48E-05 -> 5.01760E-05                              (Metal1 to Metal5 alike)
   setRC set_layer_rc -layer Metal3 -capacitance: 1.82832E-04 -> 2.04772E-04          (and set_wire_rc)
   rules Metal3: 19 tables, 195 values scaled                                         (838 values in all)

The rules scale the coupling and fringe capacitance of every table whose own conductor is Metal1 to
Metal5, and leave the resistance columns and the TopMetal tables alone.

Starting point
--------------

The frozen layouts of run ``release-1`` (commit ffcfa63) hold these banned instances:

========================  ==========  =============
Master                    mud_part    reacher_mud
========================  ==========  =============
``sg13g2_buf_1``          1,681       3,362
``sg13g2_inv_1``          3,183       5,891
``sg13g2_dlygate4sd1_1``  45          25
``sg13g2_dlygate4sd2_1``  24          24
``sg13g2_dlygate4sd3_1``  111         104
Total                     5,044       9,406
========================  ==========  =============

A sign-off run of the frozen databases, unchanged, under the updated kit (run ``kit-1``, ``--only
size,parasitics,slack,electrical`` with ``signoff/*_eco.toml`` pointed at them) shows that the
update is read. Both levels fail the size check's mapping item (``2 cell types with no Liberty and
no [[macro]] entry: sg13g2_buf_1, sg13g2_inv_1``), and the top's port buffers, which are
``sg13g2_buf_1``, no longer count (``110 ports meet logic with no buffer or pad between``). The
wire capacitance rose by 12.0% on every partition net, and by 11.1% in all at the top, where the
long nets also run on TopMetal1:

=======================  ==========================  ============================
Net (slow corner, fF)    Frozen kit                  Updated kit
=======================  ==========================  ============================
partition ``net5075``    349.7                       391.7 (+12.0%)
partition ``_03513_``    318.2                       356.4 (+12.0%)
top ``net5583``          649.0                       708.6 (+9.2%)
top ``net5891``          640.8                       695.9 (+8.6%)
top ``net5922``          570.0                       620.9 (+8.9%)
=======================  ==========================  ============================

With no model for the banned cells, the timer leaves the paths through them untimed, so the slack
of that run is no bound. The ECO's own report of the frozen layouts, on the updated extraction with
the installed kit's tables for the banned cells, gives the real start: setup +0.114 ns at the slow
corner and hold +0.151 ns at the fast one in the partition (+0.370 and +0.131 ns under the
installed kit), and +0.116 and +0.089 ns at the top (+0.472 and +0.084 ns).

Room for the swaps
------------------

``make banned-cells-part`` and ``banned-cells-top`` measured the frozen layouts before the ECO.
Each drive-1 cell grows by 0.48 um, and a delay cell (3.84 or 4.32 um) becomes two, three or six
``sg13g2_buf_2`` of 2.40 um. Density is cell area, fill and decap aside, over the free rows, in
bins of 20 by 18.9 um that hold a banned cell, and over the whole level as the floorplan check
defines utilization (cells over the core less the SRAMs).

=====================================  ======================  ======================
Figure, now / after the swaps          mud_part                reacher_mud
=====================================  ======================  ======================
Added row width                        3,577 um                5,594 um
Added area                             13,523 um2              21,147 um2
Bins holding banned cells              1,667                   2,712
Bin density, mean                      59.8% / 62.1%           58.4% / 60.6%
Bin density, 95th percentile           79.4% / 82.8%           77.8% / 82.2%
Bin density, maximum                   94.2% / 157.4%          100.0% / 114.4%
Bins over 100% after the swaps         10                      26
Utilization (floorplan check's)        53.9% / 55.4%           55.1% / 56.9%
=====================================  ======================  ======================

Both levels stay far below the 70% that the plan keeps for the ECO. The 71.7% reported for the
partition before was the flow's design-area figure, which counts the SRAMs on both sides (72.6%
here), not the density of the rows. The few bins that would overflow sit beside the partition's
SRAMs, where hold chains gather, so the ECO lets swapped cells move
there while every other cell stays locked.

ECO
---

``make eco`` runs one round on each level (``flow/common/eco_round.tcl``), the partition first, and
then the top against the partition's timing views written again under the updated kit. Each
banned cell is swapped in place, and repair of limits, setup and hold follows on the updated
extraction with the unchanged cells locked. Incremental global routing, detailed routing,
antennas and fill close the round, which then measures itself. Both levels met every target (setup
at least 0.26 ns, hold at least zero, no limit broken, in every mode at both corners) in one round,
so no second round ran.

=====================================  ======================  ======================
Figure                                 mud_part                reacher_mud
=====================================  ======================  ======================
Banned instances, before / after       5,044 / 0               9,406 / 0
Swapped in place                       5,044                   9,406
Chain buffers for delay cells          648                     593
Other instances changed                23 (0.06%)              201 (0.44%)
Changed besides the replacements       1.93%                   1.80%
(``scripts/eco_check.tcl``)
Setup, slow, func: start / after       +0.114 / +0.295 ns      +0.116 / +0.417 ns
Hold, fast: start / after              +0.151 / +0.121 ns      +0.089 / +0.081 ns
=====================================  ======================  ======================

The project's ECO check counts the chain buffers and every moved cell that was not swapped, as well
as added, removed and resized ones, so its figure is above the round's. Sign-off's frozen check
counts differently again: for the partition it reports 654 cells added, 18 resized besides the
swaps, none removed and 2,398 moved, and for the top 790 added, 4 resized and 4,392 moved. The
moved cells are swaps that grew by 0.48 um and found no room in place, since every unchanged cell
was locked.

Sign-off
--------

Run ``release-1`` signed off the ECO of both levels under the updated kit with the same limits,
with ``signoff/mud_part_eco.toml`` and ``signoff/reacher_mud_eco.toml``. Their frozen check keeps
logic, pins, pin order, outline and the grid-only layers (TopMetal1 in the partition, TopMetal2 at
the top) against the frozen layout. The updated Liberty has no model of a banned cell, so the first
attempt on a copy of the partition's ECO counted each swap as a change of logic (``7893 changes:
u_wgt.write_parity (removed), ...``). The frozen DEF that the check reads, and the synthesized
netlist that equivalence proves against, now name each banned master as its replacement, with the
frozen places, nets and wires::

   SIGNOFF PASS mud_part_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS reacher_mud_eco: 31 passed; not applicable: rebuilt, faults, record

==============================  ======================  ======================
Figure (updated kit)            mud_part_eco            reacher_mud_eco
==============================  ======================  ======================
Setup, slow, func               +0.295 ns               +0.417 ns
Hold, fast                      +0.121 ns               +0.081 ns
TNS                             0                       0
DRC / LVS                       0 / pass                0 / pass
IR drop                         0.102%                  0.077%
Power, workload                 32.7 mW                 169.5 mW
Placed cells                    35,573                  45,359
==============================  ======================  ======================

Besides sign-off's frozen check, the frozen and ECO DEFs of run ``release-1`` were compared section
by section by checksum: the special nets (the grid), the pins, the die area and the placements of
the SRAMs and partitions are the same at both levels.

Not checked: the ECO's layouts under the installed kit, which the update replaces.
