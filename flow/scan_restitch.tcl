# -----------------------------------------------------------------------------
# scan_restitch.tcl
# Scan chains stitched again in clock arrival order
# -----------------------------------------------------------------------------

# Sourced by cts.tcl once the tree is built, ahead of the hold repair.

proc flop_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_centre {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_to {x y target} {
    lassign $target target_x target_y
    return [expr {abs($x - $target_x) + abs($y - $target_y)}]
}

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
# Chains of the placement
# -----------------------------------------------------------------------------

# Each chain keeps its flops, its scan input net and its output buffer, so
# that its length, its inversion and its pins stay as they were.
set placed_chains [dict create]
set order_file [open $build_dir/scan_chains.txt]
while {[gets $order_file line] >= 0} {
    lassign $line chain name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "scan flop $name of chain $chain is not in the design"
    }
    dict lappend placed_chains $chain $inst
}
close $order_file
if {[dict size $placed_chains] != $scan_chain_count} {
    error "[dict size $placed_chains] chains in $build_dir/scan_chains.txt, not $scan_chain_count"
}

# -----------------------------------------------------------------------------
# Order
# -----------------------------------------------------------------------------

# A flop launches into the next one's scan input with no logic between, so
# the next one's clock must not arrive later. Flops on one clock net share
# their whole clock path, so the chain takes them one after the other, and
# only the steps between nets carry skew. The nets of a chain are binned by
# the mean arrival of their flops, latest bin first, no bin wider than
# scan_arrival_bin_ps. The chain crosses its band once a bin, east and west
# in turn, and twice in the last bin where needed to end at the west edge.
# With two crossings a bin the global route kept one M6 gcell edge a track
# over capacity (r19).
proc strip_order {points strips eastward} {
    set order {}
    foreach strip [split_even [lsort -real -index 2 $points] $strips] {
        set direction [expr {$eastward ? "-increasing" : "-decreasing"}]
        foreach point [lsort -real $direction -index 1 $strip] {
            lappend order [list [lindex $point 0] $eastward]
        }
        set eastward [expr {!$eastward}]
    }
    return [list $order $eastward]
}

