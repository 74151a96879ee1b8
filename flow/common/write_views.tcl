# DEF and netlist of a saved stage, for the tools that can't read the flow's database
read_db $::env(STAGE_DB)
if {[info exists ::env(STAGE_DEF)]} {
    write_def $::env(STAGE_DEF)
}
if {[info exists ::env(STAGE_NETLIST)]} {
    write_verilog $::env(STAGE_NETLIST)
}
