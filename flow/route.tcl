# -----------------------------------------------------------------------------
# route.tcl
# Global route, timing repair, antennas, detailed route
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] route_settings.tcl]
open_stage $route_dir/cts.odb

set start_time [clock seconds]
set stop_after [setting_from_env ROUTE_STOP_AFTER detailed]

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# The own overflow check reads the report of this run alone.
file delete -force $route_dir/congestion.rpt
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Overflow that the iterations cannot remove stops the run here.
global_route -verbose \
    -congestion_iterations  $congestion_iterations \
    -congestion_report_file $route_dir/congestion.rpt
estimate_parasitics -global_routing
report_corners "global route"

# -----------------------------------------------------------------------------
# Timing repair on global routes
# -----------------------------------------------------------------------------

global_route -start_incremental
# With a limit set, the worst pairs of flops are brought under it on the
# global routes first (flow/clock_skew.tcl).
set skew_limit_ps $route_skew_limit_ps
set skew_rounds   $route_skew_rounds
if {$skew_limit_ps > 0} {
    source [file join [file dirname [info script]] clock_skew.tcl]
    estimate_parasitics -global_routing
    report_corners "global route skew repaired"
}
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_corners "global route repaired"

set report_file $route_dir/groute_timing.rpt
report_clock_skew -digits 1 > $report_file
foreach corner $corners {
    report_checks -corner $corner -path_delay max -group_path_count 5 -digits 1 >> $report_file
    report_checks -corner $corner -path_delay min -group_path_count 5 -digits 1 >> $report_file
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_design_area >> $report_file
report_design_area
write_db $route_dir/groute.odb
puts "global route: [expr {[clock seconds] - $start_time}] s"
if {$stop_after eq "global"} {
    exit
}

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

# The kit has no antenna rules, so the check is expected to find nothing. The
# platform has no diode cell either, so a finding stops the run.
set antenna_count [check_antennas -report_file $route_dir/antenna_groute.rpt]
if {$antenna_count > 0} {
    error "$antenna_count antenna violations on global routes, see $route_dir/antenna_groute.rpt"
}

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
set_thread_count $route_threads
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -droute_end_iter      $route_iterations \
    -droute_time_limit    $route_time_limit \
    -output_drc           $route_dir/route_drc.rpt \
    -verbose              1
set_thread_count $thread_count

set antenna_count [check_antennas -report_file $route_dir/antenna_route.rpt]
set violation_count [drc_count $route_dir/route_drc.rpt]
puts "detailed route: $violation_count violations, $antenna_count antenna violations"
puts "route: [expr {[clock seconds] - $start_time}] s"

# -----------------------------------------------------------------------------
# Write
# -----------------------------------------------------------------------------

# A route that ends with violations is kept for inspection under another name
# and stops the flow.
if {$violation_count > 0 || $antenna_count > 0} {
    write_db $route_dir/route_unclean.odb
    error "detailed route left $violation_count violations, see $route_dir/route_drc.rpt"
}
write_db $route_dir/route.odb
