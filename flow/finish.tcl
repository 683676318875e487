# -----------------------------------------------------------------------------
# finish.tcl
# Fill, final database, DEF, netlist and timing
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] route_settings.tcl]
set routed_db [setting_from_env ROUTED_DB $route_dir/route.odb]
open_stage $routed_db

set start_time [clock seconds]

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# Taps stay where the floorplan put them; fill takes every other gap.
filler_placement $fill_cells
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Write
# -----------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches.
set skip_masters {}
foreach pattern $netlist_skip_cells {
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[string match $pattern [$master getName]]} {
                lappend skip_masters [$master getName]
            }
        }
    }
}
write_db      $route_dir/final.odb
write_def     $route_dir/final.def
write_verilog -remove_cells $skip_masters $route_dir/final.v

# -----------------------------------------------------------------------------
# Timing on extracted wires
# -----------------------------------------------------------------------------

# The kit has one set of extraction rules, so one SPEF serves both corners.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $route_dir/final.spef
read_spef  $route_dir/final.spef
set report_file $route_dir/final_timing.rpt
report_clock_latency -digits 1 > $report_file
report_clock_skew -digits 1 >> $report_file
report_clock_skew -hold -digits 1 >> $report_file
foreach corner $corners {
    report_checks -corner $corner -path_delay max -group_path_count 10 -digits 1 >> $report_file
    report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 >> $report_file
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_design_area >> $report_file
puts "finish: [expr {[clock seconds] - $start_time}] s"
report_corners final
report_design_area
