# After global placement: scan chains, gate copies, supplies of the new cells, reports
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] gate_clones.tcl]
global_connect

# The regions guide global placement alone. The legalizer keeps every cell out of a region that
# it does not belong to, so the clock tree's and repair's buffers for a unit's registers would
# otherwise land outside the unit, far from their loads.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] burst_start_wires.tcl]
source [file join [file dirname [info script]] .. common setup_report.tcl]
