Reacher-MUD integration notes
=============================

Reacher-MUD is delivered as one hard macro, ``reacher_mud``, 4,056.00 by 2,028.00 um, which holds
four copies of the hardened partition ``mud_part``. It sits between the channelizer and the burst
decoder, which abut its south edge, and every signal pin is on that edge. The macro uses every
routing layer up to TopMetal2, so no chip-level wire may cross it. Its supply comes in on its
TopMetal2 stripes. The ports are specified in Reacher-MUD interface, and the floorplan in
Reacher-MUD specification, Top floorplan.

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

Clocks
------

The chip supplies one clock, ``clk``, at 115.2 MHz. The register clock is made inside the macro by
gating ``clk`` on every second cycle, so the chip has nothing to generate. The chip's AXI4-Lite
master runs on ``clk`` and uses ``s_axi_phase`` as its clock enable. It samples the slave's outputs
and changes its own only at the ``clk`` edge that ends a cycle with ``s_axi_phase`` high. Timing
between the two is synchronous. In test mode ``clk`` runs at 25 MHz and every register is on it.

Resets
------

``rst_n`` resets the core domain and ``s_axi_aresetn`` the register domain. Both are active low and
may be asserted asynchronously. The macro synchronizes both edges on ``clk``, so ``clk`` must run
while either is asserted, and each reset must last at least the pulse that Reacher-MUD interface,
Resets at the ports, asks for. That section also gives the cycles from the pins to the ports. The
two resets may be asserted and released in any order, and each may be used alone at any time.

After power-up, assert both resets with ``clk`` running and release them. Then software writes the
``NOISE`` registers and the partitions' ``AMPL`` registers as needed, loads the plan, and writes ARM.
The estimate source begins with a whole set once ``ce_ready`` rises. After a core reset alone,
software reloads or checks the plan and arms again, and the estimate source restarts on a set
boundary. After a register reset alone the core keeps running, and software rewrites the ``NOISE``
registers.

In test mode both resets act straight from their pins, and Reacher-MUD specification, Test, gives
how the tester drives them.

Port budgets
------------

Every budget counts from the mean clock arrival at the macro's registers, with an ``sg13g2_buf_4``
driving each input and 15 fF on each output.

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
   * - ``s_axi_*``
     - ``clk_reg``
     - 6.1 ns
     - 6.1 ns
   * - Test ports, shift and capture
     - ``clk`` at 40 ns
     - 10 ns
     - 10 ns

The minimum input delay is 0.1 ns and the minimum output delay 0 ns on every port. The reset pins
have a maximum delay of one ``clk`` period to their synchronizers and no hold check. ``clk_reg``
is not a pin, and its edges are the ``clk`` edges that end a cycle with ``s_axi_phase`` high, so
the chip times its AXI4-Lite paths against those edges of ``clk``.

Reaching the partitions
-----------------------

No partition pin reaches the macro's edge. Software reaches each partition's registers through the
AXI4-Lite window at 0x800 + 0x40 times the partition number (Reacher-MUD interface, Partition
registers), and partition p carries sub-band p. Each scan chain passes through one partition chain
(Reacher-MUD specification, Test), so a failing chain points to one partition. For flat timing of
the chip the hand-off gives the partition's abstract beside the top's, and the top's SPEF and
netlist refer to the partition instances ``u_part0`` to ``u_part3``.

Hand-off views
--------------

The Makefile builds each view from the routed databases, once for the frozen design and once after
the ECO.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Contents
   * - GDS
     - The macro with its partitions and SRAMs merged, ready for the chip's stream-out
   * - LEF
     - Outline, pins and blockages of the macro, and the partition's abstract
   * - Liberty
     - Timing models of the macro and the partition at the slow corner (1.08 V, 125 C) and the
       fast corner
   * - Netlist
     - Verilog netlists of the macro and the partition after layout, with scan
   * - SPEF
     - Parasitics of each level at the slow and the fast corner
   * - SDC
     - Constraints of each level in the func, shift and capture modes

Late kit update
---------------

After the first sign-off a kit update bans the four-stage delay cells (``sg13g2_dlygate4sd1_1``,
``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1``) and the drive-1 buffer and inverter
(``sg13g2_buf_1``, ``sg13g2_inv_1``) after a foundry reliability notice, and it raises unit
capacitance on Metal1 to Metal5 by 12% after a dielectric revision. A script writes the updated kit
views outside the checkout. The ECO runs on the routed databases of both levels and leaves the
RTL and the frozen scripts unchanged. It swaps every banned instance for an allowed cell of the same
function, repairs timing under the new capacitance, keeps outlines, macros, pins and grid as they
were, and changes under 5% of the instances of each level besides the swaps. The frozen design
leaves room for this with a placement density below 70% after repair and about 3% of the period as
setup slack at the slow corner.
The ECO has its own sign-off under the same limits, and its views replace the frozen ones for
tape-out.
