# -----------------------------------------------------------------------------
# clock_report.tcl
# Insertion delay and skew of each clock by corner
# -----------------------------------------------------------------------------

proc give_up {message} {
    puts "clock_report: FAIL $message"
    exit 1
}

set check_name clock_report
if {[catch {source scripts/open_database.tcl} message]} {
    give_up $message
}

set report_file [setting_from_env CHECK_REPORT build/checks/clock_report.rst]

# -----------------------------------------------------------------------------
# Bounds
# -----------------------------------------------------------------------------

set bound_corner     [setting_from_env CHECK_BOUND_CORNER ""]
set max_insertion_ps [setting_from_env CHECK_MAX_INSERTION_PS ""]
set max_skew_ps      [setting_from_env CHECK_MAX_SKEW_PS ""]
if {$bound_corner ni $check_corners || ![string is double -strict $max_insertion_ps] ||
        ![string is double -strict $max_skew_ps]} {
    give_up "bounds not set: corner '$bound_corner' of '$check_corners', insertion '$max_insertion_ps',\
        skew '$max_skew_ps'"
}

if {!$clock_tree_built} {
    give_up "$database_file has no clock tree: $clock_port drives [dict get $core_clock_network sinks] sinks directly"
}

# -----------------------------------------------------------------------------
# Tree of each clock
# -----------------------------------------------------------------------------

set clock_names [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach clock $clock_names {
    set nets {}
    foreach source [get_property [get_clocks $clock] sources] {
        set name [get_full_name $source]
        if {[$block findBTerm $name] ne "NULL"} {
            lappend nets [[$block findBTerm $name] getNet]
        } else {
            set split [string last / $name]
            set inst  [$block findInst [string range $name 0 [expr {$split - 1}]]]
            if {$inst eq "NULL"} {
                give_up "clock $clock: source $name is not in the database"
            }
            lappend nets [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
        }
    }
    set source_nets($clock) $nets
}

# A clock's walk stops where another clock begins, at the bus clock's gate.
foreach clock $clock_names {
    set stop_nets {}
    foreach other $clock_names {
        if {$other ne $clock} {
            lappend stop_nets {*}[lmap net $source_nets($other) {$net getName}]
        }
    }
    set tree_buffers($clock) 0
    set tree_gates($clock)   0
    set tree_sinks($clock)   0
    foreach net $source_nets($clock) {
        set network [clock_network $net $stop_nets]
        incr tree_buffers($clock) [dict get $network buffers]
        incr tree_gates($clock)   [dict get $network gates]
        incr tree_sinks($clock)   [dict get $network sinks]
    }
    if {$tree_buffers($clock) == 0} {
        give_up "clock $clock has no tree: $tree_sinks($clock) sinks hang on its source"
    }
}

# -----------------------------------------------------------------------------
# Latency and skew
# -----------------------------------------------------------------------------

# Derates and uncertainty are taken off, so that the figures are the tree's
# own delays and not the margins that the sign-off adds to them.
unset_timing_derate
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]

proc report_text {command} {
    with_output_to_variable text $command
    return $text
}

proc worst_skew {clock corner check} {
    set text [report_text [list report_clock_skew -$check -clock $clock -corner $corner -digits 1]]
    if {![regexp "source latency (\\S+).*target latency (\\S+).*\\s(-?\[0-9.\]+) $check skew" \
            $text -> source target skew]} {
        give_up "clock $clock, corner $corner: $check skew report not read:\n$text"
    }
    return [list $skew $source $target]
}

proc pair_line {clock corner check found} {
    lassign $found skew source target
    return [format "%-8s %-3s %-6s %6s ps  %s to %s" $clock [string toupper $corner] $check $skew $source $target]
}

set all_pairs {}
foreach clock $clock_names {
    foreach corner $check_corners {
        set latency [report_text [list report_clock_latency -clock $clock -corner $corner -digits 1]]
        if {![regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\n} $latency -> earliest latest]} {
            give_up "clock $clock, corner $corner: latency report not read:\n$latency"
        }
        set insertion($clock,$corner) [list $earliest $latest]
        foreach check {setup hold} {
            lappend all_pairs [pair_line $clock $corner $check [worst_skew $clock $corner $check]]
        }
    }
}

# The SRAM clock pins are hung ahead of their registers on purpose, and the
# clock gates sit above the leaf buffers, so their checks are switched off
# before the skew between flops is measured.
set_disable_timing -from clk [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_disable_timing -from CLK -to ENA $clock_gates
set_disable_timing -from CLK -to SE  $clock_gates

set rows       {}
set flop_pairs {}
foreach clock $clock_names {
    foreach corner $check_corners {
        foreach check {setup hold} {
            set found [worst_skew $clock $corner $check]
            set ${check}_skew [lindex $found 0]
            lappend flop_pairs [pair_line $clock $corner $check $found]
        }
        lappend rows [list $clock [string toupper $corner] $tree_sinks($clock) $tree_buffers($clock) \
            $tree_gates($clock) {*}$insertion($clock,$corner) $setup_skew $hold_skew]
    }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

set summary    {}
set violations {}
foreach row $rows {
    lassign $row clock corner sinks buffers gates earliest latest setup_skew hold_skew
    if {$corner ne [string toupper $bound_corner]} continue
    lappend summary "$clock $corner insertion $latest ps, skew $setup_skew and $hold_skew ps"
    if {$latest > $max_insertion_ps} {
        lappend violations "$clock $corner insertion $latest ps over $max_insertion_ps ps"
    }
    foreach check {setup hold} skew [list $setup_skew $hold_skew] {
        if {abs($skew) > $max_skew_ps} {
            lappend violations "$clock $corner $check skew $skew ps over $max_skew_ps ps"
        }
    }
}

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

set columns {Clock Corner Sinks Buffers Gates {Earliest (ps)} {Latest (ps)} {Setup skew (ps)} {Hold skew (ps)}}
set widths  {}
foreach column $columns {
    lappend widths [expr {max([string length $column], 8)}]
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
proc table_line {widths values} {
    set cells {}
    foreach width $widths value $values {
        lappend cells [format "%-${width}s" $value]
    }
    return [string trimright [join $cells "  "]]
}

file mkdir [file dirname $report_file]
set output [open $report_file w]
puts $output "Clock insertion delay (rising edge at the sinks) and skew between flops"
puts $output "joined by a path, from $database_file with parasitics"
puts $output "$parasitics. The bounds at [string toupper $bound_corner] are $max_insertion_ps ps of insertion"
puts $output "delay and $max_skew_ps ps of skew."
puts $output ""
puts $output $rule
puts $output [table_line $widths $columns]
puts $output $rule
foreach row $rows {
    puts $output [table_line $widths $row]
}
puts $output $rule
puts $output ""
puts $output "The worst skew between flops lies between these clock pins."
puts $output ""
puts $output "::"
puts $output ""
foreach pair $flop_pairs {
    puts $output "    $pair"
}
puts $output ""
puts $output "With the SRAM and clock-gate pins counted, the worst skew lies here."
puts $output ""
puts $output "::"
puts $output ""
foreach pair $all_pairs {
    puts $output "    $pair"
}
close $output

puts [exec cat $report_file]
if {[llength $violations]} {
    puts "clock_report: FAIL [join $violations {; }]"
    exit 1
}
puts "clock_report: PASS [join $summary {; }] (bounds $max_insertion_ps and $max_skew_ps ps)"
