# -----------------------------------------------------------------------------
# bus_plan.tcl
# Stations, wires, cells and slack of the bank buses
# -----------------------------------------------------------------------------

proc give_up {message} {
    puts "bus_plan: FAIL $message"
    exit 1
}

set check_name bus_plan
if {[catch {source scripts/open_database.tcl} message]} {
    give_up $message
}
set table_file    [setting_from_env CHECK_TABLE build/checks/bus_plan.tsv]
set instance_file [setting_from_env CHECK_INSTANCES build/checks/bus_plan_instances.txt]

# The signed-off extraction, where given, replaces the one made on opening.
set signed_spef [setting_from_env BUS_PLAN_SPEF ""]
if {$signed_spef ne ""} {
    if {![file isfile $signed_spef]} {
        give_up "no parasitics file $signed_spef"
    }
    read_spef $signed_spef
    set parasitics "read from $signed_spef"
}

# -----------------------------------------------------------------------------
# Register names
# -----------------------------------------------------------------------------

# Names are matched without the escapes of the database. The first group is
# the bank, empty where one return station serves all banks, and the other
# groups name the bit, which pairs a launch register with its station.
set bank_count 8
set bus_registers {
    out {
        bits    72
        launch  {^g_bank\[([0-9]+)\]\.u_bank_queue\.bus_(word|mask)\[([0-9]+)\]}
        station {^g_bank\[([0-9]+)\]\.u_bitmap_bank\.station_(word|mask)_q\[([0-9]+)\]}
    }
    return {
        bits    64
        launch  {^g_bank\[([0-9]+)\]\.u_bitmap_bank\.result\[([0-9]+)\]}
        station {^()u_frontier_merge\.station_q\[([0-9]+)\]}
    }
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
}

foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    set name [string map {\\ {}} [$inst getName]]
    dict for {kind patterns} $bus_registers {
        foreach side {launch station} {
            set match [regexp -inline [dict get $patterns $side] $name]
            if {![llength $match]} continue
            set bit_of($inst) [lrange $match 2 end]
            if {[lindex $match 1] ne ""} {
                lappend ${side}($kind,[lindex $match 1]) $inst
                continue
            }
            for {set bank 0} {$bank < $bank_count} {incr bank} {
                lappend ${side}($kind,$bank) $inst
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Nets between launch and station
# -----------------------------------------------------------------------------

# Nets reachable from the launch registers through logic, up to a depth that
# covers a repeated bus and the OR of the return buses.
set search_depth 24

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc forward_nets {launch_insts} {
    global search_depth
    set reached [dict create]
    set front {}
    foreach inst $launch_insts {
        lappend front {*}[output_nets $inst]
    }
    for {set level 0} {$level < $search_depth && [llength $front]} {incr level} {
        set next {}
        foreach net $front {
            if {[dict exists $reached $net]} continue
            dict set reached $net 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || [is_register [$iterm getInst]]} continue
                lappend next {*}[output_nets [$iterm getInst]]
            }
        }
        set front $next
    }
    return $reached
}

# Walks back from the station inputs inside the forward set. Returns the nets
# and the logic cells that lie between launch and station.
proc bus_path {launch_insts station_insts} {
    set reached [forward_nets $launch_insts]
    set nets  [dict create]
    set cells [dict create]
    set front {}
    foreach inst $station_insts {
        set iterm [$inst findITerm D]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend front [$iterm getNet]
        }
    }
    while {[llength $front]} {
        set front [lassign $front net]
        if {![dict exists $reached $net] || [dict exists $nets $net]} continue
        dict set nets $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] || [is_register $inst]} continue
            dict set cells $inst 1
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend front [$input getNet]
                }
            }
        }
    }
    return [list [dict keys $nets] [dict keys $cells]]
}

proc centre {insts} {
    global dbu
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $insts]
    return [format "%.0f %.0f" [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
}

# Clock arrival at a register, midway between early and late (ps).
proc clock_arrival {inst} {
    global clock_port
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock_port] $text -> early late]} {
        give_up "no arrival of $clock_port at [$inst getName]"
    }
    return [expr {($early + $late) / 2.0}]
}

# Mean distance (um) between the registers of a bit, and the most by which
# the station's clock arrives after the launch register's (ps), over the bits.
proc bit_pairs {launch_insts station_insts} {
    global bit_of dbu
    foreach inst $station_insts {
        set station_of($bit_of($inst)) $inst
    }
    set distance 0.0
    set skew     -1e9
    foreach inst $launch_insts {
        if {![info exists station_of($bit_of($inst))]} {
            give_up "no station register for bit $bit_of($inst) of [$inst getName]"
        }
        set station $station_of($bit_of($inst))
        set from [$inst getBBox]
        set to   [$station getBBox]
        set distance [expr {$distance + (abs([$from xMin] - [$to xMin]) + abs([$from yMin] - [$to yMin])) / double($dbu)}]
        set skew [expr {max($skew, [clock_arrival $station] - [clock_arrival $inst])}]
    }
    return [list [format %.1f [expr {$distance / [llength $launch_insts]}]] [format %.1f $skew]]
}

proc sta_cells {insts} {
    set cells {}
    foreach inst $insts {
        lappend cells [get_cells [$inst getName]]
    }
    return $cells
}

# -----------------------------------------------------------------------------
# Buses
# -----------------------------------------------------------------------------

set table [open $table_file w]
puts $table "# parasitics $parasitics"
puts $table [join {kind bank bits launch_count station_count launch_at station_at distance skew slack nets cells} \t]
dict for {kind patterns} $bus_registers {
    for {set bank 0} {$bank < $bank_count} {incr bank} {
        set bits [dict get $patterns bits]
        foreach side {launch station} {
            if {![info exists ${side}($kind,$bank)]} {
                give_up "bank $bank, $kind bus: no $side registers match [dict get $patterns $side]"
            }
        }
        set launch_insts  $launch($kind,$bank)
        set station_insts $station($kind,$bank)
        foreach side {launch station} {
            set count [llength [set ${side}_insts]]
            if {$count != $bits} {
                give_up "bank $bank, $kind bus: $count $side registers, $bits expected"
            }
        }

        lassign [bus_path $launch_insts $station_insts] nets cells
        if {[llength $nets] < $bits} {
            give_up "bank $bank, $kind bus: only [llength $nets] nets reach the station"
        }

        set paths [find_timing_paths -from [sta_cells $launch_insts] -to [sta_cells $station_insts] \
            -path_delay max -corner [lindex $check_corners 0] -sort_by_slack -group_path_count 1]
        if {![llength $paths]} {
            give_up "bank $bank, $kind bus: no timed path from launch to station"
        }
        set slack [get_property [lindex $paths 0] slack]
        lassign [bit_pairs $launch_insts $station_insts] distance skew

        puts $table [join [list $kind $bank $bits [llength $launch_insts] [llength $station_insts] \
            [centre $launch_insts] [centre $station_insts] $distance $skew [format %.1f $slack] \
            [join [lmap net $nets {$net getName}] " "] \
            [join [lmap inst $cells {format "%s:%s" [$inst getName] [[$inst getMaster] getName]}] " "]] \t]
    }
}
close $table

set instances [open $instance_file w]
foreach inst [$block getInsts] {
    puts $instances "[$inst getName] [[$inst getMaster] getName]"
}
close $instances
puts "bus_plan: read [expr {2 * $bank_count}] buses into $table_file"
