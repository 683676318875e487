# -----------------------------------------------------------------------------
# clock_skew.tcl
# Skew between flops of the core clock brought under a limit on routed wires
# -----------------------------------------------------------------------------

# Sourced by cts.tcl and eco.tcl, which set skew_limit_ps and skew_rounds.
# The skew is measured as the clock report measures it
# (scripts/clock_report.tcl): at SS, without derates or uncertainty,
# between flops joined by a path, with the SRAM clock pins and the clock
# gates' enable checks left out; the constraints are read again at the end.
# In each round the worse of the setup and the hold pair over the limit is
# taken. The cells tried are the tree buffers and gates above the pin that
# lies further from the mean register arrival, up to the highest one whose
# registers all lie on that pin's side of the mean by half as much or more,
# and the one above that, highest first; then those above the other pin.
# Each is tried in its size's other Vt and one size up and down the ladder.
# A change is kept only if it lowers the worse of the two checks, or keeps
# it and lowers their sum; otherwise it is undone. A round in which no
# change is kept ends the repair.

set skew_buffer_ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set skew_gate_ladder   {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}

proc skew_measure_on {} {
    global clock_port
    unset_timing_derate
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold  0 [all_clocks]
    set_disable_timing -from clk [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
    set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
    set_disable_timing -from CLK -to ENA $gates
    set_disable_timing -from CLK -to SE  $gates
}

proc skew_measure_off {} {
    global sdc_file
    unset_disable_timing -from clk [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
    set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
    unset_disable_timing -from CLK -to ENA $gates
    unset_disable_timing -from CLK -to SE  $gates
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
}

# Worst pair of a check: skew (ps), source pin, target pin.
proc skew_worst {check} {
    global clock_port
    with_output_to_variable text {report_clock_skew -$check -clock $clock_port -corner ss -digits 2}
    if {![regexp "source latency (\\S+).*target latency (\\S+).*\\s(-?\[0-9.\]+) $check skew" \
            $text -> source target skew]} {
        error "clock skew: $check report not read:\n$text"
    }
    return [list $skew $source $target]
}

proc skew_state {} {
    set setup [skew_worst setup]
    set hold  [skew_worst hold]
    set worse [expr {max([lindex $setup 0], -[lindex $hold 0])}]
    set sum   [expr {[lindex $setup 0] - [lindex $hold 0]}]
    return [list $worse $sum $setup $hold]
}

# Register clock pins of the core clock below a net, through buffers and gates.
proc skew_registers_below {net} {
    global clock_port
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        set out [skew_tree_output $inst]
        if {$out ne ""} {
            lappend pins {*}[skew_registers_below $out]
            continue
        }
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {[llength $pin] && [get_property $pin is_register_clock]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Output net of a tree buffer or clock gate, or nothing for other cells.
proc skew_tree_output {inst} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        set net [[$inst findITerm GCLK] getNet]
    } elseif {[regexp {^BUFx} $master] && [string match clkbuf_* [$inst getName]]} {
        set net [[$inst findITerm Y] getNet]
    } else {
        return ""
    }
    if {$net eq "NULL"} {
        return ""
    }
    return $net
}

# Tree buffer or gate that drives a net, or nothing.
proc skew_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[skew_tree_output $inst] ne ""} {
                return $inst
            }
        }
    }
    return ""
}

proc skew_input_net {inst} {
    set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    return [[$inst findITerm $pin] getNet]
}

