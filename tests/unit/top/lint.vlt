`verilator_config
// The kit's cell and memory models are not ours to lint
lint_off -file "*/libs.ref/*"
lint_off -rule SPECIFYIGN
// The kit's models carry a timescale and the RTL does not
lint_off -rule TIMESCALEMOD
// Partition scan outputs stay open until the chains are stitched in layout
lint_off -rule UNUSEDSIGNAL -file "*reacher_mud.v" -match "*part_scan_out*"
// Register accesses are word aligned, so address bits 1:0 are not decoded
lint_off -rule UNUSEDSIGNAL -file "*mud_regs.v" -match "*s_axi_a?addr*"
// The per-partition reset registers take the core reset as data on purpose
lint_off -rule SYNCASYNCNET -file "*reacher_mud.v" -match "*rst_core_n*"
