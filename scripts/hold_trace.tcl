# -----------------------------------------------------------------------------
# hold_trace.tcl
# Hold buffers of one stage database, and the SRAMs that each one reaches
# -----------------------------------------------------------------------------

# Writes a line per hold buffer: its name, then the SRAM instances that its
# output reaches through other hold buffers, or "-" where it reaches none.
# Hold buffers are the cells that hold repair names hold<n>.

proc give_up {message} {
    puts "hold_trace: FAIL $message"
    exit 1
}

foreach name {HOLD_TRACE_DB HOLD_TRACE_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
set database $::env(HOLD_TRACE_DB)
set output   $::env(HOLD_TRACE_OUT)
if {![file isfile $database]} {
    give_up "no database $database"
}

read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "$database holds no block"
}

proc is_hold_buffer {inst} {
    return [regexp {^hold[0-9]+$} [$inst getName]]
}

set file [open $output w]
set count 0
foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} continue
    incr count
    set queue [list $inst]
    set seen  [dict create]
    set srams [dict create]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue   [lrange $queue 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach sink [$net getITerms] {
                if {[$sink isOutputSignal]} continue
                set load [$sink getInst]
                if {[is_hold_buffer $load]} {
                    if {![dict exists $seen [$load getName]]} {
                        dict set seen [$load getName] 1
                        lappend queue $load
                    }
                } elseif {[[$load getMaster] isBlock]} {
                    dict set srams [$load getName] 1
                }
            }
        }
    }
    set reached [lsort [dict keys $srams]]
    puts $file "[$inst getName]\t[expr {[llength $reached] ? [join $reached ,] : "-"}]"
}
close $file
puts "hold_trace: $count hold buffers in $database"
