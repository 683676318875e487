# -----------------------------------------------------------------------------
# register_clock_power.tcl
# Register internal power split into clock pin and data
# -----------------------------------------------------------------------------

# Reads the layout, port loads and workload activity that a sign-off power
# run kept in its folder (RUN), and the parasitics in SPEF (the run's TT
# file where it kept one, which it does not after a whole run), and computes the registers'
# internal power twice: with the workload's activity, and with every pin of
# the registers other than the clock held still. The second is the clock
# pins' share.

proc fail {message} {
    puts "register_clock_power: FAIL $message"
    exit 1
}

if {![info exists ::env(RUN)] || ![file isdirectory $::env(RUN)]} {
    fail "RUN names no sign-off run folder"
}
set run    [file normalize $::env(RUN)]
set table  [expr {[info exists ::env(TABLE)] ? $::env(TABLE) : "$run/register_clock_power.tsv"}]

# The libraries are those that the run's power script read.
set libs {}
if {[file exists $run/power/power.tcl]} {
    set script [open $run/power/power.tcl]
    regexp {set ::so::libs \[list ([^\]]*)\]} [read $script] -> libs
    close $script
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$run/parasitics/TT.spef"}]
foreach file [list $run/layout/final.odb $spef $run/power/ports.sdc $run/activity/activity.tcl] {
    if {![file exists $file]} {
        fail "$file is missing"
    }
}
if {![llength $libs]} {
    fail "no library list in $run/power/power.tcl"
}

# -----------------------------------------------------------------------------
# Design and activity
# -----------------------------------------------------------------------------

foreach lib $libs {
    read_liberty $lib
}
read_db $run/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
namespace eval ::so {}
source $run/activity/activity.tcl

# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

proc internal_power {cells} {
    set total 0.0
    foreach cell $cells {
        set total [expr {$total + [lindex [sta::instance_power $cell [sta::cmd_scene]] 0]}]
    }
    return $total
}

set registers [get_cells -hierarchical -filter "ref_name =~ SDF*"]
if {![llength $registers]} {
    fail "no scan registers in the layout"
}
set workload [internal_power $registers]

# The duty is read from the workload's table, since asking the timer for a
# pin's activity between the changes propagates the whole design again.
set held 0
foreach pin [get_pins -of_objects $registers] {
    if {[$pin is_pwr_gnd] || [get_property $pin is_register_clock]} continue
    set name [string map {\\ {} / .} [get_full_name $pin]]
    set duty 0.5
    if {[info exists ::so::activity($name)]} {
        set duty [lindex $::so::activity($name) 1]
    }
    sta::set_power_pin_activity $pin 0 $duty
    incr held
}
set clock_pins [internal_power $registers]
if {!($clock_pins > 0) || $clock_pins > $workload} {
    fail "clock-pin power $clock_pins W against $workload W with the workload"
}

set file [open $table w]
puts $file "registers\tinternal_w\tclock_pins_w\tother_pins_w\theld_pins\tparasitics"
puts $file [join [list [llength $registers] $workload $clock_pins [expr {$workload - $clock_pins}] $held $spef] \t]
close $file
puts [format "register_clock_power: PASS %d registers, internal %.3f mW, clock pins %.3f mW, other pins %.3f mW" \
    [llength $registers] [expr {1e3 * $workload}] [expr {1e3 * $clock_pins}] [expr {1e3 * ($workload - $clock_pins)}]]
