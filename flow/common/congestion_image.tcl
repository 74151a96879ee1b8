# Picture of the global-routing congestion of a placed layout
foreach lef $::env(IMAGE_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Same layers and adjustments as the flow's global route
source $::env(IMAGE_ROUTE_SETUP)
global_route -allow_congestion -congestion_report_file [file rootname $::env(IMAGE_PNG)].rpt

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true

set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
