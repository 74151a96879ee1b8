Reacher-MUD integration notes
=============================

Reacher-MUD is delivered as one hard macro, ``reacher_mud``, 4,040.88 by 2,020.44 um, which holds
four copies of the hardened partition ``mud_part`` (1,917.12 by 793.80 um) and two SRAMs of its own.
Release 1.3.1 made both larger than release 1.3's 4,010.64 by 2,005.32 um, with the same pins in
the same order on the same edge; their positions follow the new outline, so the chip's floorplan
must take the new LEF view. Release 1.3.2 keeps that outline and those pin positions.
It sits between the channelizer and the burst decoder, which abut its south edge, and every signal
pin is on that edge. The macro uses every routing layer up to TopMetal2, so no chip-level wire may
cross it. Its supply comes in on its TopMetal2 stripes. The ports are specified in Reacher-MUD
interface, and the floorplan in Reacher-MUD specification, Top floorplan.

Pins
----

All 368 signal pins lie on the south edge on Metal4, in the order below from west to east. Within a
group the pins run in the order of Reacher-MUD interface, Top ports, I before Q and LSB first. Each
group lies under the units that serve it, so the pitch differs from group to group, and the LEF
view gives each pin's exact position.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Group
     - Ports
     - Pins
   * - Sub-band 0
     - ``sb0_i``, ``sb0_q``, ``sb0_valid``, ``sb0_block``
     - 26
   * - Sub-bands 1 to 3
     - the same for each sub-band, in turn
     - 78
   * - Channel estimates
     - ``ce_data``, ``ce_last``, ``ce_valid``, ``ce_ready``
     - 67
   * - Clock and core reset
     - ``clk``, ``rst_n``
     - 2
   * - Soft symbols
     - ``so_data``, ``so_band``, ``so_last``, ``so_valid``, ``so_ready``
     - 53
   * - AXI4-Lite
     - ``s_axi_*``, ``s_axi_aresetn``, ``s_axi_phase``
     - 108
   * - Test
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 34

