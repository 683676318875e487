# -----------------------------------------------------------------------------
# check_floorplan.tcl
# Layout held to the floorplan and scan targets
# -----------------------------------------------------------------------------

source flow/route_settings.tcl

set def_file [setting_from_env CHECK_DEF $build_dir/place.def]

# Placement repair may add this much utilization over the floorplan target.
set utilization_growth 0.08
set aspect_tolerance   0.01
set top_signal_layer   M7

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]

set failures 0
set checks   0
proc check {condition message} {
    global failures checks
    incr checks
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass  $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc boxes_overlap {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc box_of {inst} {
    set box [$inst getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
lassign [list [microns [$die xMax]] [microns [$die yMax]]] die_width die_height
lassign [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] \
    core_x0 core_y0 core_x1 core_y1
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# -----------------------------------------------------------------------------
# Outline and utilization
# -----------------------------------------------------------------------------

if {$fixed_core_width ne ""} {
    check {abs($core_width - $fixed_core_width) < 1e-3 && abs($core_height - $fixed_core_height) < 1e-3} \
        "core is the frozen outline $fixed_core_width x $fixed_core_height um"
}
set aspect [expr {$core_height / $core_width}]
check {abs($aspect - $aspect_ratio) <= $aspect_tolerance * $aspect_ratio} \
    [format "core aspect %.3f against %.2f" $aspect $aspect_ratio]

proc is_fill {master_name} {
    foreach pattern $::fill_cells {
        if {[string match $pattern $master_name]} {
            return 1
        }
    }
    return 0
}

set cell_area  0.0
set macro_area 0.0
set macros     {}
set fills      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[is_fill [$master getName]]} {
        incr fills
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
check {$utilization >= $target_utilization - 0.01 && $utilization <= $target_utilization + $utilization_growth} \
    [format "utilization %.1f%% within %.0f%% to %.0f%%" [expr {100 * $utilization}] \
        [expr {100 * ($target_utilization - 0.01)}] [expr {100 * ($target_utilization + $utilization_growth)}]]

set utilization_limit [setting_from_env CHECK_MAX_UTILIZATION $max_utilization]
check {100 * $utilization <= $utilization_limit} \
    [format "utilization %.1f%% within the repair limit of %g%% (%d fill cells not counted)" \
        [expr {100 * $utilization}] $utilization_limit $fills]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

check {[llength $macros] == 18} "[llength $macros] macros, 18 expected"

set bitmap_slots {}
set buffers {}
foreach inst $macros {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set box    [box_of $inst]
    lassign $box x0 y0 x1 y1
    check {$x0 >= $core_x0 - 1e-6 && $x1 <= $core_x1 + 1e-6 && $y0 >= $core_y0 - 1e-6 && $y1 <= $core_y1 + 1e-6} \
        "$name inside the core"
    check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name fixed"
    if {$master eq $buffer_master} {
        lappend buffers [list $inst $x0 $y0]
        continue
    }
    regexp $bank_pattern $name -> bank
    set side [expr {[regexp $seen_pattern $name] ? "seen" : "next"}]
    set want [expr {$side eq "seen" ? "MY" : "R0"}]
    check {[$inst getOrient] eq $want} "$name is $want ([$inst getOrient])"
    dict set bitmap_slots $bank $side $box
}

# Columns from west to east, then each bank's channel and row.
set all_x [lsort -real -unique [concat {*}[lmap {bank sides} $bitmap_slots {
    list [lindex [dict get $sides seen] 0] [lindex [dict get $sides next] 0]
}]]]
check {[llength $all_x] == 6} "bitmap macros stand in six columns"
check {abs([lindex $all_x 0] - $core_x0) < 1e-3} "west column abuts the west core edge"
set east_edge [tcl::mathfunc::max {*}[lmap {bank sides} $bitmap_slots { lindex [dict get $sides next] 2 }]]
check {abs($east_edge - $core_x1) < 1e-3} "east column abuts the east core edge"
set row_tops [lsort -real -decreasing -unique [lmap {bank sides} $bitmap_slots { lindex [dict get $sides seen] 3 }]]
check {abs([lindex $row_tops 0] - $core_y1) < 0.05} "north row abuts the north core edge"

dict for {bank slot} $bank_slots {
    lassign $slot channel row
    set seen [dict get $bitmap_slots $bank seen]
    set next [dict get $bitmap_slots $bank next]
    set pair [dict get {A {0 1} B {2 3} C {4 5}} $channel]
    check {abs([lindex $seen 1] - [lindex $next 1]) < 1e-3} "bank $bank: seen and next in one row"
    check {abs([lindex $seen 0] - [lindex $all_x [lindex $pair 0]]) < 1e-3 &&
           abs([lindex $next 0] - [lindex $all_x [lindex $pair 1]]) < 1e-3} \
        "bank $bank: channel $channel"
    check {abs([lindex $seen 3] - [lindex $row_tops [expr {$row - 1}]]) < 1e-3} "bank $bank: row $row"
}

# Back-to-back columns keep only a halo between them.
set bitmap_width [microns [[[ord::get_db] findMaster $bitmap_master] getWidth]]
foreach {west east} {1 2 3 4} {
    set gap [expr {[lindex $all_x $east] - [lindex $all_x $west] - $bitmap_width}]
    check {$gap < $row_min_width} [format "back-to-back gap of columns %d and %d is %.2f um" $west $east $gap]
}

set buffers [lsort -real -index 1 $buffers]
check {[llength $buffers] == 2} "two segment buffers"
lassign [lindex $buffers 0] west_buffer west_x west_y
lassign [lindex $buffers 1] east_buffer east_x east_y
check {[$west_buffer getOrient] eq "MY" && [$east_buffer getOrient] eq "R0"} "segment buffers face each other"
check {abs($west_y - $east_y) < 1e-3} "segment buffers in one row"
check {$east_x < $core_x0 + $core_width / 2 && $west_y < $core_y0 + $core_height / 2} \
    "segment buffers in the south-west quarter"

# -----------------------------------------------------------------------------
# Keep-outs and rows
# -----------------------------------------------------------------------------

set halo_boxes [lmap inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    list [expr {$x0 - $macro_halo + 1e-3}] [expr {$y0 - $macro_halo + 1e-3}] \
         [expr {$x1 + $macro_halo - 1e-3}] [expr {$y1 + $macro_halo - 1e-3}]
}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [box_of $inst]
    foreach halo $halo_boxes {
        if {[boxes_overlap $box $halo]} {
            incr intruders
            break
        }
    }
}
check {$intruders == 0} "$intruders cells inside a macro halo of $macro_halo um"

set short_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [expr {[$box xMax] - [$box xMin]}]] < $row_min_width - 1e-6} {
        incr short_rows
    }
}
check {$short_rows == 0} "$short_rows rows shorter than $row_min_width um"

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

