# -----------------------------------------------------------------------------
# clock_groups.tcl
# Leaf buffers of the clock tree sized to their registers
# -----------------------------------------------------------------------------

# Sourced by cts.tcl after the SRAM taps, with the tree's procs.

proc register_clock_pin {iterm} {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock]} {
        return ""
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin] && [get_property $pin is_register_clock]} {
        return $pin
    }
    return ""
}

proc pin_arrivals {pins} {
    set total 0.0
    set slew  0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        set slew  [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    return [list [expr {$total / [llength $pins]}] $slew]
}

# -----------------------------------------------------------------------------
# Leaves
# -----------------------------------------------------------------------------

# The builder drives every cluster from the same large buffer, whether the
# cluster sits behind a gate with a handful of registers or on the trunk with
# two dozen. A leaf is a tree buffer that drives register clock pins alone.
# One that drives gates too keeps its cell: sized down with its gates held
# to their arrival, it left 45 ps of skew once routed and saved nothing, as
# the leaves behind the gates then grew.
set leaves {}
foreach inst [$block getInsts] {
    if {[string match *_clock_buffer [$inst getName]]} continue
    if {[lsearch -exact $clock_leaf_cells [[$inst getMaster] getName]] < 0} continue
    set below [[$inst findITerm Y] getNet]
    if {$below eq "NULL"} continue
    set pins {}
    foreach iterm [$below getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [register_clock_pin $iterm]
        if {$pin eq ""} {
            set pins {}
            break
        }
        lappend pins $pin
    }
    if {[llength $pins]} {
        lappend leaves [list $inst $pins {*}[pin_arrivals $pins]]
    }
}
puts "clock leaves: [llength $leaves] buffers drive registers alone"

# -----------------------------------------------------------------------------
# Sizing
# -----------------------------------------------------------------------------

# Each leaf starts at the slowest cell and grows one size a round while its
# registers arrive later than they did on the builder's cell by more than the
# tolerance, or see a slower edge than the limit, so that the tree keeps the
# balance that the builder gave it.
proc size_leaves {leaves} {
    global clock_leaf_cells clock_leaf_tolerance_ps clock_leaf_slew_ps
    foreach leaf $leaves {
        replace_cell [[lindex $leaf 0] getName] [lindex $clock_leaf_cells 0]
    }
    for {set round 0} {$round < [llength $clock_leaf_cells]} {incr round} {
        estimate_parasitics -placement
        set grown 0
        set worst 0.0
        foreach leaf $leaves {
            lassign $leaf inst pins arrival slew
            lassign [pin_arrivals $pins] now now_slew
            set late [expr {$now - $arrival}]
            set worst [expr {max($worst, $late)}]
            if {$late <= $clock_leaf_tolerance_ps && $now_slew <= $clock_leaf_slew_ps} continue
            set step [lsearch -exact $clock_leaf_cells [[$inst getMaster] getName]]
            if {$step == [llength $clock_leaf_cells] - 1} continue
            replace_cell [$inst getName] [lindex $clock_leaf_cells [expr {$step + 1}]]
            incr grown
        }
        puts [format "clock leaves round %d: latest %.1f ps behind the builder's, %d grown" $round $worst $grown]
        if {!$grown} break
    }
}

size_leaves $leaves
detailed_placement
estimate_parasitics -placement

set sizes [dict create]
foreach leaf $leaves {
    dict incr sizes [[[lindex $leaf 0] getMaster] getName]
}
dict for {master count} $sizes {
    puts [format "clock leaves: %5d %s" $count $master]
}
