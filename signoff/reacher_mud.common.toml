# Top sign-off settings shared by the frozen design and the ECO; $top and $part name the builds

design = "design.json"
patience = 3

[files]
synth = "$top/synth.v"
def = "$top/final.def"
gds = "$top/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "mud_part"
lef = "$part/views/mud_part.lef"
gds = "$part/final.gds"
lib = { slow = "$part/views/mud_part_slow.lib", fast = "$part/views/mud_part_fast.lib", typical = "$part/views/mud_part_typ.lib" }
report = "$part_report"

# A fired pass-through set cut by DISARM, an early ce_last or a missing ce_last, with the partition's
# next burst against the model
[[extra_bench]]
top = "cut_passthrough_tb"
files = [
  "tb/mud_tb_pkg.sv",
  "tb/mud_tb_axi_master.sv",
  "tb/mud_tb_estimate_source.sv",
  "tb/mud_tb_sample_source.sv",
  "tests/cut_passthrough/cut_symbol_sink.sv",
  "tests/cut_passthrough/cut_passthrough_tb.sv",
]
timescale = "1ns/1ps"
plusargs = ["+cut=disarm +cut_entry=150", "+cut=early_last +cut_entry=100", "+cut=early_last +cut_entry=0", "+cut=no_last"]

# A so_ready stall of two to five block periods in the ordinary frame, with the partition counters
# held to the pairs with so_last and every block to a pass without the stall
[[extra_bench]]
top = "symbol_outage_tb"
files = [
  "tb/mud_tb_pkg.sv",
  "tb/mud_tb_axi_master.sv",
  "tb/mud_tb_estimate_source.sv",
  "tb/mud_tb_sample_source.sv",
  "tests/symbol_outage/outage_symbol_sink.sv",
  "tests/symbol_outage/symbol_outage_tb.sv",
]
timescale = "1ns/1ps"
plusargs = ["+stall_cycles=5005 +stall_offset=1950", "+stall_cycles=4643 +stall_offset=1980", "+seed=3", "+seed=5", "+stall_cycles=11500 +stall_offset=2000", "+stall_cycles=7274 +stall_offset=1950"]

# A DISARM in block 3 while the sets of two fired entries have not begun, at one entry every three
# cycles and at one a cycle, with SETS, STATUS and the zero words that follow
[[extra_bench]]
top = "disarm_unbegun_tb"
files = [
  "tb/mud_tb_pkg.sv",
  "tb/mud_tb_axi_master.sv",
  "tb/mud_tb_estimate_source.sv",
  "tb/mud_tb_sample_source.sv",
  "tb/mud_tb_symbol_sink.sv",
  "tests/disarm_unbegun/disarm_unbegun_tb.sv",
]
timescale = "1ns/1ps"
plusargs = ["+entry_spacing=3", "+entry_spacing=1"]

[[mode]]
name = "func"
sdc = ["constraints/reacher_mud.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/reacher_mud.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/reacher_mud.capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register is a 32-bit word and the interface ignores address bits 1:0"

# Resets
# Each reset pin enters through a two-flop synchronizer in functional mode. In test mode the
# synchronizers are bypassed and the tester holds both resets as static pins around capture.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clkrst.u_core_reset.u_sync.stage1"]
modes = ["func"]
reason = "core reset pin, asynchronous by specification, into its synchronizer"

[[crossing]]
scheme = "reset"
from = ["s_axi_aresetn"]
to = ["u_clkrst.u_reg_reset.u_sync.stage1"]
modes = ["func"]
reason = "register reset pin, asynchronous by specification, into its synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axi_aresetn"]
modes = ["capture"]
reason = "test mode bypasses the reset synchronizers, and the tester changes the reset pins only with the clock stopped"

# Scan
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_part*.scan_in"]
modes = ["func", "capture"]
reason = "scan_in reaches only scan-data pins, which scan_en = 0 holds off outside shift"