set chains {}
set rises {}
dict for {chain flops} $placed_chains {
    set arrivals [dict create]
    set groups [dict create]
    foreach flop $flops {
        set name [$flop getName]
        dict set arrivals $name [get_property [get_pins $name/CLK] arrival_max_rise]
        dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set bins [dict create]
    dict for {net members} $groups {
        set arrival 0.0
        set x 0.0
        set y 0.0
        foreach flop $members {
            lassign [flop_centre $flop] flop_x flop_y
            set arrival [expr {$arrival + [dict get $arrivals [$flop getName]]}]
            set x [expr {$x + $flop_x}]
            set y [expr {$y + $flop_y}]
        }
        set count [llength $members]
        set bin [expr {int(($latest - $arrival / $count) / $scan_arrival_bin_ps)}]
        dict lappend bins $bin [list $members [expr {$x / $count}] [expr {$y / $count}]]
    }
    # The nets nearest the chain's scan input and scan output open and close
    # it, whatever their arrival, so that neither pin is reached by a long
    # wire that repair would line with buffers. Only their links to the bins
    # carry skew.
    set scan_in_pin  [pin_centre $block "scan_in\[$chain\]"]
    set scan_out_pin [pin_centre $block "scan_out\[$chain\]"]
    set candidates {}
    foreach bin [dict keys $bins] {
        foreach point [dict get $bins $bin] {
            lappend candidates [list $bin $point]
        }
    }
    set ends {}
    foreach pin [list $scan_in_pin $scan_out_pin] {
        set ranked [lsort -real -index 0 [lmap candidate $candidates {
            lassign [lindex $candidate 1] members x y
            list [distance_to $x $y $pin] $candidate
        }]]
        set nearest [lindex $ranked 0 1]
        lappend ends $nearest
        set candidates [lsearch -all -inline -not -exact $candidates $nearest]
    }
    foreach end $ends {
        lassign $end bin point
        set rest [lsearch -all -inline -not -exact [dict get $bins $bin] $point]
        if {[llength $rest]} {
            dict set bins $bin $rest
        } else {
            dict unset bins $bin
        }
    }
    lassign $ends head tail
    set order [lsort -integer -increasing -index 1 [lmap flop [lindex $head 1 0] {
        list $flop [distance_to {*}[flop_centre $flop] $scan_in_pin]
    }]]
    set order [lmap member $order {lindex $member 0}]
    set eastward 1
    set bin_list [lsort -integer [dict keys $bins]]
    foreach bin $bin_list {
        set strips 1
        if {$bin == [lindex $bin_list end] && $eastward} {
            set strips 2
        }
        lassign [strip_order [dict get $bins $bin] $strips $eastward] steps eastward
        foreach step $steps {
            lassign $step members direction
            set direction [expr {$direction ? "-increasing" : "-decreasing"}]
            set members [lmap flop $members {list $flop {*}[flop_centre $flop]}]
            foreach member [lsort -integer $direction -index 1 $members] {
                lappend order [lindex $member 0]
            }
        }
    }
    foreach member [lsort -integer -decreasing -index 1 [lmap flop [lindex $tail 1 0] {
        list $flop [distance_to {*}[flop_centre $flop] $scan_out_pin]
    }]] {
        lappend order [lindex $member 0]
    }
    if {[llength $order] != [llength $flops]} {
        error "chain $chain: [llength $order] flops ordered of [llength $flops]"
    }
    for {set index 1} {$index < [llength $order]} {incr index} {
        lappend rises [expr {[dict get $arrivals [[lindex $order $index] getName]] -
                             [dict get $arrivals [[lindex $order [expr {$index - 1}]] getName]]}]
    }
    lappend chains $order
}
set later 0
foreach rise $rises {
    if {$rise > 0} {
        incr later
    }
}
puts [format "scan restitch: %d of %d links capture later than they launch, by %.1f ps at most" \
    $later [llength $rises] [tcl::mathfunc::max {*}$rises]]

# -----------------------------------------------------------------------------
# Chain nets
# -----------------------------------------------------------------------------

# The buffer at a scan output takes the chain's last flop directly. The
# cells between it and the old last flop may drive functional loads too,
# since repair shares buffers across a net's loads, so they are left to the
# sweep below rather than cut into.
proc scan_tail {block chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] findITerm A]
        }
    }
    error "scan_out\[$chain\] is not driven by a buffer"
}

set scan_nets [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set flops [dict get $placed_chains $chain]
    set head [[[lindex $flops 0] findITerm SI] getNet]
    set tail [scan_tail $block $chain]
    foreach flop $flops {
        dict set scan_nets [[[$flop findITerm SI] getNet] getName] 1
        [$flop findITerm SI] disconnect
    }
    dict set scan_nets [[$tail getNet] getName] 1
    $tail disconnect

    set previous $head
    foreach flop [lindex $chains $chain] {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_[$flop getName]"]
            [$flop findITerm QN] connect $previous
        }
    }
    $tail connect $previous
}

# Buffers and inverters that repair put on the old scan nets drive nothing
# now, and go with the nets that fed them alone.
set removed 0
set pending [dict keys $scan_nets]
while {[llength $pending]} {
    set pending [lassign $pending name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads} continue
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        continue
    }
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} continue
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
        lappend pending [$input getName]
    }
}
puts "scan restitch: $removed cells of the old scan nets removed"

# -----------------------------------------------------------------------------
# Chain report
# -----------------------------------------------------------------------------

set report [open $route_dir/scan_chains.rpt w]
puts $report [format "%-6s %8s %10s  %s" chain flops inverts "first and last flop"]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    puts $report [format "%-6d %8d %10s  %s %s" $chain [llength $flops] \
        [expr {[llength $flops] % 2 ? "yes" : "no"}] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report
puts [exec cat $route_dir/scan_chains.rpt]

set order [open $route_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    foreach flop [lindex $chains $chain] {
        puts $order "$chain [$flop getName]"
    }
}
close $order
