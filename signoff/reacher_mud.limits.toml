kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 17.36
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = ["sb*"]
modes = ["func"]
input_ns = [0.1, 3.9]
driver = "sg13g2_buf_4"
load_ff = 15.0

[[timing.port]]
name = ["ce_*"]
modes = ["func"]
input_ns = [0.1, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 15.0

[[timing.port]]
name = ["so_*"]
modes = ["func"]
input_ns = [0.1, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 15.0

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.1, 6.1]
output_ns = [0.0, 6.1]
driver = "sg13g2_buf_4"
load_ff = 15.0

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 15.0

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.1, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 15.0

[[goal]]
figure = "bench_block_cycles"
max = 2304

[[goal]]
figure = "die_area_um2"
min = 7900000
max = 8225650
