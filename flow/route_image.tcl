# -----------------------------------------------------------------------------
# route_image.tcl
# Picture of the routed layout
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set route_dir [setting_from_env ROUTE_DIR build/route]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $route_dir/final.def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set area  [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

# The M8 and M9 straps cover everything below them, so only their outline is
# left: supply nets are hidden, as are fill and taps.
gui::set_display_controls "Nets/Power"           visible false
gui::set_display_controls "Nets/Ground"          visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -area $area -resolution 0.1 $route_dir/route.png
exit