proc skew_mean {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Cells next to an instance's own: its size in the other Vt (RVT or LVT)
# and the sizes one step up and down the ladder in its own Vt.
proc skew_neighbours {inst} {
    global skew_buffer_ladder skew_gate_ladder db
    set master [[$inst getMaster] getName]
    if {![regexp {^([A-Za-z]+x[0-9a-z]+)_ASAP7_75t_(R|L)$} $master -> base vt]} {
        return {}
    }
    set ladder [expr {[string match ICG* $base] ? $skew_gate_ladder : $skew_buffer_ladder}]
    set step [lsearch -exact $ladder $base]
    if {$step < 0} {
        return {}
    }
    set cells [list ${base}_ASAP7_75t_[expr {$vt eq "R" ? "L" : "R"}]]
    foreach other [list [expr {$step + 1}] [expr {$step - 1}]] {
        if {$other >= 0 && $other < [llength $ladder]} {
            lappend cells [lindex $ladder $other]_ASAP7_75t_$vt
        }
    }
    return [lmap cell $cells {expr {[$db findMaster $cell] ne "NULL" ? $cell : [continue]}}]
}

# Driver of a register clock pin, given as the report prints it.
proc skew_pin_driver {pin_name} {
    global block
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        error "clock skew: no instance for $pin_name"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
    return [skew_driver $net]
}

# Tree buffers and gates above a pin, from its driver up to the highest one
# whose registers all lie on the pin's side of the mean by at least half as
# much as the pin (direction 1: late, -1: early), highest first.
proc skew_branch {pin_name mean direction} {
    set node [skew_pin_driver $pin_name]
    if {$node eq ""} {
        return {}
    }
    set nodes [list $node]
    set off [expr {$direction * ([get_property [get_pins $pin_name] arrival_max_rise] - $mean)}]
    while {1} {
        set parent [skew_driver [skew_input_net $node]]
        if {$parent eq "" || [skew_input_net $parent] eq "NULL"} break
        set pins [skew_registers_below [skew_tree_output $parent]]
        if {![llength $pins] || $direction * ([skew_mean $pins] - $mean) < $off / 2.0} break
        set node $parent
        lappend nodes $node
    }
    return [lreverse $nodes]
}

set db    [ord::get_db]
set block [ord::get_db_block]
set skew_changes {}
set skew_tried   [dict create]
skew_measure_on
set all_register_pins [skew_registers_below [[$block findBTerm $clock_port] getNet]]
lassign [skew_state] worse sum setup hold
puts [format "clock skew: start, setup %.1f ps, hold %.1f ps, limit %.1f ps" [lindex $setup 0] [lindex $hold 0] $skew_limit_ps]
for {set round 0} {$round < $skew_rounds && $worse > $skew_limit_ps} {incr round} {
    if {[lindex $setup 0] >= -[lindex $hold 0]} {
        lassign $setup skew late_pin early_pin
        set check setup
    } else {
        lassign $hold skew early_pin late_pin
        set check hold
    }
    set mean [skew_mean $all_register_pins]
    set late_by  [expr {[get_property [get_pins $late_pin] arrival_max_rise] - $mean}]
    set early_by [expr {$mean - [get_property [get_pins $early_pin] arrival_max_rise]}]
    set late_nodes  [skew_branch $late_pin $mean 1]
    set early_nodes [skew_branch $early_pin $mean -1]
    foreach nodes {late_nodes early_nodes} {
        set top [lindex [set $nodes] 0]
        if {$top ne "" && [skew_input_net $top] ne "NULL"} {
            set parent [skew_driver [skew_input_net $top]]
            if {$parent ne "" && [skew_input_net $parent] ne "NULL"} {
                set $nodes [linsert [set $nodes] 0 $parent]
            }
        }
    }
    set options [expr {$early_by > $late_by ? [concat $early_nodes $late_nodes] : [concat $late_nodes $early_nodes]}]
    set kept 0
    foreach inst $options {
        set name [$inst getName]
        set old [[$inst getMaster] getName]
        foreach next [skew_neighbours $inst] {
            if {[dict exists $skew_tried "$name $next $worse"]} continue
            dict set skew_tried "$name $next $worse" 1
            replace_cell $name $next
            lassign [skew_state] new_worse new_sum new_setup new_hold
            if {$new_worse < $worse - 0.05 || ($new_worse <= $worse + 0.05 && $new_sum < $sum - 0.05)} {
                puts [format "clock skew: round %d, %s pair, %s %s to %s, setup %.1f ps, hold %.1f ps" \
                    $round $check $name $old $next [lindex $new_setup 0] [lindex $new_hold 0]]
                lappend skew_changes [list $name $old $next]
                lassign [list $new_worse $new_sum $new_setup $new_hold] worse sum setup hold
                set kept 1
                break
            }
            puts [format "clock skew: round %d, %s %s to %s undone, setup %.1f ps, hold %.1f ps" \
                $round $name $old $next [lindex $new_setup 0] [lindex $new_hold 0]]
            replace_cell $name $old
        }
        if {$kept} break
    }
    if {!$kept} {
        puts "clock skew: round $round, no change lowers the $check pair $early_pin to $late_pin"
        break
    }
}
puts [format "clock skew: end, setup %.1f ps, hold %.1f ps, %d cells changed" \
    [lindex $setup 0] [lindex $hold 0] [llength $skew_changes]]
skew_measure_off
