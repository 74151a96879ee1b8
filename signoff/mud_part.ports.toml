# Partition port budgets: the top keeps 60% of the period on every boundary path
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.1, 5.208]
output_ns = [0.0, 5.208]
driver = "sg13g2_buf_4"
load_ff = 15.0

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.1, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 15.0
