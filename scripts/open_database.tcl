# -----------------------------------------------------------------------------
# open_database.tcl
# Layout database opened for timing at named corners
# -----------------------------------------------------------------------------

source flow/route_settings.tcl

set clock_port    clk
set database_file [setting_from_env CHECK_DB ""]
set check_corners [setting_from_env CHECK_CORNERS ss]
set check_threads [setting_from_env CHECK_THREADS 2]

if {$database_file eq "" || ![file exists $database_file]} {
    error "no layout database: CHECK_DB is '$database_file'"
}

# -----------------------------------------------------------------------------
# Libraries by corner
# -----------------------------------------------------------------------------

# Other corners take the SS list with the corner's own files. The SRAMs have
# a typical view only, which serves every corner.
proc corner_library_list {corner} {
    global slow_libs lib_dir
    set upper [string toupper $corner]
    set result {}
    foreach lib $slow_libs {
        if {[string match *fakeram* $lib] || $upper eq "SS"} {
            lappend result $lib
            continue
        }
        regsub {_SS_nldm_[0-9A-Z]+} [file tail $lib] "_${upper}_nldm_*" pattern
        set found [glob -nocomplain $lib_dir/$pattern]
        if {[llength $found] != 1} {
            error "corner $corner: [llength $found] files match $pattern"
        }
        lappend result [lindex $found 0]
    }
    return $result
}

set_thread_count $check_threads
define_corners {*}$check_corners
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach corner $check_corners {
    foreach lib [corner_library_list $corner] {
        read_liberty -corner $corner $lib
    }
}
read_db $database_file

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Clock network
# -----------------------------------------------------------------------------

proc is_repeater {master_name} {
    return [regexp {^(BUF|HB|INV|CKINV)} $master_name]
}

# Walks the clock from a net down to its sinks and returns a dict with the
# counts of tree buffers, clock gates and sinks. The walk passes through clock
# gates but stops at the nets named in stop_nets, where another clock begins.
proc clock_network {net {stop_nets {}}} {
    set buffers 0
    set gates   0
    set sinks   0
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set gate   [string match ICG* $master]
            if {!$gate && ![is_repeater $master]} {
                incr sinks
                continue
            }
            set outputs {}
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend outputs [$output getNet]
                }
            }
            if {$gate} {
                set other_clock 0
                foreach output $outputs {
                    if {[$output getName] in $stop_nets} {
                        set other_clock 1
                    }
                }
                if {$other_clock} continue
                incr gates
            } else {
                incr buffers
            }
            lappend pending {*}$outputs
        }
    }
    return [dict create buffers $buffers gates $gates sinks $sinks]
}

set clock_bterm [$block findBTerm $clock_port]
if {$clock_bterm eq "NULL" || [$clock_bterm getNet] eq "NULL"} {
    error "no net on the clock port $clock_port"
}
set core_clock_network [clock_network [$clock_bterm getNet]]
set clock_tree_built   [expr {[dict get $core_clock_network buffers] > 0}]

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

set ::clock_tree_built $clock_tree_built
read_sdc $sdc_file
if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

source $platform_dir/setRC.tcl
foreach {layer resistance} $upper_layer_rc {
    set_layer_rc -layer $layer -resistance $resistance
}
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

set routed_nets 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed_nets
    }
}
# The extraction reaches timing only through a SPEF file, so it is written
# and read back.
if {$routed_nets > 0} {
    set spef_file [setting_from_env CHECK_SPEF build/checks/$check_name.spef]
    file mkdir [file dirname $spef_file]
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef_file
    read_spef $spef_file
    set parasitics "extracted from $routed_nets routed nets"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "database $database_file: [llength [$block getInsts]] instances, parasitics $parasitics"