proc pin_box {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] \
        [[$box getTechLayer] getName]]
}

proc expected_ports {block fields} {
    set names {}
    foreach field $fields {
        if {$field eq "-"} continue
        if {[$block findBTerm $field] ne "NULL"} {
            lappend names $field
            continue
        }
        set bits {}
        foreach bterm [$block getBTerms] {
            if {[regexp "^${field}\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> index]} {
                lappend bits [list $index [$bterm getName]]
            }
        }
        lappend names {*}[lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
    }
    return $names
}

set south {}
set west  {}
set elsewhere {}
set outside 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
        lappend elsewhere [$bterm getName]
        continue
    }
    lassign [pin_box $bterm] x0 y0 x1 y1 layer
    if {$x0 < -1e-6 || $y0 < -1e-6 || $x1 > $die_width + 1e-6 || $y1 > $die_height + 1e-6} {
        incr outside
    }
    if {$y0 < 1e-6} {
        lappend south [list [$bterm getName] [expr {($x0 + $x1) / 2}] $layer]
    } elseif {$x0 < 1e-6} {
        lappend west [list [$bterm getName] [expr {($y0 + $y1) / 2}] $layer]
    } else {
        lappend elsewhere [$bterm getName]
    }
}
check {![llength $elsewhere]} "every pin on the south or west edge ([lrange $elsewhere 0 4])"
check {$outside == 0} "$outside pins reach beyond the die"

set south_order [lmap pin [lsort -real -index 1 $south] { lindex $pin 0 }]
set south_want  [concat [expected_ports $block $south_west_fields] clk [expected_ports $block $south_east_fields]]
check {$south_order eq $south_want} "south pins in order, west to east ([llength $south_order] pins)"
set west_order [lmap pin [lsort -real -decreasing -index 1 $west] { lindex $pin 0 }]
set west_want  [expected_ports $block $west_fields]
check {$west_order eq $west_want} "west pins in order, north to south ([llength $west_order] pins)"

