# -----------------------------------------------------------------------------
# recover.tcl
# LVT and SLVT logic moved to RVT where setup slack allows
# -----------------------------------------------------------------------------

# Sourced by cts.tcl after the setup repair. In this kit an RVT cell draws
# less internal power than its LVT and SLVT twins at TT, besides leaking
# less. Cells whose worst setup slack at SS exceeds each threshold in turn
# move to RVT, and timing is updated between the rounds, so that a path
# gives up slack in steps. The clock tree, the gates and the registers keep
# their cells.
proc worst_output_slack {inst} {
    set worst Inf
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set recovered 0
foreach threshold $vt_recover_slack_ps {
    set moved 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base vt]} continue
        if {[regexp $clock_gate_pattern $master] || [regexp {^(SDF|DFF|DHL|DLL)} $master]} continue
        if {[regexp {^clkbuf_|_clock_buffer$} [$inst getName]]} continue
        if {[worst_output_slack $inst] <= $threshold} continue
        if {[$db findMaster ${base}_ASAP7_75t_R] eq "NULL"} continue
        replace_cell [$inst getName] ${base}_ASAP7_75t_R
        incr moved
    }
    incr recovered $moved
    puts [format "vt recovery: %d cells to RVT above %s ps of setup slack" $moved $threshold]
}
repair_timing -setup -setup_margin $setup_margin
puts "vt recovery: $recovered cells to RVT"
