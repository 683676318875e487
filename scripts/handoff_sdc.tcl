# -----------------------------------------------------------------------------
# handoff_sdc.tcl
# Stand-alone constraints and port slack at one corner
# -----------------------------------------------------------------------------

source flow/settings.tcl

proc give_up {message} {
    puts "handoff_sdc: FAIL $message"
    exit 1
}

set mode        [setting_from_env HANDOFF_MODE func]
set corner      [setting_from_env HANDOFF_CORNER ss]
set netlist     [setting_from_env HANDOFF_NETLIST build/views/feu.v]
set spef        [setting_from_env HANDOFF_SPEF ""]
set sdc         [setting_from_env HANDOFF_SDC constraints/$mode.sdc]
set output      [setting_from_env HANDOFF_OUTPUT ""]
set slack_file  [setting_from_env HANDOFF_SLACK ""]

foreach {name file} [list netlist $netlist parasitics $spef constraints $sdc] {
    if {$file eq "" || ![file isfile $file]} {
        give_up "no $name file: '$file'"
    }
}
if {$slack_file eq ""} {
    give_up "HANDOFF_SLACK names no port slack table"
}

# -----------------------------------------------------------------------------
# Corner
# -----------------------------------------------------------------------------

# A timer that keeps a layout database reads the LEF views first, as the
# sign-off does, so that the helper knows the SRAMs as macros and leaves their
# clock pins out of the mean arrival. Without them the mean moves and another
# reference register is chosen, whose early and late arrival can differ by
# several ps.
if {[info commands read_lef] ne ""} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
}

# One corner a session, because with several loaded the fast corner takes the
# slow corner's clock latency. The SRAMs have one view for every corner.
set upper [string toupper $corner]
foreach lib $slow_libs {
    if {![string match *fakeram* $lib]} {
        set lib [string map [list _SS_ _${upper}_] $lib]
    }
    if {![file isfile $lib]} {
        give_up "corner $corner: no library $lib"
    }
    read_liberty $lib
}
read_verilog $netlist
link_design $top_module
read_spef $spef

# -----------------------------------------------------------------------------
# Port delays as read
# -----------------------------------------------------------------------------

# Every port delay that the constraints set is recorded with its clock,
# reference pin and side, then passed on unchanged.
set recorded {}

proc record_delay {command arguments} {
    global recorded
    set clock     ""
    set reference ""
    set sides     {min max}
    set values    {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
            -clock         { set clock [get_name [get_clocks [lindex $arguments [incr index]]]] }
            -reference_pin { set reference [lindex $arguments [incr index]] }
            -max           { set sides max }
            -min           { set sides min }
            -add_delay     {}
            default {
                if {[string match -* $word] && ![string is double -strict $word]} {
                    give_up "$command $word: option not carried into the stand-alone constraints"
                }
                lappend values $word
            }
        }
    }
    if {[llength $values] != 2 || $clock eq ""} {
        give_up "$command $arguments: expected a clock, a delay and ports"
    }
    lassign $values delay ports
    set names [lmap port [get_ports $ports] {get_full_name $port}]
    foreach side $sides {
        lappend recorded [dict create command $command clock $clock reference $reference \
                              side $side delay $delay ports $names]
    }
}

foreach command {set_input_delay set_output_delay} {
    rename ::$command ::recorded_$command
    proc ::$command {args} [format {
        record_delay %1$s $args
        uplevel 1 [list ::recorded_%1$s {*}$args]
    } $command]
}

# The tree is built, so the project's constraints take the port budgets from
# the registers' clock arrival.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {![llength $recorded]} {
    give_up "$sdc sets no port delay"
}

# -----------------------------------------------------------------------------
# Clock arrival
# -----------------------------------------------------------------------------

# Early and late arrival of a clock's rising edge at a pin, in ps.
proc clock_arrival {clock pin} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    set pattern [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock]
    if {![regexp $pattern $text -> early late]} {
        give_up "no arrival of $clock at [get_full_name $pin]: [string trim $text]"
    }
    return [list $early $late]
}

# A delay on a generated clock counts from the edge at the clock's source pin,
# so that arrival is taken off the reference register's.
proc insertion {clock reference} {
    lassign [clock_arrival $clock $reference] early late
    set source_early 0.0
    set source_late  0.0
    set object [get_clocks $clock]
    if {[$object is_generated]} {
        set source [lindex [$object sources] 0]
        lassign [clock_arrival $clock $source] source_early source_late
    }
    return [list [expr {$early - $source_early}] [expr {$late - $source_late}] $source_early $source_late]
}

# -----------------------------------------------------------------------------
# Port slack
# -----------------------------------------------------------------------------

