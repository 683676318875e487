# -----------------------------------------------------------------------------
# shift_coverage.tcl
# Setup and hold checks on every scan input in shift
# -----------------------------------------------------------------------------

proc give_up {message} {
    puts "shift_coverage: FAIL $message"
    exit 1
}

if {[catch {source flow/route_settings.tcl} message]} {
    give_up $message
}

set database_file [setting_from_env CHECK_DB ""]
set spef_file     [setting_from_env CHECK_SPEF ""]
set shift_sdc     [setting_from_env CHECK_SDC ""]
set corner        [string toupper [setting_from_env CHECK_CORNER ss]]
set check_threads [setting_from_env CHECK_THREADS 2]

foreach {name file} [list CHECK_DB $database_file CHECK_SDC $shift_sdc] {
    if {$file eq "" || ![file exists $file]} {
        give_up "$name is '$file', which is no file"
    }
}
if {$spef_file eq ""} {
    give_up "CHECK_SPEF names no file for the extraction"
}

# -----------------------------------------------------------------------------
# Libraries of the corner
# -----------------------------------------------------------------------------

# The layout's own corner lists, which name one file for each library.
set corner_name [string tolower $corner]
if {![info exists corner_libs($corner_name)]} {
    give_up "corner $corner is none of the layout's corners ([join $corners {, }])"
}
set timing_libs $corner_libs($corner_name)

# -----------------------------------------------------------------------------
# Layout and parasitics
# -----------------------------------------------------------------------------

set_thread_count $check_threads
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $timing_libs {
    read_liberty $lib
}

# A DEF serves timers that can't read the layout tool's database.
if {[file extension $database_file] eq ".def"} {
    read_def $database_file
} else {
    read_db $database_file
}

# The routed wires are extracted as for sign-off's timing and read back,
# since the extraction reaches timing only through a file.
set block [ord::get_db_block]
set routed_nets 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed_nets
    }
}
if {$routed_nets == 0} {
    give_up "$database_file has no routed nets"
}

# A later corner reads the file that the first one wrote for this layout.
if {[setting_from_env CHECK_SPEF_READ 0]} {
    if {![file isfile $spef_file] || [file mtime $spef_file] < [file mtime $database_file]} {
        give_up "$spef_file is missing or older than $database_file"
    }
} else {
    source $platform_dir/setRC.tcl
    foreach {layer resistance} $upper_layer_rc {
        set_layer_rc -layer $layer -resistance $resistance
    }
    file mkdir [file dirname $spef_file]
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef_file
}
read_spef $spef_file

# -----------------------------------------------------------------------------
# Shift constraints
# -----------------------------------------------------------------------------

# The port budgets count from the tree's mean arrival.
set ::clock_tree_built 1
if {[catch {read_sdc $shift_sdc} message]} {
    give_up "$shift_sdc not read: $message"
}
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Checks at the scan inputs
# -----------------------------------------------------------------------------

proc is_timed {slack} {
    return [expr {[string is double -strict $slack] && abs($slack) < 1e20}]
}

set scan_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] \
                     -filter "lib_pin_name == SI"]
if {![llength $scan_inputs]} {
    give_up "no SDFH scan input in $database_file"
}

# A scan input tied to a constant (a spare flop's, tied low through its
# group's tie cell) has nothing to time, and is counted apart.
proc is_tied {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return 0
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
            return 1
        }
    }
    return 0
}

set tied_count  0
set setup_count 0
set hold_count  0
set both_count  0
set worst_setup 1e30
set worst_hold  1e30
set untimed     {}
foreach pin $scan_inputs {
    if {[is_tied $pin]} {
        incr tied_count
        continue
    }
    set setup_slack [get_property $pin slack_max]
    set hold_slack  [get_property $pin slack_min]
    set timed 1
    if {[is_timed $setup_slack]} {
        incr setup_count
        set worst_setup [expr {min($worst_setup, $setup_slack)}]
    } else {
        set timed 0
    }
    if {[is_timed $hold_slack]} {
        incr hold_count
        set worst_hold [expr {min($worst_hold, $hold_slack)}]
    } else {
        set timed 0
    }
    if {$timed} {
        incr both_count
    } else {
        lappend untimed [get_full_name $pin]
    }
}

set driven_count [expr {[llength $scan_inputs] - $tied_count}]
puts "shift coverage: $both_count of $driven_count driven scan inputs timed (setup $setup_count, hold $hold_count),\
    $tied_count tied to a tie cell"
if {$driven_count == 0} {
    give_up "every scan input in $database_file is tied"
}
puts [format "shift slack at %s: worst setup %.1f ps, worst hold %.1f ps over all endpoints, at the scan inputs %.1f and %.1f ps" \
    $corner [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}] $worst_setup $worst_hold]

if {[llength $untimed]} {
    give_up "[llength $untimed] scan inputs lack a setup or hold check with $shift_sdc, such as\
        [join [lrange [lsort $untimed] 0 2] {, }]"
}
puts "shift_coverage: PASS"
