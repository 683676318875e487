# -----------------------------------------------------------------------------
# floorplan.tcl
# Outline, macros, pins and taps of feu
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog $netlist_file
link_design $top_module

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap_down {value step {origin 0.0}} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

proc snap_near {value step {origin 0.0}} {
    return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# Cell area with every plain flop counted at the area of its scan twin.
set cell_area  0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    if {[regexp $scan_flop_pattern [$master getName] -> drive vt]} {
        set master [$db findMaster "[dict get $scan_flop_map $drive]_ASAP7_75t_$vt"]
        incr flop_count
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

if {$fixed_core_width ne ""} {
    set core_width  $fixed_core_width
    set core_height $fixed_core_height
} else {
    set core_area   [expr {($cell_area + $macro_area) / $target_utilization}]
    set core_width  [snap_near [expr {sqrt($core_area / $aspect_ratio)}] $core_width_step]
    set core_height [snap_near [expr {$core_width * $aspect_ratio}] $core_height_step]
}
set die_width  [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
    -site      $site_name
source $platform_dir/openRoad/make_tracks.tcl

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_swap.tcl]

# -----------------------------------------------------------------------------
# Bitmap macros
# -----------------------------------------------------------------------------

set bitmap [$db findMaster $bitmap_master]
set macro_width  [expr {double([$bitmap getWidth]) / $dbu}]
set macro_height [expr {double([$bitmap getHeight]) / $dbu}]

# Six columns: three facing pairs around channels A, B and C, and the two
# inner pairs back to back.
set channel_width [expr {($core_width - 6 * $macro_width - 2 * $back_to_back_gap) / 3}]
set column_x [list $core_x0]
foreach step [list $channel_width $back_to_back_gap $channel_width $back_to_back_gap] {
    set previous [lindex $column_x end]
    lappend column_x [snap_near [expr {$previous + $macro_width + $step}] 0.054 $core_x0]
}
lappend column_x [expr {$core_x1 - $macro_width}]

set channel_columns {A {0 1} B {2 3} C {4 5}}

# The macro y is a multiple of the M4 pitch, so its pins sit on M4 tracks.
set row_y {}
for {set row 1} {$row <= 3} {incr row} {
    set top [expr {$core_y1 - ($row - 1) * ($macro_height + $macro_gap_y)}]
    lappend row_y [snap_down [expr {$top - $macro_height}] 0.048]
}

set bitmap_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bitmap_master} continue
    set name [$inst getName]
    if {![regexp $bank_pattern $name -> bank]} {
        error "bitmap macro $name has no bank number"
    }
    if {[regexp $seen_pattern $name]} {
        set side 0
    } elseif {[regexp $next_pattern $name]} {
        set side 1
    } else {
        error "bitmap macro $name is neither seen nor next"
    }
    lassign [dict get $bank_slots $bank] channel row
    set column [lindex [dict get $channel_columns $channel] $side]
    set orient [expr {$side == 0 ? "MY" : "R0"}]
    place_macro -macro_name $name \
        -location    [list [lindex $column_x $column] [lindex $row_y [expr {$row - 1}]]] \
        -orientation $orient \
        -exact
    $inst setPlacementStatus FIRM
    incr bitmap_count
}
if {$bitmap_count != 16} {
    error "found $bitmap_count bitmap macros, expected 16"
}

# -----------------------------------------------------------------------------
# Segment buffers
# -----------------------------------------------------------------------------

set buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $buffer_master} {
        lappend buffers [$inst getName]
    }
}
set buffers [lsort -dictionary $buffers]
if {[llength $buffers] != 2} {
    error "found [llength $buffers] segment buffers, expected 2"
}

set buffer_x [snap_near [expr {$core_x0 + $buffer_offset_x}] 0.054 $core_x0]
set buffer_y [snap_down [expr {$core_y0 + $buffer_offset_y}] 0.048]
place_macro -macro_name [lindex $buffers 0] \
    -location [list $buffer_x $buffer_y] -orientation MY -exact
place_macro -macro_name [lindex $buffers 1] \
    -location [list [snap_near [expr {$buffer_x + $macro_width + $buffer_channel}] 0.054 $core_x0] $buffer_y] \
    -orientation R0 -exact
