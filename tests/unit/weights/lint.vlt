`verilator_config
// The kit's behavioural SRAM model is checked by its owners, not here
lint_off -file "*/sg13g2_sram/verilog/*"
