# -----------------------------------------------------------------------------
# image.tcl
# Pictures and density hot spots of the placed layout
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $build_dir/place.def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set area  [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# The supply straps cover the cells, so the picture leaves them out.
gui::set_display_controls "Nets/Power"            visible false
gui::set_display_controls "Nets/Ground"           visible false
gui::set_display_controls "Instances/Physical/*"  visible false
save_image -area $area -resolution 0.2 $build_dir/place.png

# -----------------------------------------------------------------------------
# Placement density
# -----------------------------------------------------------------------------

gui::set_display_controls "Heat Maps/Placement Density" visible true
save_image -area $area -resolution 0.2 $build_dir/place_density.png
gui::set_display_controls "Heat Maps/Placement Density" visible false

# Hot spots: cell area over row area in bins of 10 um, leaving out bins that
# macros and their halos mostly cover.
set bin_size   10.0
set core       [$block getCoreArea]
set core_x0    [expr {double([$core xMin]) / $dbu}]
set core_y0    [expr {double([$core yMin]) / $dbu}]
set columns    [expr {int(ceil(([$core xMax] - [$core xMin]) / $dbu / $bin_size))}]
array set row_area  {}
array set cell_area {}

foreach row [$block getRows] {
    set box [$row getBBox]
    set x0  [expr {double([$box xMin]) / $dbu}]
    set x1  [expr {double([$box xMax]) / $dbu}]
    set y0  [expr {double([$box yMin]) / $dbu}]
    set height [expr {double([$box yMax] - [$box yMin]) / $dbu}]
    set bin_y  [expr {int(($y0 - $core_y0) / $bin_size)}]
    for {set bin_x [expr {int(($x0 - $core_x0) / $bin_size)}]} {$bin_x < $columns} {incr bin_x} {
        set left  [expr {max($x0, $core_x0 + $bin_x * $bin_size)}]
        set right [expr {min($x1, $core_x0 + ($bin_x + 1) * $bin_size)}]
        if {$right <= $left} break
        set key $bin_x,$bin_y
        set area [expr {($right - $left) * $height}]
        set row_area($key) [expr {[info exists row_area($key)] ? $row_area($key) + $area : $area}]
    }
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set bin_x [expr {int((([$box xMin] + [$box xMax]) / 2.0 / $dbu - $core_x0) / $bin_size)}]
    set bin_y [expr {int((([$box yMin] + [$box yMax]) / 2.0 / $dbu - $core_y0) / $bin_size)}]
    set key   $bin_x,$bin_y
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area($key) [expr {[info exists cell_area($key)] ? $cell_area($key) + $area : $area}]
}

set bins {}
foreach key [array names row_area] {
    if {$row_area($key) < 0.25 * $bin_size * $bin_size} continue
    set used [expr {[info exists cell_area($key)] ? $cell_area($key) : 0.0}]
    lassign [split $key ,] bin_x bin_y
    lappend bins [list [expr {$core_x0 + $bin_x * $bin_size}] [expr {$core_y0 + $bin_y * $bin_size}] \
        [expr {100 * $used / $row_area($key)}]]
}

set report [open $build_dir/place_density.rpt w]
puts $report [format "%-24s %8s" "bin (um)" "density"]
foreach bin [lrange [lsort -real -decreasing -index 2 $bins] 0 9] {
    lassign $bin x y value
    puts $report [format "%-24s %7.1f%%" \
        [format "(%.0f,%.0f)-(%.0f,%.0f)" $x $y [expr {$x + $bin_size}] [expr {$y + $bin_size}]] $value]
}
close $report
puts [exec cat $build_dir/place_density.rpt]
exit
