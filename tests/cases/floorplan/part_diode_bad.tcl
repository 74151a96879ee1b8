# Faults for the partition's input-diode check: one diode removed, one moved 60 um north
set block [ord::get_db_block]
odb::dbInst_destroy [$block findInst port_diode_wgt_data_31]
set moved [$block findInst port_diode_wgt_addr_0]
lassign [$moved getLocation] x y
$moved setLocation $x [expr {$y + 60 * [$block getDbUnitsPerMicron]}]
