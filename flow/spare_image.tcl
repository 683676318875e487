# -----------------------------------------------------------------------------
# spare_image.tcl
# Picture of the routed layout with the spare cells marked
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

set spares 0
foreach inst [$block getInsts] {
    if {[string match spare_g* [$inst getName]]} {
        incr spares
    }
}
if {$spares == 0} {
    error "no spare cell in $route_dir/final.def"
}

# The wires are hidden, so that the cells show, and the spares are drawn in
# the first highlight colour over the rest.
gui::set_display_controls "Nets/Power"           visible false
gui::set_display_controls "Nets/Ground"          visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*"             visible false
select -type Inst -name spare_g* -highlight 0
save_image -area $area -resolution 0.1 $route_dir/spare_cells.png
puts "spare image: $spares spare cells marked in $route_dir/spare_cells.png"
exit