set port_clock {}
foreach entry $recorded {
    foreach name [dict get $entry ports] {
        dict set port_clock $name [dict get $entry clock]
    }
}

# Worst slack of the paths from an input or to an output. A port without a
# timed path (no load, or held by case analysis) gets none, where the pin's
# own slack property would give minus its arrival.
proc worst_slack {port side} {
    set from_or_to [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set worst none
    foreach path [find_timing_paths $from_or_to $port -path_delay $side -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set table [open $slack_file w]
puts $table [join {port direction clock setup hold} \t]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![dict exists $port_clock $name]} continue
    puts $table [join [list $name [get_property $port direction] [dict get $port_clock $name] \
        [worst_slack $port max] [worst_slack $port min]] \t]
}
close $table
puts "handoff_sdc: $mode $upper slack of [dict size $port_clock] ports from $sdc into $slack_file"

if {$output eq ""} {
    exit
}

# -----------------------------------------------------------------------------
# Stand-alone constraints
# -----------------------------------------------------------------------------

# Ports named by bus where a delay covers every bit.
foreach port [get_ports *] {
    set name [get_full_name $port]
    regexp {^([^\[]+)} $name -> base
    dict lappend bus_bits $base $name
}

proc port_list {names} {
    global bus_bits
    set by_bus {}
    foreach name $names {
        regexp {^([^\[]+)} $name -> base
        dict lappend by_bus $base $name
    }
    set words {}
    dict for {base members} $by_bus {
        set bits [dict get $bus_bits $base]
        if {[llength $bits] > 1 && [llength [lsort -unique $members]] == [llength $bits]} {
            lappend words "$base\[*\]"
        } else {
            lappend words {*}$members
        }
    }
    return $words
}

# The lines above the helper's source line are plain SDC and are kept. The
# port delays below it are written again as numbers.
set source_file [open $sdc]
set kept {}
set banner 1
while {[gets $source_file line] >= 0} {
    if {[regexp {^\s*source\s} $line]} break
    if {$banner && [string match #* $line]} continue
    set banner 0
    lappend kept [regsub -all {\m(\w+)\.sdc\M} $line "${top_module}_\\1_$corner.sdc"]
}
close $source_file
while {[llength $kept] && [string trim [lindex $kept end]] eq ""} {
    set kept [lrange $kept 0 end-1]
}

set insertions {}
foreach entry $recorded {
    set key [list [dict get $entry clock] [dict get $entry reference]]
    if {[dict get $entry reference] ne "" && ![dict exists $insertions $key]} {
        dict set insertions $key [insertion {*}$key]
    }
}

set rule "# [string repeat - 77]"
set sdc_file [open $output w]
puts $sdc_file $rule
puts $sdc_file "# [file tail $output]"
puts $sdc_file "# Stand-alone $mode constraints of $top_module at $upper"
puts $sdc_file $rule
puts $sdc_file "# Written by scripts/handoff_sdc.tcl from $sdc, $netlist and $spef"
puts $sdc_file [join $kept \n]
puts $sdc_file "\nset_propagated_clock \[all_clocks\]\n"
puts $sdc_file "$rule\n# Clock insertion at $upper\n$rule\n"
puts $sdc_file "# Port budgets count from the clock's arrival at a register near the mean"
puts $sdc_file "# of its tree. That arrival (ps) is added to each budget below."
puts $sdc_file "#"
puts $sdc_file [format "#   %-9s %9s %9s %9s %9s  %s" clock early late "source e" "source l" register]
dict for {key figures} $insertions {
    lassign $key clock reference
    lassign $figures early late source_early source_late
    puts $sdc_file [format "#   %-9s %9.3f %9.3f %9.3f %9.3f  %s" $clock $early $late \
        $source_early $source_late [get_full_name $reference]]
}
set generated 0
foreach clock [all_clocks] {
    if {[$clock is_generated]} {
        set generated 1
    }
}
if {$generated} {
    puts $sdc_file "#\n# A generated clock's delays count from its source pin, whose arrival is"
    puts $sdc_file "# given under source and is already taken off early and late."
}
puts $sdc_file "\n$rule\n# Port delays\n$rule\n"

foreach entry $recorded {
    dict with entry {
        set offset 0.0
        if {$reference ne ""} {
            lassign [dict get $insertions [list $clock $reference]] early late
            set offset [expr {$side eq "max" ? $late : $early}]
        }
        set value [expr {$command eq "set_input_delay" ? $delay + $offset : $delay - $offset}]
        puts $sdc_file [format "%-16s -clock %-7s -%s %9.3f \[get_ports {%s}\]" $command $clock $side \
            $value [join [port_list $ports]]]
    }
}
close $sdc_file
puts "handoff_sdc: wrote [llength $recorded] port delays at $upper into $output"
