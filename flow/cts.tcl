# -----------------------------------------------------------------------------
# cts.tcl
# Clock tree, SRAM clock taps and timing repair
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] route_settings.tcl]
open_stage $build_dir/place.odb 0
file mkdir $route_dir

set start_time [clock seconds]
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers. Their clock pins leave the clock net here and
# join the register tree once it is built.
set srams {}
set sram_masters {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend sram_masters [[$inst getMaster] getName]
    set pin [$inst findITerm $sram_clock_pin]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "[$inst getName] has no clock net"
    }
    lappend srams [list $inst [$net getName]]
    $pin disconnect
}
puts "clock pins of [llength $srams] SRAMs taken off the tree"

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis \
    -root_buf             $clock_root_buffer \
    -buf_list             $clock_buffers \
    -max_skew             $clock_max_skew \
    -sink_clustering_size $clock_cluster_size

# Spare flops join every other spare in being held, now that they have a leaf
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# -----------------------------------------------------------------------------
# Port budgets behind the tree
# -----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# SRAM clock taps
# -----------------------------------------------------------------------------

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# Net above a tree net, or nothing at the root.
proc tree_parent {net} {
    global clock_buffers clock_root_buffer
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {[[$driver getMaster] getName] in [concat $clock_buffers $clock_root_buffer]} {
                return [[$driver findITerm A] getNet]
            }
        }
    }
    return ""
}

# Net at the top of the chain of tree buffers above a net.
proc tree_source {net} {
    while {[set upper [tree_parent $net]] ne ""} {
        set net $upper
    }
    return [$net getName]
}

# Tree nets with the places of their pins and the arrival at their driver,
# by the net at the top of their chain.
set taps [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [concat $clock_buffers $clock_root_buffer]} continue
    set net [[$inst findITerm Y] getNet]
    set pin [get_pins [$inst getName]/Y]
    if {$net eq "NULL" || ![llength [get_property $pin clocks]]} continue
    set points {}
    foreach iterm [$net getITerms] {
        lappend points [pin_location $iterm]
    }
    dict lappend taps [tree_source $net] [list $net $points [get_property $pin arrival_max_rise]]
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Tree net from which a buffer at (x, y) reaches the target arrival best, with
# the delay of the buffer and of the wire to the tap taken from the settings.
proc choose_tap {source x y target} {
    global taps dbu sram_tap_reach sram_tap_delay sram_wire_delay
    set best ""
    foreach tap [dict get $taps $source] {
        lassign $tap net points arrival
        set distance Inf
        foreach point $points {
            lassign $point point_x point_y
            set length [expr {(abs($point_x - $x) + abs($point_y - $y)) / double($dbu)}]
            if {$length < $distance} {
                set distance $length
                set nearest $point
            }
        }
        if {$distance > $sram_tap_reach} continue
        set estimate [expr {$arrival + $sram_tap_delay + $sram_wire_delay * $distance}]
        set cost [expr {abs($estimate - $target)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $net $estimate $nearest]
        }
    }
    if {$best eq ""} {
        error "no tree net within $sram_tap_reach um of ($x, $y)"
    }
    return [lrange $best 1 3]
}

# Each SRAM gets a buffer of its own, fed from a tree net that brings the pin
# the lead ahead of the registers that drive the SRAM's inputs. The buffer
# stands at the tap and drives the long wire, so that the register tree keeps
# its balance. Later rounds correct the target by the error of the estimate.
set sram_buffer_master [$db findMaster [lindex $clock_buffers 0]]
set register_pins [dict create]
set estimated     [dict create]
set correction    [dict create]
foreach sram $srams {
    lassign $sram inst source
    set name [$inst getName]
    set clock_iterm [$inst findITerm $sram_clock_pin]
    lassign [pin_location $clock_iterm] pin_x pin_y

    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set clock_pins {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        if {[get_property $start is_register_clock] &&
            [get_property [get_cells -of_objects $start] ref_name] ni $sram_masters} {
            lappend clock_pins $start
        }
    }
    if {![llength $clock_pins]} {
        error "$name: no register drives its inputs"
    }
    dict set register_pins $name $clock_pins
    if {![dict exists $taps $source]} {
        error "$name: no tree buffer below $source"
    }
    set target [expr {[mean_arrival $clock_pins] - $sram_clock_lead}]
    lassign [choose_tap $source $pin_x $pin_y $target] net estimate point
    dict set estimated  $name $estimate
    dict set correction $name 0.0

    set buffer [odb::dbInst_create $block $sram_buffer_master "${name}_clock_buffer"]
    set buffer_net [odb::dbNet_create $block "${name}_clock"]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    $clock_iterm connect $buffer_net
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement

# Lead correction
for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set moved 0
    foreach sram $srams {
        lassign $sram inst source
        set name [$inst getName]
        set arrival [get_property [get_pins $name/$sram_clock_pin] arrival_max_rise]
        set registers [mean_arrival [dict get $register_pins $name]]
        if {abs($registers - $arrival - $sram_clock_lead) <= 10} continue
        dict set correction $name [expr {[dict get $correction $name] + $arrival - [dict get $estimated $name]}]
        set target [expr {$registers - $sram_clock_lead - [dict get $correction $name]}]
        lassign [pin_location [$inst findITerm $sram_clock_pin]] pin_x pin_y
        lassign [choose_tap $source $pin_x $pin_y $target] net estimate point
        dict set estimated $name [expr {$estimate + [dict get $correction $name]}]
        set buffer [$block findInst "${name}_clock_buffer"]
        set input  [$buffer findITerm A]
        if {$net eq [$input getNet]} continue
        $input disconnect
        $input connect $net
        $buffer setLocation {*}$point
        incr moved
    }
    if {!$moved} break
    detailed_placement
}
estimate_parasitics -placement

