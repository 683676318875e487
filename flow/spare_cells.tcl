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

    # The group is packed around its site and legalized with the rest.
    set column 0
    foreach inst $placed {
        set width [[$inst getMaster] getWidth]
        $inst setLocation [expr {round($x * $dbu) + $column}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        incr column $width
    }
}
global_connect
puts "spare cells: [llength $sites] groups, [llength $spares] cells with the tie cells"

# -----------------------------------------------------------------------------
# Legalize and fix
# -----------------------------------------------------------------------------

detailed_placement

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