set clock [lsearch -inline -index 0 $south clk]
check {$clock ne "" && abs([lindex $clock 1] - $die_width / 2) < 1e-3} \
    [format "clk at the centre of the south edge (%.3f of %.3f um)" [lindex $clock 1] [expr {$die_width / 2}]]

set south_layers [lsort -unique [lmap pin $south { lindex $pin 2 }]]
set west_layers  [lsort -unique [lmap pin $west { lindex $pin 2 }]]
check {$south_layers eq $south_pin_layer && $west_layers eq $west_pin_layer} \
    "pin layers $south_layers south and $west_layers west"

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

proc is_scan_flop {inst} { string match SDFH* [[$inst getMaster] getName] }
proc is_repeater {inst} { regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName] }

# Follows a net through repeaters to the next scan input or scan output.
proc next_in_chain {net} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
            return [list flop $inst]
        }
        if {[is_repeater $inst]} {
            set found [next_in_chain [[$inst getFirstOutput] getNet]]
            if {[llength $found]} {
                return $found
            }
        }
    }
    return {}
}

# Spare flops (spare_g<nn>_...) stand off the chains with SE and SI tied,
# which the spare check reads, so they are counted apart here.
set plain_flops 0
set scan_flops  0
set spare_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_g* [$inst getName]]} {
        incr spare_flops [is_scan_flop $inst]
        continue
    }
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
        incr plain_flops
    }
    if {[is_scan_flop $inst]} {
        incr scan_flops
    }
}
check {$plain_flops == 0} "$plain_flops flops without scan"

set lengths {}
set stitched 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set end ""
    while {$net ne "NULL" && $length <= $scan_flops} {
        set found [next_in_chain $net]
        if {![llength $found]} break
        lassign $found kind object
        if {$kind eq "port"} {
            set end $object
            break
        }
        incr length
        set net [[$object findITerm QN] getNet]
    }
    check {$end eq "scan_out\[$chain\]"} "chain $chain runs from scan_in\[$chain\] to scan_out\[$chain\] ($length flops)"
    lappend lengths $length
    incr stitched $length
}
check {$stitched == $scan_flops} "$stitched of $scan_flops scan flops on a chain ($spare_flops spare flops off the chains)"
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
check {$longest - $shortest <= 1} "chains balanced ($shortest to $longest flops)"

# Each scan enable reaches the port through repeaters only.
set scan_en_net [[$block findBTerm scan_en] getNet]
set unreached 0
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst] || [string match spare_g* [$inst getName]]} continue
    set net [[$inst findITerm SE] getNet]
    set depth 0
    while {$net ne "NULL" && $net ne $scan_en_net && $depth < 20} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![is_repeater $driver]} {
            set net "NULL"
            break
        }
        set net [[$driver findITerm A] getNet]
        incr depth
    }
    if {$net ne $scan_en_net} {
        incr unreached
    }
}
check {$unreached == 0} "$unreached scan enables not buffered from scan_en"
set port_loads [llength [$scan_en_net getITerms]]
check {$port_loads <= 2 * $scan_en_fanout} "scan_en drives $port_loads loads through its tree"

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

proc top_of_range {range} {
    return [lindex [split $range -] 1]
}
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
check {[[$tech findLayer [top_of_range $signal_layers]] getRoutingLevel] <= $top_level} \
    "signal layers $signal_layers end at $top_signal_layer or below"
check {[[$tech findLayer [top_of_range $clock_layers]] getRoutingLevel] <= $top_level} \
    "clock layers $clock_layers end at $top_signal_layer or below"

set high_wires 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        if {[[$decoder getLayer] getRoutingLevel] > $top_level} {
            incr high_wires
            break
        }
    }
}
check {$high_wires == 0} "$high_wires signal nets with wires above $top_signal_layer"

set high_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                incr high_pins
            }
        }
    }
}
check {$high_pins == 0} "$high_pins signal pins above $top_signal_layer"

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: FAIL $failures of $checks items in $def_file"
    exit 1
}
puts "check_floorplan: PASS $checks items in $def_file"
exit 0
