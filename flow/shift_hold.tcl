# -----------------------------------------------------------------------------
# shift_hold.tcl
# Hold repair in shift mode on the routed database
# -----------------------------------------------------------------------------

# Run with PNR_SDC set to the shift constraints, after the timing ECO. Once
# shift mode times the scan inputs behind the clock gates (plan, section
# 15.9), chain links between tree branches can miss hold at FF. Their
# scan-input wires take hold buffers here, placed and routed as in the ECO.
# The finish stage reads the result with the functional constraints, so
# its figures show what the buffers did to the functional timing.

source [file join [file dirname [info script]] route_settings.tcl]
open_stage [setting_from_env SHIFT_HOLD_INPUT $route_dir/eco.odb]

set start_time [clock seconds]
set block [ord::get_db_block]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $route_dir/shift_hold_start.spef
read_spef  $route_dir/shift_hold_start.spef
report_corners "shift hold start"

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

global_route -start_incremental
repair_hold $eco_hold_margin
if {$eco_slew_after_hold} {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
}

# Cells that kept their master and place are locked while the new and resized
# ones are legalized, so that only those move.
set locked {}
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
    }
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "shift hold: $added cells added"

# Wires of every net whose pins changed or moved are removed, so that the
# router connects them again.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "shift hold: [dict size $touched] nets to route again"
global_route -end_incremental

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
    -output_drc           $route_dir/shift_hold_drc.rpt \
    -verbose              1
set_thread_count $thread_count

set antenna_count [check_antennas -report_file $route_dir/antenna_shift_hold.rpt]
set violation_count [drc_count $route_dir/shift_hold_drc.rpt]
puts "shift hold route: $violation_count violations, $antenna_count antenna violations"
puts "shift hold: [expr {[clock seconds] - $start_time}] s"

# -----------------------------------------------------------------------------
# Write
# -----------------------------------------------------------------------------

# The database is written before extraction, which drops the router's patches.
if {$violation_count > 0 || $antenna_count > 0} {
    write_db $route_dir/shift_hold_unclean.odb
    error "the shift hold route left $violation_count violations, see $route_dir/shift_hold_drc.rpt"
}
write_db $route_dir/shift_hold.odb

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $route_dir/shift_hold.spef
read_spef  $route_dir/shift_hold.spef
report_corners "shift hold end"