foreach name $buffers {
    [$block findInst $name] setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Rows and taps
# -----------------------------------------------------------------------------

tapcell \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -distance       $tap_distance \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo \
    -row_min_width  $row_min_width

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Ports of a field in order: bits ascending, one-bit ports as they are.
proc field_ports {block field} {
    set bits {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq $field} {
            return [list $name]
        }
        if {[regexp "^${field}\\\[(\[0-9\]+)\\\]\$" $name -> index]} {
            lappend bits [list $index $name]
        }
    }
    if {![llength $bits]} {
        error "port $field not found"
    }
    return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# Splits a field list at '-' into groups of port names.
proc field_groups {block fields} {
    set groups {}
    set group {}
    foreach field $fields {
        if {$field eq "-"} {
            lappend groups $group
            set group {}
        } else {
            lappend group {*}[field_ports $block $field]
        }
    }
    lappend groups $group
    return $groups
}

# Places groups of pins along one stretch of the south edge on M5 tracks.
proc place_south_stretch {groups x_low x_high} {
    global south_pin_layer south_pin_step pin_field_gap
    set count [tcl::mathop::+ {*}[lmap group $groups { llength $group }]]
    set gap   [snap_near $pin_field_gap $south_pin_step]
    set gaps  [expr {[llength $groups] - 1}]
    set pitch [snap_down [expr {($x_high - $x_low - $gaps * $gap) / $count}] $south_pin_step]
    if {$pitch < $south_pin_step} {
        error "south edge too short for $count pins"
    }
    set used [expr {($count - 1) * $pitch + $gaps * $gap}]
    set x    [snap_near [expr {($x_low + $x_high - $used) / 2}] $south_pin_step 0.012]
    foreach group $groups {
        foreach port $group {
            place_pin -pin_name $port -layer $south_pin_layer -location [list $x 0] -force_to_die_boundary
            set x [expr {$x + $pitch}]
        }
        set x [expr {$x + $gap}]
    }
}

set centre_x [expr {$die_width / 2}]
place_pin -pin_name clk -layer $south_pin_layer -location [list $centre_x 0] -force_to_die_boundary

place_south_stretch [field_groups $block $south_west_fields] \
    $pin_corner_margin [expr {$centre_x - $clock_pin_gap}]
place_south_stretch [field_groups $block $south_east_fields] \
    [expr {$centre_x + $clock_pin_gap}] [expr {$die_width - $pin_corner_margin}]

# West pins run north to south below the bitmap field, whose macros block M4.
set west_ports [concat {*}[field_groups $block $west_fields]]
set west_high  [expr {[lindex $row_y 2] - $macro_halo - $pin_corner_margin}]
set west_low   $pin_corner_margin
set west_step  [snap_down [expr {min($west_pin_pitch, ($west_high - $west_low) / [llength $west_ports])}] 0.048]
set y [snap_down [expr {($west_high + $west_low + ([llength $west_ports] - 1) * $west_step) / 2}] 0.048 0.012]
foreach port $west_ports {
    place_pin -pin_name $port -layer $west_pin_layer -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y - $west_step}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "ports without a pin: $unplaced"
}

# -----------------------------------------------------------------------------
# Report and write
# -----------------------------------------------------------------------------

set report [open $build_dir/floorplan.rpt w]
puts $report [format "%-24s %10.2f um2" "cell area (scan)"  $cell_area]
puts $report [format "%-24s %10.2f um2" "macro area"        $macro_area]
puts $report [format "%-24s %10d"       "scan flops"        $flop_count]
puts $report [format "%-24s %10.3f x %.3f um" "core"        $core_width $core_height]
puts $report [format "%-24s %10.3f x %.3f um" "die"         $die_width $die_height]
puts $report [format "%-24s %10.2f %%"  "utilization"       [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "%-24s %10.3f"     "aspect"            [expr {$core_height / $core_width}]]
puts $report [format "%-24s %10.3f um"  "channel width"     $channel_width]
close $report
puts [exec cat $build_dir/floorplan.rpt]

write_db $build_dir/floorplan.odb
