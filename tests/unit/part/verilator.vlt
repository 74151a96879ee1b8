`verilator_config
// The kit's behavioural SRAM model is not ours to lint
lint_off -file "*/sg13g2_sram/verilog/*"
// The bench drives the device with non-blocking assignments from its processes, so
// that no input changes in the time step of the edge that samples it
lint_off -rule INITIALDLY -file "*/mud_part_tb.sv"