The supply pins are ``VDD`` and ``VSS`` on TopMetal2. Inside, the partitions take their supply on
TopMetal1 from the top's TopMetal2 stripes, and the SRAMs' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` are
joined to ``VDD`` and ``VSS``.

Hand-off views
--------------

``make handoff`` writes two folders, ``build/handoff/frozen`` from the layouts of the frozen design
and ``build/handoff/eco`` from the layouts after the ECO of the late kit update (``make
handoff-frozen`` and ``make handoff-eco`` write one each). Both hold the same files, named by level.
Tape-out takes the ECO folder. The frozen folder stays for comparison and for any work that began
on it.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents and use
   * - ``reacher_mud.gds``
     - The macro with its partitions, SRAMs and cells merged, for the chip's stream-out
   * - ``mud_part.gds``
     - The partition alone, for checks of the partition on its own
   * - ``reacher_mud.lef``
     - Abstract of the macro: outline, signal and supply pins, and blockages, for chip placement
       and routing
   * - ``mud_part.lef``
     - Abstract of the partition, as the top was built against it, for flat timing and for reading
       the top's netlist with its partitions as blocks
   * - ``reacher_mud_slow.lib``, ``_typ``, ``_fast``
     - Timing model of the macro at each corner, for chip timing with the macro as one cell
   * - ``mud_part_slow.lib``, ``_typ``, ``_fast``
     - Timing model of the partition at each corner, which the top's views and flat timing use
   * - ``reacher_mud.v``, ``mud_part.v``
     - Verilog netlists after layout, with scan stitched, for gate-level simulation, equivalence
       and flat timing. They hold every instance that has a signal pin, antenna diodes included,
       so they name every instance and pin of the SPEF. Fill cells are left out.
   * - ``reacher_mud.lvs.v``, ``mud_part.lvs.v``
     - Verilog netlists for LVS, with every instance of the GDS, fill cells and diodes included,
       and every supply pin connected to ``VDD`` or ``VSS``. In the top's netlist the partitions
       are instances of ``mud_part``, whose own LVS netlist is the second file.
   * - ``reacher_mud_slow.spef``, ``_typ``, ``_fast``
     - Parasitics of the top at each corner, with the partitions as instances ``u_part0`` to
       ``u_part3``
   * - ``mud_part_slow.spef``, ``_typ``, ``_fast``
     - Parasitics of one partition at each corner, read once for each instance
   * - ``reacher_mud.func.sdc``, ``.shift.sdc``, ``.capture.sdc``
     - Constraints of the macro in each mode, stand-alone
   * - ``mud_part.func.sdc``, ``.shift.sdc``, ``.capture.sdc``
     - Constraints of the partition alone in each mode, with its own 40% share of each boundary
       path
   * - ``MANIFEST.txt``
     - The sha256 of every file, how it was made and its source in the build

The corners are slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C). The SPEF of
the slow corner carries 12% more wire capacitance than the extraction rules' nominal and the fast
one 12% less, as sign-off extracts them. The timing models count from the ``clk`` pin and leave
``scan_en`` free, so they hold the shift paths too. The SRAM views come from the PDK
(``RM_IHPSG13_2P_512x32_c2_bm_bist`` in the partition, ``RM_IHPSG13_1P_256x32_c2_bm_bist`` and
``RM_IHPSG13_1P_512x64_c2_bm_bist`` in the top).

For flat timing, link ``reacher_mud.v`` with ``mud_part.v``, read the top's SPEF, and read the
partition's SPEF once with ``-path`` for each of ``u_part0`` to ``u_part3``. The hand-off reads each
level's netlist with its slow SPEF and fails on any instance or pin of the SPEF that the netlist
lacks, and on any driver left without parasitics. It also holds each LVS netlist to the GDS of its
folder: every cell that the GDS places is an instance of the netlist, master for master, and every
supply pin is on ``VDD`` or ``VSS``.

The stand-alone SDC files are the project's constraints with the clock references of the port
budgets written out for the layout of their folder (see Port budgets). Each is read in a fresh
OpenROAD session on the folder's netlist, slow SPEF and libraries, and the hand-off fails on any
warning or error of that read. They use the Tcl of OpenSTA (``get_name``, ``-filter``), so another
timing tool may need its own names for those commands. Set ``::clock_tree_built`` to 1 before
reading them to time the routed clock tree, since they propagate the clocks only then.

Timing models against the layout
--------------------------------

``make handoff`` also checks each Liberty view against the layout it was written from. For every
port group it times the level twice at each corner from the same port budgets, once as one cell
from its view and once flat from the folder's netlists and SPEF, and it writes both slacks and
their difference to ``timing_model_check.txt`` in the folder. The budgets' reference pins are
replaced by their measured clock arrivals, so both ways count from the same numbers. The check
fails when a view promises more than 0.03 ns of slack beyond the layout's in any group, corner or
check. That bound keeps most of the 0.05 ns hold uncertainty for the chip's own errors.

The layouts of run ``release-10`` (release 1.3.2) gave the differences below (view minus flat,
worst over the three corners and both folders, positive where the view is optimistic).
``runs/release_1_3_2.rst`` gives the run, and each folder's ``timing_model_check.txt`` the lines.

.. list-table::
   :header-rows: 1
   :widths: 20 30 25 25

   * - Level
     - Group
     - Setup (ns)
     - Hold (ns)
   * - ``reacher_mud``
     - ``sb0_*`` to ``sb3_*``
     - +0.000 to +0.002
     - -0.002 to +0.000
   * - ``reacher_mud``
     - ``ce_*``
     - -0.003 to +0.002
     - -0.002 to +0.001
   * - ``reacher_mud``
     - ``so_*``
     - -0.002 to +0.001
     - -0.002 to +0.002
   * - ``reacher_mud``
     - ``s_axi_*``, ``s_axi_phase``
     - -0.003 to +0.001
     - -0.002 to +0.002
   * - ``reacher_mud``
     - ``scan_in``, ``scan_out``, shift
     - -0.005 to +0.005
     - -0.007 to +0.002
   * - ``mud_part``
     - every group, func and shift
     - -0.106 to +0.008
     - -0.009 to +0.008

Most of the difference comes from the boundary nets. A view holds each one as the pin's lumped
capacitance, so the driver outside sees no wire resistance, and a long net reads slower at its
pin than it is. The top's input port buffers therefore stand beside their pins, and from release
1.3 they are fixed there and kept from every later repair, the ECO's included. Every input pin
but ``clk`` loads at most 0.013 pF in the frozen views and 0.015 pF in the ECO's (``clk``
0.021 pF in both, release 1.3.1). In release 1.2 eleven (``sb3_*`` bits and ``test_mode``) loaded 0.05 to
0.12 pF, where a later repair had moved their port buffers. The partition keeps its
long input nets, on which its views are pessimistic by up to 0.11 ns. In release 1.1 the top's
port buffers stood next to their loads, up to 1.7 mm from the pins, and the view of the scan
inputs' hold was up to 0.040 ns optimistic.

Note two points for chip timing with the views. The views carry only ``clk``, so the AXI4-Lite
outputs other than ``s_axi_phase``, which change only at ``clk_reg`` edges, need a multicycle path
of two ``clk`` cycles for setup with hold at the launch edge, as the chip's master samples them.
Also, the hand-off SDC, read on the netlists with its reference pins, gives output paths up to
0.14 ns of common clock path credit at the slow corner, which timing with the views cannot give.
The views' figures are the ones to budget with.

Clocks
------

The chip supplies one clock, ``clk``, at 115.2 MHz (8.68 ns). The register clock ``clk_reg``, at
57.6 MHz, is made inside the macro by a clock gate that passes every second ``clk`` pulse, so the
chip has nothing to generate. The constraints define it on the gate's output as a clock generated
from the ``clk`` pin with edges 1, 2 and 5, so its rising edges are ``clk`` rising edges.

The chip's AXI4-Lite master runs on ``clk`` and uses ``s_axi_phase`` as its clock enable.
``s_axi_phase`` is high in the ``clk`` cycle that ends with a rising edge of ``clk_reg``, and the
master samples the slave's outputs and changes its own only at that edge. Timing between the two
clocks is synchronous. ``s_axi_phase`` is timed with the other AXI4-Lite outputs against
``clk_reg``. It keeps running through a core reset and is low while the register domain is in reset
(Reacher-MUD interface, Resets at the ports).

In test mode ``clk`` runs at 25 MHz (40 ns), the register clock gate is held open, and every
register is on ``clk``. Setup uncertainty is 0.26 ns and hold uncertainty 50 ps on every clock, with
5% on-chip variation on cells and wires.

Clock tree
----------

Each level's tree starts at its ``clk`` pin. The partition's has seven levels of buffers and
inverters to its registers and SRAMs. The macro's has 11 levels of buffers to its own registers,
10 to its SRAMs, and taps the partitions' clock pins after five or six. The register clock gate that
makes ``clk_reg`` (``u_clkrst.u_gate.u_cell``, an ``sg13g2_slgcp_1``) sits at level 8 of the
macro's tree, driven by a leaf ``sg13g2_buf_16``, and reaches its 211 registers through 32 more
cells. The layouts of run ``release-4`` gave these figures at the slow corner, with ``clk``
driven by an ``sg13g2_buf_4``.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Frozen
     - ECO
   * - Transition at the macro's ``clk`` pin
     - 0.057 ns
     - 0.058 ns
   * - Transition at the register and SRAM clock pins, worst / mean
     - 0.122 / 0.040 ns
     - 0.092 / 0.041 ns
   * - Transition on the tree's nets, worst / mean
     - 0.166 / 0.049 ns
     - 0.173 / 0.050 ns
   * - Transition at the partitions' clock pins, worst / mean
     - 0.074 / 0.060 ns
     - 0.074 / 0.061 ns
   * - Insertion at the macro's registers, mean
     - 1.838 ns
     - 1.888 ns
   * - Partition, sinks worst / mean
     - 0.079 / 0.069 ns
     - 0.083 / 0.071 ns
   * - Tree cells, macro (buffers, inverters)
     - 975, 0
     - 975, 0
   * - Tree cells, partition (buffers, inverters)
     - 469, 97
     - 469, 97
   * - Worst data transition, macro / partition
     - 1.127 / 1.088 ns
     - 0.985 / 1.071 ns

The library allows 2.507 ns on data and 0.595 ns at the SRAM pins. Every net of both levels is held
to 1.263 ns, the last step of the slow library's delay tables, by the constraints of every mode, and
the clock tree report fails on any data net above it (``runs/data_transitions.rst``).

Release 1.2 (tag ``v1.2``, run ``release-6``) changes the trees. The macro's tree is built by script:
a trunk of 18 buffers from the ``clk`` pin along the strip, leaves of ``sg13g2_buf_2`` to ``_8``,
561 inferred clock gates (``sg13g2_slgcp_1``) each driving up to eight registers, and the weight
engine's coarse gate tapped from the root. The partitions' clock pins are driven about 1.1 ns ahead
of the macro's registers, and each partition's own tree, now with two clock gates, adds 1.29 ns at
the slow corner. Latency at the macro's registers is 1.97 ns and port skew 0.435 ns; the clock
tree and gates take 7.35 mW at the typical corner, against 18.85 mW in release 1.1.1. Every gate's
test enable is on ``scan_en``, and ``test_mode`` holds the coarse gates open. The macro takes
130.8 mW with its partitions on the sign-off command's figure over the testbench's workload
(typical corner). That figure prices the SRAMs low; from their access counts the macro would take
about 161 mW (``runs/release_1_2.rst``, SRAMs).

Release 1.3 (run ``release-7``) infers gates in the partition too: 117 ``sg13g2_slgcp_1`` for 888
registers beside its two coarse gates, with their test enables on ``scan_en``. The partition's
tree now adds 1.265 ns at the slow corner. In the macro, 19 copies of far-apart inferred gates
clock their registers within 0.08 ns of the free registers, and 89 buffers in front of early
gates balance them against the strip's register taps. The macro's 582 gates clock their
registers between 0.12 ns before and 0.40 ns after the free registers' mean of 1.888 ns, and
the tree and gates take 7.99 mW of the macro's own power over the sustained window (release 1.2:
7.45 mW).

Release 1.3.1 (run ``release-9``) keeps that scheme on the taller outline. The partition's tree
adds 0.948 ns at the slow corner in its views, with 121 gates. In the macro, 15 copies of
far-apart gates clock their registers within 0.08 ns of the free registers, and 379 buffers in
front of early gates and 82 on early branches balance them. The macro's 578 gates clock their
registers between 0.16 ns before and 0.26 ns after the free registers' mean of 2.158 ns, and the
tree and gates take 8.58 mW of the macro's own power over the sustained window.

Release 1.3.2 (run ``release-10``) keeps the scheme and the outline. The partition's tree adds
1.172 ns at the slow corner in its views. In the macro, 17 copies of far-apart gates serve 20
gates, so the macro has 580 gates, and the tree and gates take 7.91 mW of the macro's own power
over the sustained window (8.06 mW after the ECO).

Port budgets
------------

Every budget counts from the mean clock arrival at the macro's registers, with an ``sg13g2_buf_4``
driving each input and 15 fF on each output. The minimum input delay is 0.1 ns and the minimum
output delay 0 ns on every port.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ports
     - Reference clock
     - Input delay
     - Output delay
   * - ``sbN_*``
     - ``clk``
     - 3.9 ns
     -
   * - ``ce_*``
     - ``clk``
     - 3.5 ns
     - 3.5 ns
   * - ``so_*``
     - ``clk``
     - 4.3 ns
     - 4.3 ns
   * - ``s_axi_*``, ``s_axi_phase``
     - ``clk_reg``
     - 6.1 ns
     - 6.1 ns
   * - ``scan_in``, ``scan_out``, in func
     - ``clk``
     - 10 ns, false path
     - 10 ns, false path
   * - Every data port, shift and capture
     - ``clk`` at 40 ns
     - 10 ns
     - 10 ns

The reset pins have a maximum delay of one ``clk`` period to the first stages of their synchronizers
in func mode, and of 10 ns to the registers in capture mode, without clock latency and with no hold
check. ``test_mode`` and ``scan_en`` are held constant in each mode and are not timed.

The project's constraints find the mean arrival on the layout they are read with. In the hand-off
SDC it is written out as a reference pin, the register clock pin nearest the mean at the slow
corner, so that ``-reference_pin`` takes that register's arrival at whichever corner is timed. The
layouts of run ``release-1`` gave the figures below.

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 10 10 42

   * - Level
     - Mode
     - Clock
     - Frozen
     - ECO
     - Reference pin in the ECO folder
   * - ``reacher_mud``
     - func
     - ``clk``
     - 2.121 ns
     - 2.204 ns
     - ``u_weights.u_pair.odd_copy[60]$_DFFE_PP_/CLK``
   * - ``reacher_mud``
     - func
     - ``clk_reg``
     - 2.099 ns
     - 2.179 ns
     - ``u_regs.core_data[17]$_DFFE_PP_/CLK``
   * - ``reacher_mud``
     - shift, capture
     - ``clk``
     - 2.120 ns
     - 2.203 ns
     - ``u_weights.u_pair.w11[3]$_DFFE_PP_/CLK``
   * - ``mud_part``
     - every mode
     - ``clk``
     - 0.937 ns
     - 0.982 ns
     - ``u_core.cross_a[2]$_DFF_P_/CLK``

The mean arrival counts from the edge at the ``clk`` pin and includes the ``sg13g2_buf_4`` that
drives it. As an example, a sub-band input of the ECO macro must arrive at its pin no later than
about 3.9 + 2.204 = 6.10 ns after a ``clk`` edge reaches the ``clk`` pin at the slow corner, and a
soft-symbol output is valid at its pin about 8.68 - 4.3 + 2.204 = 6.58 ns after the edge. For the
AXI4-Lite group the same sums use 2.179 ns and the ``clk_reg`` period of 17.36 ns. The ECO's
arrivals are 0.08 ns later than the frozen ones, because its clock tree drives 12% more wire.

Inside the macro, each partition has its own budget. The top takes 60% of the period on every
boundary path, so the partition's SDC has 5.208 ns on each of its ports (10 ns in shift and
capture).

Resets
------

``rst_n`` resets the core domain and ``s_axi_aresetn`` the register domain. Both are active low and
may be asserted asynchronously. The macro synchronizes both edges on ``clk`` with two flip-flops,
so ``clk`` must run while either is asserted, and each reset must stay low for at least four
``clk`` cycles. Reacher-MUD interface, Resets at the ports, gives the cycles from the pins to the
ports. The two resets may be asserted and released in any order, and each may be used alone at any
time. No port accepts a transfer while the logic behind it is in reset.

After power-up, assert both resets with ``clk`` running and release them. Then software writes the
``NOISE`` registers and the partitions' ``AMPL`` registers as needed, loads the plan, and writes ARM.
The estimate source begins with a whole set once ``ce_ready`` rises. After a core reset alone,
software reloads or checks the plan and arms again, and the estimate source restarts on a set
boundary. ``clk_reg`` and ``s_axi_phase`` keep running, and core-domain accesses end with SLVERR
while the core is in reset. After a register reset alone the core keeps running, ``clk_reg`` stops
until the divider restarts, and software rewrites the ``NOISE`` registers.

Test
----

The macro uses full scan with 16 chains. Chain n starts at ``scan_in[n]``, runs through a share of
the top's own registers and through chain n mod 4 of partition n div 4, and ends at
``scan_out[n]``, so a failing chain points to one partition. The chains of the frozen layout (run
``layout-3``) hold 1,028 to 1,042 flip-flops each, and none ends on the first stage of a
synchronizer. The SRAMs are not scan
tested, and their BIST ports are tied off.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Tester
   * - func
     - 0
     - 0
     - ``scan_in`` not driven and ``scan_out`` not sampled
   * - shift
     - 1
     - 1
     - ``clk`` at 25 MHz, both resets held high
   * - capture
     - 1
     - 0
     - ``clk`` at 25 MHz, resets changed only while the clock is stopped

In test mode the reset synchronizers are bypassed, so both resets act straight from their pins
(Reacher-MUD specification, Test).

Power and IR drop
-----------------

The specification limits static IR drop to 3% of each rail in all. Because the drops of the levels
add, it shares the limit as 2.0% inside a partition and 1.0% in the top, with ideal sources at the
macro's TopMetal2 supply pins. Summed over both levels at the typical corner (1.2 V) with the power
of the sustained window, the ECO's layouts drop 0.120% on ``VDD`` and 0.137% on ``VSS`` (run ``release-10``), the partition
alone about 0.12%. The chip may therefore take up to 2.86% (about 34.3 mV) of each rail between its bumps and
the macro's supply pins and stay within 3% in all.

Over the testbench's sustained window (68,199 to 213,476 ns of the workload run) the ECO macro draws
185.0 mW, of which 40.32 mW in each partition, at the typical corner on the sign-off command's
figure (179.62 and 39.11 mW frozen, run ``release-10``). Over the whole run, lead-in and tail
included, it draws 115.7 mW (ECO) and 112.2 mW (frozen). Releases up to 1.2 gave only the
whole-run figure. The command prices the SRAMs as if their enables were independent. From their
access counts each partition's banks take about 21.5 mW over the window in place of 12.9 mW, so
a supply budget should allow about 220 mW for the macro in sustained operation.

Reaching the partitions
-----------------------

No partition pin reaches the macro's edge. Software reaches each partition's registers through the
AXI4-Lite window at 0x800 + 0x40 times the partition number (Reacher-MUD interface, Partition
registers), and partition p carries sub-band p.

Late kit update and the ECO
---------------------------

After the first sign-off a kit update bans the four-stage delay cells (``sg13g2_dlygate4sd1_1``,
``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1``) and the drive-1 buffer and inverter
(``sg13g2_buf_1``, ``sg13g2_inv_1``) after a foundry reliability notice, and it raises unit
capacitance on Metal1 to Metal5 by 12% after a dielectric revision. A script writes the updated kit
views outside the checkout. The ECO runs on the routed databases of both levels and leaves the RTL
and the frozen scripts unchanged. It swaps every banned instance for an allowed cell of the same
function, repairs timing under the new capacitance, and keeps outlines, macros, pins and the grid as
they were. Besides the swaps it changes under 5% of the instances of each level. The frozen design
leaves room for this with about 3% of the period as setup slack at the slow corner.

The partition's abstract is the same in both folders, because its outline, pins and grid do not
move. Everything else is rebuilt.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - View
     - After the ECO
     - What changed
   * - ``mud_part.lef``
     - unchanged
     - nothing, the ECO folder holds a copy
   * - ``mud_part_*.lib``, ``mud_part_*.spef``
     - rebuilt
     - the swaps and repair, 12% more capacitance on Metal1 to Metal5, clock insertion 0.833 ns
       slow (0.798 ns frozen)
   * - ``mud_part.gds``, ``mud_part.v``
     - rebuilt
     - 5,044 cells swapped, 648 chain buffers added, 23 other cells changed
   * - ``reacher_mud.gds``, ``reacher_mud.v``
     - rebuilt
     - 9,406 cells swapped, 593 chain buffers added, 201 other cells changed, the partition's new
       layout merged in
   * - ``reacher_mud.lef``
     - rebuilt
     - the same pins and outline
   * - ``reacher_mud_*.lib``, ``reacher_mud_*.spef``
     - rebuilt
     - new timing of both levels
   * - SDC of every mode
     - rewritten
     - the same budgets, with reference pins and mean arrivals of the ECO layouts

Run ``release-1`` signed off both levels after the ECO under the updated kit with the same limits:
setup +0.295 ns partition and +0.417 ns top at the slow corner, hold +0.121 and +0.081 ns at the
fast corner, no DRC violation, LVS clean, and no banned instance left (``runs/late_kit_update.rst``).

Estimate source and the frame
-----------------------------

Release 1.1 meets the ordinary MF-TDMA frame, in which all four partitions change burst on one
marker. The chip's estimate source must keep the contract of Reacher-MUD interface, Channel
estimates. Sets come in plan order, each ready at the source two block periods before its burst,
and while ``ce_ready`` is high the source offers at least one entry every three cycles on average
over a set. ``ce_ready`` drops in every second cycle while the engine reads its memory, and while
its entry queue is full, so the source must not count on a steady ``ce_ready``. Under that contract
``test=four_on_one`` measured the last W word of every burst at least 836 cycles ahead of the
partition's first read of it with random gaps on ``ce_valid``, and 893 cycles at one entry every
three cycles. No partition waited. A slower source makes every frame start later, and a partition
then waits for its weights and counts the block in ``WAITS``. A block that waits past its period is
dropped. Weights never mix.

Software reads each partition's margin at the register interface. ``WLAST01`` and ``WLAST23`` give
the cycle after its boundary in which a partition's last W word reached it, and the margin is 2,768
minus that value minus 5. A host that sees a margin near zero, or a nonzero ``WAITS``, should make
its source faster. After DISARM, software must wait three block periods (6,912 cycles) before the
next ARM, so that every set owed to a fired entry has gone. ``STATUS.zero_weights`` marks a
partition that was sent zero words in place of a set, after a framing error or a DISARM, and the
burst that took them gives zero symbols.

What was not checked
--------------------

* IR drop was solved with ideal sources on the supply pins of each level, not with the chip's bumps
  and package.
* The hand-off SDC files were read clean in OpenROAD only, with the slow corner's libraries.
* The timing models were checked against flat timing in func and shift mode, not in capture mode,
  and not on the reset pins, whose budgets name the synchronizers' first stages inside the macro.
* The LVS netlists were compared with the GDS by instance count per master and by their supply
  connections. No LVS was run with them, since sign-off extracts its own netlist from the layout.
* The ECO's layouts were signed off under the updated kit only.
* No run holds a source slower than the contract over many frames. The slip it causes was measured
  over three boundaries only (Reacher-MUD specification, Weight engine).
