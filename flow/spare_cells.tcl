# -----------------------------------------------------------------------------
# spare_cells.tcl
# Spare-cell groups for later metal-only changes
# -----------------------------------------------------------------------------

# Sourced by place.tcl after the timing-driven global placement, ahead of
# design repair, with block and dbu set.

set db [ord::get_db]

# -----------------------------------------------------------------------------
# Group sites
# -----------------------------------------------------------------------------

set cell_file [open $build_dir/spare_logic.txt w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    set box [$inst getBBox]
    puts $cell_file [format "%s %.3f %.3f" [string map {\\ ""} [$inst getName]] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
# The port buffers and their hold buffers are placed at the pins by design
# repair, after the groups, so each signal pin counts as a cell to cover.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        puts $cell_file [format "pin:%s %.3f %.3f" [$bterm getName] \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
}

# The hold repair puts buffers at the SRAM pins, where there is no logic at
# this stage, so the macros' connected signal pins count as cells as well.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        puts $cell_file [format "pin:%s/%s %.3f %.3f" [string map {\\ ""} [$inst getName]] \
            [[$iterm getMTerm] getName] \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
}
# Repair lines the wires between the scan pins and their chains with
# buffers, along the pin edge where there is no logic, so points along each
# such wire count as cells too. A chain keeps its flops when it is stitched
# again behind the tree, and it ends at its flops nearest the pins, so each
# wire runs along the edge from the pin to the height of the nearest flop,
# then across to it.
set chain_flops [dict create]
set order_file [open $build_dir/scan_chains.txt]
while {[gets $order_file line] >= 0} {
    lassign $line chain name
    dict lappend chain_flops $chain [$block findInst $name]
}
close $order_file
set wire_step [expr {int(4.0 * $dbu)}]
dict for {chain flops} $chain_flops {
    foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set nearest ""
        foreach flop $flops {
            set flop_box [$flop getBBox]
            set flop_x [expr {([$flop_box xMin] + [$flop_box xMax]) / 2}]
            set flop_y [expr {([$flop_box yMin] + [$flop_box yMax]) / 2}]
            set distance [expr {abs($flop_x - $pin_x) + abs($flop_y - $pin_y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $flop_x $flop_y]
            }
        }
        lassign $nearest distance flop_x flop_y
        set points {}
        set direction [expr {$flop_y >= $pin_y ? 1 : -1}]
        for {set y $pin_y} {($y - $flop_y) * $direction < 0} {incr y [expr {$direction * $wire_step}]} {
            lappend points [list $pin_x $y]
        }
        set direction [expr {$flop_x >= $pin_x ? 1 : -1}]
        for {set x $pin_x} {($x - $flop_x) * $direction < 0} {incr x [expr {$direction * $wire_step}]} {
            lappend points [list $x $flop_y]
        }
        foreach point $points {
            lassign $point x y
            puts $cell_file [format "wire:%s %.3f %.3f" [string map {\\ ""} $port] \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
    }
}
close $cell_file

puts [exec python3 [file join [file dirname [info script]] .. scripts spare_sites.py] \
    --cells $build_dir/spare_logic.txt --units {*}$spare_units \
    --reach $spare_reach_um --min-groups $spare_min_groups --output $build_dir/spare_sites.txt]

set sites {}
set site_file [open $build_dir/spare_sites.txt]
while {[gets $site_file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lappend sites $line
}
close $site_file

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

# Every input but a flop's clock is tied low through the group's own tie
# cell. The flops join the clock net here, so that the tree builder takes
# them as sinks and a later change needs no new clock wire.
# Each group is set side by side in the span of a row nearest its site that
# no tap cell or macro (with its halo) takes, and fixed there before the
# design is legalized, so that the legalizer moves the logic around it.
# Legalized with the rest, groups in full channels were torn up to 38 um
# apart.
set row_spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
}
set site_width [lindex $row_spans 0 4]
set row_height [expr {[lindex $row_spans 0 3] - [lindex $row_spans 0 1]}]

# Intervals of each row taken by fixed cells, keyed by the row's lower edge
set halo [expr {round($macro_halo * $dbu)}]
set taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    set y0 [expr {[$box yMin] - $margin}]
    for {set y [expr {$y0 - ($y0 % $row_height)}]} {$y < [$box yMax] + $margin} {incr y $row_height} {
        dict lappend taken $y [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
    }
}

# The nearest place of a span of the width, by Manhattan distance, within
# reach of the site (dbu), as x, y, distance and the row's orientation, or
# an empty list.
proc free_span {x y width reach} {
    global row_spans taken site_width
    set best {}
    foreach row $row_spans {
        lassign $row row_x0 row_y0 row_x1 row_y1 row_site row_orient
        set dy [expr {abs($row_y0 - $y)}]
        if {$dy > $reach || $row_x1 - $row_x0 < $width} continue
        set gaps {}
        set start $row_x0
        set intervals [lsort -integer -index 0 [expr {[dict exists $taken $row_y0] ? [dict get $taken $row_y0] : {}}]]
        foreach interval $intervals {
            lassign $interval x0 x1
            if {$x1 <= $start} continue
            if {$x0 >= $row_x1} break
            lappend gaps [list $start [expr {min($x0, $row_x1)}]]
            set start [expr {max($start, $x1)}]
        }
        lappend gaps [list $start $row_x1]
        foreach gap $gaps {
            lassign $gap gap_x0 gap_x1
            set low  [expr {$row_x0 + (($gap_x0 - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
            set high [expr {$row_x0 + (($gap_x1 - $width - $row_x0) / $site_width) * $site_width}]
            if {$high < $low} continue
            set place_x [expr {$row_x0 + ((min(max($x, $low), $high) - $row_x0) / $site_width) * $site_width}]
            set distance [expr {abs($place_x - $x) + $dy}]
            if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 2])} {
                set best [list $place_x $row_y0 $distance $row_orient]
            }
        }
    }
    return $best
}

set clock_net [[$block findBTerm $clock_port] getNet]
set spares {}
set tie_nets {}
set group_number 0
foreach site $sites {
    lassign $site group region x y
    set members $spare_group_cells
    if {$spare_gate_every > 0 && $group_number % $spare_gate_every == 0} {
        lappend members gate $spare_gate_cell
    }
    incr group_number

    set tie [odb::dbInst_create $block [$db findMaster $spare_tie_cell] spare_${group}_tie_0]
    set tie_net [odb::dbNet_create $block spare_${group}_low]
    [$tie findITerm $spare_tie_pin] connect $tie_net
    lappend tie_nets $tie_net
    lappend spares [list $tie $group $region tie]
    set placed [list $tie]

    set counts [dict create]
    foreach {kind cell} $members {
        set master [$db findMaster $cell]
        if {$master eq "NULL"} {
            error "spare cell $cell is not in the library"
        }
        regsub {_ASAP7_75t_.*$} $cell {} base
        set role [string tolower [regsub {x[0-9p]+f?$} $base {}]]
        dict incr counts $role
        set inst [odb::dbInst_create $block $master spare_${group}_${role}_[expr {[dict get $counts $role] - 1}]]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            if {$kind eq "flop" && [[$iterm getMTerm] getName] eq $spare_clock_pin} {
                $iterm connect $clock_net
            } else {
                $iterm connect $tie_net
            }
        }
        lappend spares [list $inst $group $region $kind]
        lappend placed $inst
    }

    # The group's cells stand side by side in the nearest free span, with
    # the flop, the widest, in the middle.
    set flops {}
    set others {}
    foreach inst $placed {
        if {[string match *_sdfh_* [$inst getName]]} {
            lappend flops $inst
        } else {
            lappend others $inst
        }
    }
    set middle [expr {[llength $others] / 2}]
    set placed [concat [lrange $others 0 [expr {$middle - 1}]] $flops [lrange $others $middle end]]
    set group_width 0
    foreach inst $placed {
        incr group_width [[$inst getMaster] getWidth]
    }
    set span [free_span [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $group_width \
                  [expr {round($spare_reach_um * $dbu)}]]
    if {$span eq ""} {
        error "no free span of [expr {$group_width / double($dbu)}] um within $spare_reach_um um of group $group"
    }
    lassign $span group_x group_y distance orient
    set column 0
    foreach inst $placed {
        $inst setOrient $orient
        $inst setLocation [expr {$group_x + $column}] $group_y
        $inst setPlacementStatus PLACED
        incr column [[$inst getMaster] getWidth]
    }
    dict lappend taken $group_y [list $group_x [expr {$group_x + $group_width}]]
}
global_connect
puts "spare cells: [llength $sites] groups, [llength $spares] cells with the tie cells"

# -----------------------------------------------------------------------------
# Fix, hold and legalize
# -----------------------------------------------------------------------------

# The gates and ties are held from every repair and sizing step from here. A
# flop held so stops the tree builder, so the flops are held once the tree
# is built.
foreach spare $spares {
    lassign $spare inst group region kind
    $inst setPlacementStatus FIRM
    if {$kind ne "flop"} {
        $inst setDoNotTouch 1
    }
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}
detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Record
# -----------------------------------------------------------------------------

set def_orient {R0 N R180 S R90 W R270 E MY FN MX FS MYR90 FW MXR90 FE}
set record [open $build_dir/spare_cells.txt w]
puts $record "# instance cell group region kind x_um y_um orient, written at insertion"
foreach spare $spares {
    lassign $spare inst group region kind
    lassign [$inst getLocation] inst_x inst_y
    puts $record [format "%-24s %-22s %-4s %-24s %-5s %9.3f %9.3f %s" [$inst getName] \
        [[$inst getMaster] getName] $group $region $kind \
        [expr {$inst_x / double($dbu)}] [expr {$inst_y / double($dbu)}] \
        [dict get $def_orient [$inst getOrient]]]
}
close $record
