# -----------------------------------------------------------------------------
# place.tcl
# Placement, scan stitching and design repair of feu
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build_dir/pdn.odb
read_sdc $sdc_file

source $platform_dir/setRC.tcl
foreach {layer resistance} $upper_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set start_time [clock seconds]

# -----------------------------------------------------------------------------
# Strip under the segment buffers
# -----------------------------------------------------------------------------

# The decoder's ring lies between the buffers' read ports and the decoder
# east of them, so the placer packed it into the strip under the buffers, and
# its outputs overflowed the global routes there at the M5 strap columns
# (r10). The strip is held to the placement density while cells find their
# places. The blockage is then removed, because the taps stand in it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set strip_x0 Inf
set strip_x1 -Inf
set strip_y1 Inf
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $buffer_master} continue
    set box [$inst getBBox]
    set strip_x0 [expr {min($strip_x0, [$box xMin] / double($dbu) - $macro_halo)}]
    set strip_x1 [expr {max($strip_x1, [$box xMax] / double($dbu) + $macro_halo)}]
    set strip_y1 [expr {min($strip_y1, [$box yMin] / double($dbu) - $macro_halo)}]
}
set strip_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set strip_blockage [create_blockage -region [list $strip_x0 $strip_y0 $strip_x1 $strip_y1] \
    -max_density [expr {round(100 * $place_density)}]]

# -----------------------------------------------------------------------------
# First global placement
# -----------------------------------------------------------------------------

global_placement -density $place_density

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_stitch.tcl]

# -----------------------------------------------------------------------------
# Timing-driven placement
# -----------------------------------------------------------------------------

global_placement -incremental -timing_driven -routability_driven -density $place_density
odb::dbBlockage_destroy $strip_blockage

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

if {$spare_cells} {
    source [file join [file dirname [info script]] spare_cells.tcl]
}

# -----------------------------------------------------------------------------
# Design repair
# -----------------------------------------------------------------------------

# A buffer of its own at every port that switches
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Setup repair removes buffers on its worst paths, the port buffers among
# them, so the nets between the ports and their buffers are held.
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$bterm getName] ne $clock_port} {
        $net setDoNotTouch 1
    }
}
repair_design

# Setup repair is run here as well as after the clock tree, because the
# decoder's deepest paths need restructuring that moves cells.
repair_timing -setup

# -----------------------------------------------------------------------------
# Detailed placement
# -----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
set report_file $build_dir/place_timing.rpt
report_worst_slack -max -digits 1 > $report_file
report_tns -digits 1 >> $report_file
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report_file
report_checks -path_delay max -from [all_inputs -no_clocks] -digits 1 >> $report_file
report_checks -path_delay max -to [all_outputs] -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_design_area >> $report_file
report_unit_slack $build_dir/place_slack.rpt

# Worst slack of the port paths
set input_path  [lindex [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -sort_by_slack] 0]
set output_path [lindex [find_timing_paths -to [all_outputs] -path_delay max -sort_by_slack] 0]
puts [format "worst slack inputs %.1f"  [get_property $input_path slack]]
puts [format "worst slack outputs %.1f" [get_property $output_path slack]]

puts "place: [expr {[clock seconds] - $start_time}] s"
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

# -----------------------------------------------------------------------------
# Write
# -----------------------------------------------------------------------------

write_db      $build_dir/place.odb
write_def     $build_dir/place.def
write_verilog $build_dir/place.v