if {$clock_leaf_sizing} {
    source [file join [file dirname [info script]] clock_groups.tcl]
}

# -----------------------------------------------------------------------------
# Branch balance
# -----------------------------------------------------------------------------

# The SRAM taps load the tree after it was balanced, most of them on the
# branch above the banks, which then arrived 8 ps behind its siblings here and
# 13 ps once routed (r09). A branch whose registers arrive later on average
# than those of its earliest sibling by more than the limit gets the next
# larger buffer.
set clock_net [[[ord::get_db_block] findBTerm $clock_port] getNet]
for {set round 0} {$round < $branch_rounds} {incr round} {
    set branches [dict create]
    branch_arrivals $clock_net
    set resized 0
    dict for {parent children} $branches {
        if {[llength $children] < 2} continue
        set earliest [tcl::mathfunc::min {*}[lmap child $children {lindex $child 1}]]
        foreach child $children {
            lassign $child inst mean
            set step [lsearch -exact $branch_buffers [[$inst getMaster] getName]]
            if {$mean - $earliest <= $branch_balance_ps || $step < 0 ||
                $step == [llength $branch_buffers] - 1} continue
            set larger [lindex $branch_buffers [expr {$step + 1}]]
            puts [format "branch %s: %.1f ps behind, %s" [$inst getName] [expr {$mean - $earliest}] $larger]
            replace_cell [$inst getName] $larger
            incr resized
        }
    }
    if {!$resized} break
    detailed_placement
    estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Late gated groups
# -----------------------------------------------------------------------------

# The buffer that the builder puts behind a gate leaves small gated groups up
# to 23 ps after the mean register (r14). A gate whose registers arrive later
# than the mean by more than the limit gets a stronger cell, once, in rounds.
proc registers_below {net} {
    global clock_buffers clock_root_buffer branch_buffers eco_branch_buffers
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] in [concat $clock_buffers $clock_root_buffer $branch_buffers $eco_branch_buffers]} {
            set below [[$inst findITerm Y] getNet]
            if {$below ne "NULL"} {
                lappend pins {*}[registers_below $below]
            }
            continue
        }
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {[llength $pin] && ![[$inst getMaster] isBlock] && [get_property $pin is_register_clock]} {
            lappend pins $pin
        }
    }
    return $pins
}

if {$gate_late_ps > 0} {
    set all_registers {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_property $pin is_register_clock]} {
            lappend all_registers $pin
        }
    }
    for {set round 0} {$round < $gate_rounds} {incr round} {
        set mean [mean_arrival $all_registers]
        set stronger 0
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![regexp $clock_gate_pattern $master -> vt] || [string match ${gate_strong_cell}_* $master]} continue
            set gated [[$inst findITerm $gate_clock_pin] getNet]
            if {$gated eq "NULL"} continue
            set pins [registers_below $gated]
            if {[llength $pins] && [mean_arrival $pins] - $mean > $gate_late_ps} {
                replace_cell [$inst getName] ${gate_strong_cell}_ASAP7_75t_$vt
                incr stronger
            }
        }
        puts [format "gates round %d: mean register %.1f ps, %d gates stronger" $round $mean $stronger]
        if {!$stronger} break
        detailed_placement
        estimate_parasitics -placement
    }
}

if {$scan_restitch} {
    source [file join [file dirname [info script]] scan_restitch.tcl]
    estimate_parasitics -placement
}

set report [open $route_dir/sram_clock.rpt w]
puts $report [format "%-44s %10s %10s %8s" SRAM registers clock lead]
dict for {name pins} $register_pins {
    set registers [mean_arrival $pins]
    set arrival [get_property [get_pins $name/$sram_clock_pin] arrival_max_rise]
    puts $report [format "%-44s %10.1f %10.1f %8.1f" $name $registers $arrival [expr {$registers - $arrival}]]
}
close $report
puts [exec cat $route_dir/sram_clock.rpt]
report_corners "tree built"

# With a limit set, the worst pairs of flops are brought under it on the
# placed wires before the repairs (flow/clock_skew.tcl).
set skew_limit_ps $tree_skew_limit_ps
set skew_rounds   $tree_skew_rounds
if {$skew_limit_ps > 0} {
    source [file join [file dirname [info script]] clock_skew.tcl]
    estimate_parasitics -placement
    report_corners "tree skew repaired"
}

# Paths that the tree breaks, ahead of their repair
report_unit_slack $route_dir/tree_slack.rpt -corner ss
report_checks -corner ss -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $route_dir/tree_timing.rpt

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin
if {[llength $vt_recover_slack_ps]} {
    source [file join [file dirname [info script]] recover.tcl]
}
repair_hold $hold_margin
detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
set report_file $route_dir/cts_timing.rpt
report_clock_latency -digits 1 > $report_file
report_clock_skew -digits 1 >> $report_file
report_clock_skew -hold -digits 1 >> $report_file
foreach corner $corners {
    report_checks -corner $corner -path_delay max -group_path_count 5 -digits 1 >> $report_file
    report_checks -corner $corner -path_delay min -group_path_count 5 -digits 1 >> $report_file
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_design_area >> $report_file
puts "cts: [expr {[clock seconds] - $start_time}] s"
report_corners cts
report_design_area

# -----------------------------------------------------------------------------
# Write
# -----------------------------------------------------------------------------

write_db $route_dir/cts.odb
