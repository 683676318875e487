# -----------------------------------------------------------------------------
# eco.tcl
# Timing ECO on the routed database
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] route_settings.tcl]
open_stage $route_dir/route.odb

set start_time [clock seconds]
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The flow extracts its own parasitics, so that the stage rebuilds from
# committed files alone. ECO_SPEF_DIR can name a sign-off run's SPEF files
# (SS.spef, FF.spef) for a repair against the slack that sign-off reported.
set spef_dir [setting_from_env ECO_SPEF_DIR ""]
if {$spef_dir ne ""} {
    read_spef -corner ss $spef_dir/SS.spef
    read_spef -corner ff $spef_dir/FF.spef
} else {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $route_dir/route.spef
    read_spef  $route_dir/route.spef
}
report_corners "eco start"

# -----------------------------------------------------------------------------
# Branch balance on extracted wires
# -----------------------------------------------------------------------------

# The tree builder and the balance after it price the trunk north to the bank
# rows short, so that branch still arrived 15 ps behind its siblings once
# routed (r10). The early branches are slowed here, where the wires are known.
set clock_net [[[ord::get_db_block] findBTerm $clock_port] getNet]
for {set round 0} {$round < $eco_branch_rounds} {incr round} {
    set branches [dict create]
    branch_arrivals $clock_net
    set resized 0
    dict for {parent children} $branches {
        if {[llength $children] < 2} continue
        set latest [tcl::mathfunc::max {*}[lmap child $children {lindex $child 1}]]
        foreach child $children {
            lassign $child inst mean
            set step [lsearch -exact $eco_branch_buffers [[$inst getMaster] getName]]
            if {$latest - $mean <= $branch_balance_ps || $step <= 0} continue
            set smaller [lindex $eco_branch_buffers [expr {$step - 1}]]
            puts [format "branch %s: %.1f ps ahead, %s" [$inst getName] [expr {$latest - $mean}] $smaller]
            replace_cell [$inst getName] $smaller
            incr resized
        }
    }
    if {!$resized} break
}
report_corners "branches balanced"

# -----------------------------------------------------------------------------
# Leaf balance on extracted wires
# -----------------------------------------------------------------------------

# Small gated groups on sized leaves came out of routing up to 30 ps ahead of
# the trunk's registers (r18). A leaf whose registers arrive ahead of the
# mean register by more than the window takes the next slower cell of
# clock_leaf_cells, and one that arrives behind it, or whose registers see
# an edge slower than clock_leaf_slew_ps, the next faster, a step a round.
# A leaf grown for its edge is not made slower again.
if {$eco_leaf_window_ps > 0} {
    set leaf_pins [dict create]
    set all_pins {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        if {[lsearch -exact $clock_leaf_cells [[$inst getMaster] getName]] < 0} continue
        set pins {}
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {![llength $pin] || [[[$iterm getInst] getMaster] isBlock] || ![get_property $pin is_register_clock]} {
                set pins {}
                break
            }
            lappend pins $pin
        }
        if {[llength $pins]} {
            dict set leaf_pins [$inst getName] $pins
            lappend all_pins {*}$pins
        }
    }
    set slew_bound [dict create]
    for {set round 0} {$round < $eco_leaf_rounds} {incr round} {
        set arrivals [lmap pin $all_pins {get_property $pin arrival_max_rise}]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set resized 0
        dict for {name pins} $leaf_pins {
            set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
            set offset [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $mean}]
            set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max_rise}]]
            set step [lsearch -exact $clock_leaf_cells [[[$block findInst $name] getMaster] getName]]
            if {$slew > $clock_leaf_slew_ps && $step < [llength $clock_leaf_cells] - 1} {
                replace_cell $name [lindex $clock_leaf_cells [expr {$step + 1}]]
                dict set slew_bound $name 1
                incr resized
            } elseif {$offset < -$eco_leaf_window_ps && $step > 0 && ![dict exists $slew_bound $name]} {
                replace_cell $name [lindex $clock_leaf_cells [expr {$step - 1}]]
                incr resized
            } elseif {$offset > $eco_leaf_window_ps && $step < [llength $clock_leaf_cells] - 1} {
                replace_cell $name [lindex $clock_leaf_cells [expr {$step + 1}]]
                incr resized
            }
        }
        puts [format "leaf balance round %d: mean register %.1f ps, %d leaves resized" $round $mean $resized]
        if {!$resized} break
    }
    report_corners "leaves balanced"
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# With a limit set, the worst pairs of flops are brought under it before the
# repairs. The cells that this resizes are legalized and routed with the
# rest.
set skew_limit_ps $eco_skew_limit_ps
set skew_rounds   $eco_skew_rounds
if {$skew_limit_ps > 0} {
    source [file join [file dirname [info script]] clock_skew.tcl]
    report_corners "skew repaired"
}

global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_hold $eco_hold_margin
if {$eco_slew_after_hold} {
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
}

# Cells that kept their master and place are locked while the new and resized
# ones are legalized, so that only those move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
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
puts "eco: [dict size $touched] nets to route again"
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
    -output_drc           $route_dir/eco_drc.rpt \
    -verbose              1
set_thread_count $thread_count

set antenna_count [check_antennas -report_file $route_dir/antenna_eco.rpt]
set violation_count [drc_count $route_dir/eco_drc.rpt]
puts "eco route: $violation_count violations, $antenna_count antenna violations"

puts "eco: [expr {[clock seconds] - $start_time}] s"

# -----------------------------------------------------------------------------
# Write
# -----------------------------------------------------------------------------

# The database is written before extraction, which drops the router's patches.
if {$violation_count > 0 || $antenna_count > 0} {
    write_db $route_dir/eco_unclean.odb
    error "the ECO route left $violation_count violations, see $route_dir/eco_drc.rpt"
}
write_db $route_dir/eco.odb

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $route_dir/eco.spef
read_spef  $route_dir/eco.spef
report_corners "eco end"
