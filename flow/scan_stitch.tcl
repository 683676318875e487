# -----------------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location, scan enable tree
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

proc instance_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_of_pin {block iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# Splits a list into the given number of parts whose sizes differ by one at most.
proc split_even {items parts} {
    set result {}
    set count [llength $items]
    set start 0
    for {set part 0} {$part < $parts} {incr part} {
        set end [expr {($part + 1) * $count / $parts}]
        lappend result [lrange $items $start [expr {$end - 1}]]
        set start $end
    }
    return $result
}

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------

# Flops are cut into eight bands of equal count from south to north. Each band
# is walked in an even number of strips, east along one and west along the
# next, so that a chain begins and ends at the west edge beside its pins.
set points {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend points [list $inst {*}[instance_centre $inst]]
    }
}
if {![llength $points]} {
    error "no scan flops to stitch"
}

set chains {}
foreach band [split_even [lsort -integer -index 2 $points] $scan_chain_count] {
    set strips [expr {2 * int(ceil([llength $band] / (2.0 * $scan_strip_flops)))}]
    set order {}
    set eastward 1
    foreach strip [split_even $band $strips] {
        set direction [expr {$eastward ? "-increasing" : "-decreasing"}]
        foreach point [lsort -integer $direction -index 1 $strip] {
            lappend order [lindex $point 0]
        }
        set eastward [expr {!$eastward}]
    }
    lappend chains $order
}

# -----------------------------------------------------------------------------
# Chain nets
# -----------------------------------------------------------------------------

set buffer_master [$db findMaster $scan_out_buffer]

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set flops [lindex $chains $chain]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous_net [$scan_in getNet]
    if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous_net
    }

    set index 0
    foreach flop $flops {
        [$flop findITerm SI] connect $previous_net
        set previous_net [net_of_pin $block [$flop findITerm QN] "scan_chain_${chain}_$index"]
        incr index
    }

    # The RTL ties the scan outputs low: the tie path is removed and a buffer
    # from the chain's last flop takes its place.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set out_net  [$scan_out getNet]
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set inputs {}
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $driver
        foreach net $inputs {
            if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
                set tie [[lindex [$net getITerms] 0] getInst]
                if {[string match TIE* [[$tie getMaster] getName]]} {
                    odb::dbInst_destroy $tie
                    odb::dbNet_destroy $net
                }
            }
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[instance_centre [lindex $flops end]]
    $buffer setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# Scan enable tree
# -----------------------------------------------------------------------------

# Each level drives at most scan_en_fanout loads from a buffer at their centre.
# The leaves follow the chain order, so that each group lies close together.
set scan_en_master [$db findMaster $scan_en_buffer]
set scan_en_net    [[$block findBTerm scan_en] getNet]

# Synthesis ties the test enable of the clock gates that it infers low. Every
# gate's test enable joins the tree, so that in shift each gate is open and
# every register sees each scan clock edge. A gate's leaf follows the nearest
# of its own registers in the chain order.
set chain_position [dict create]
set position 0
foreach flops $chains {
    foreach flop $flops {
        dict set chain_position [$flop getName] $position
        incr position
    }
}

set gate_loads [dict create]
set gate_count 0
set tie_nets   [dict create]
foreach inst [$block getInsts] {
    if {![regexp $clock_gate_pattern [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm $gate_test_pin]
    set net [$pin getNet]
    if {$net ne "NULL" && $net ne $scan_en_net} {
        set driver_masters {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend driver_masters [[[$iterm getInst] getMaster] getName]
            }
        }
        if {[llength $driver_masters] != 1 || ![string match TIELO* [lindex $driver_masters 0]]} {
            error "[$inst getName]: test enable on [$net getName], which no tie-low cell drives"
        }
        dict set tie_nets [$net getName] $net
    }
    if {$net ne "NULL"} {
        $pin disconnect
    }

    lassign [instance_centre $inst] gate_x gate_y
    set nearest  $position
    set distance Inf
    set clock_net [[$inst findITerm $gate_clock_pin] getNet]
    if {$clock_net ne "NULL"} {
        foreach iterm [$clock_net getITerms] {
            set flop [$iterm getInst]
            if {![dict exists $chain_position [$flop getName]]} continue
            lassign [instance_centre $flop] flop_x flop_y
            set length [expr {abs($flop_x - $gate_x) + abs($flop_y - $gate_y)}]
            if {$length < $distance} {
                set distance $length
                set nearest  [dict get $chain_position [$flop getName]]
            }
        }
    }
    dict lappend gate_loads $nearest [list $pin $gate_x $gate_y]
    incr gate_count
}

# Tie cells left with no load go.
dict for {name net} $tie_nets {
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy [[lindex $iterms 0] getInst]
        odb::dbNet_destroy $net
    }
}

# Leaves in chain order, each gate behind its nearest register
set loads {}
set position 0
foreach flops $chains {
    foreach flop $flops {
        lappend loads [list [$flop findITerm SE] {*}[instance_centre $flop]]
        if {[dict exists $gate_loads $position]} {
            lappend loads {*}[dict get $gate_loads $position]
        }
        incr position
    }
}
if {[dict exists $gate_loads $position]} {
    lappend loads {*}[dict get $gate_loads $position]
}

set level 0
while {[llength $loads] > $scan_en_fanout} {
    set groups [expr {int(ceil([llength $loads] / double($scan_en_fanout)))}]
    set next_loads {}
    set index 0
    foreach group [split_even $loads $groups] {
        set name "scan_en_tree_${level}_$index"
        set net  [odb::dbNet_create $block $name]
        set x 0
        set y 0
        foreach load $group {
            lassign $load iterm load_x load_y
            $iterm connect $net
            set x [expr {$x + $load_x}]
            set y [expr {$y + $load_y}]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        set buffer [odb::dbInst_create $block $scan_en_master "${name}_buffer"]
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend next_loads [list [$buffer findITerm A] $x $y]
        incr index
    }
    set loads $next_loads
    incr level
}
foreach load $loads {
    [lindex $load 0] connect $scan_en_net
}

# -----------------------------------------------------------------------------
# Chain report
# -----------------------------------------------------------------------------

# Every scan flop inverts, so a chain of odd length inverts the shifted data.
set report [open $build_dir/scan_chains.rpt w]
puts $report [format "%-6s %8s %10s  %s" chain flops inverts "first and last flop"]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    puts $report [format "%-6d %8d %10s  %s %s" $chain [llength $flops] \
        [expr {[llength $flops] % 2 ? "yes" : "no"}] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report
puts [exec cat $build_dir/scan_chains.rpt]

set order [open $build_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    foreach flop [lindex $chains $chain] {
        puts $order "$chain [$flop getName]"
    }
}
close $order
puts "scan enable tree: $level levels of $scan_en_buffer, $gate_count clock gates"
