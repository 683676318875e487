# -----------------------------------------------------------------------------
# route_settings.tcl
# Settings of the stages after placement
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set route_dir [setting_from_env ROUTE_DIR build/route]
set sdc_file  [file normalize $sdc_file]

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------

# Setup is repaired at SS and hold at FF. The SRAMs have a typical view only,
# so the same file serves both corners and the SDC derates it by 10%.
set corners {ss ff}
set corner_libs(ss) $slow_libs
set corner_libs(ff) {}
foreach lib $slow_libs {
    if {[string match *fakeram* $lib]} {
        lappend corner_libs(ff) $lib
    } else {
        lappend corner_libs(ff) [string map {_SS_ _FF_} $lib]
    }
}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

set clock_wire_layer   M5
set clock_root_buffer  BUFx12f_ASAP7_75t_L
set clock_buffers      {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew     30
set clock_cluster_size 24

# Branches of the tree with at least this many registers are balanced by
# buffer size, latest first, until none is later than its earliest sibling
# by more than the limit (ps).
set branch_buffers       {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set branch_min_registers 500
set branch_balance_ps    4.0
set branch_rounds        4

# The SRAM clock pins are hung on the register tree this far ahead of the
# registers that drive their inputs, which buys their 50 ps of hold. A tap is
# looked for within the reach (um), and its delay to the pin is first taken
# as the buffer's plus a share for each um of wire (ps).
set sram_clock_pin     clk
set sram_clock_lead    50
set sram_tap_reach     90.0
set sram_tap_delay     15
set sram_wire_delay    0.6

# After the taps, a gate whose registers arrive later than the mean register
# by more than gate_late_ps (ps) gets gate_strong_cell. 0 leaves the gates.
set gate_late_ps       0
set gate_strong_cell   ICGx3
set gate_rounds        3
# With clock_leaf_sizing on, each buffer that drives register clock pins
# alone is sized anew from clock_leaf_cells, slowest first, and grows one cell
# a round while its registers arrive later than on the builder's cell by more
# than the tolerance (ps) or see edges slower than the limit (ps) at SS. The
# slow hold buffers head the list, because behind a gate even BUFx2 left the
# group early, the gate being faster with the lighter load.
set clock_leaf_sizing       0
set clock_leaf_cells        {HB2xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_R
                             BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L
                             BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
                             BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_leaf_tolerance_ps 3.0
set clock_leaf_slew_ps      80.0

# With scan_restitch on, the chains are stitched again behind the tree, in
# bins of clock arrival no wider than scan_arrival_bin_ps, latest first.
set scan_restitch          0
set scan_arrival_bin_ps    6.0

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

set setup_margin       20
set hold_margin        15
set max_utilization    75
# Cells that the hold repair may insert besides the buffers that the other
# repairs use; they are usable only during the hold repair. Empty leaves the
# choice to the repair among those buffers.
set hold_cells         {}
# Setup slack thresholds (ps), in turn, above which LVT and SLVT logic moves
# to RVT after the tree's setup repair. Empty leaves it off.
set vt_recover_slack_ps {}

# The routed design's ECO repairs hold at FF to this margin on the flow's own
# extraction. Sign-off read FF hold 2.5 and 2.6 ps worse than the flow's last
# stage (r06, r08), and flat timing at a top can read hold inside a block
# some 6 ps worse than the block alone, so the margin covers both (ps).
set eco_setup_margin   20
set eco_hold_margin    10

# Slew and load are repaired with a margin (%) on the routed design, because
# the scan-enable nets of one trial layout read 325 ps at sign-off against
# the 320 ps limit while the flow saw none over (r10).
set eco_slew_margin    20
set eco_cap_margin     20

# 1: the same repair runs once more behind the hold repairs, which can
# leave a downsized driver over the limit. Off for releases 1.0 to 1.3.
set eco_slew_after_hold 0

# On the extracted wires the ECO slows a branch that arrives ahead of its
# latest sibling by more than branch_balance_ps, one buffer size a round.
set eco_branch_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
                        BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set eco_branch_rounds  6
# With a window (ps) above 0, the ECO also moves each sized leaf one cell a
# round towards the mean register arrival, up to eco_leaf_rounds rounds.
set eco_leaf_window_ps 0
set eco_leaf_rounds    4
# With a limit above 0 (ps), the ECO then brings the skew between flops of
# the core clock at SS under it, as the clock report measures it, in up to
# eco_skew_rounds single-cell steps (flow/clock_skew.tcl).
set eco_skew_limit_ps  0
set eco_skew_rounds    40
# The same on the placed wires in the tree stage, and on the global routes,
# each ahead of the stage's repairs.
set tree_skew_limit_ps  0
set tree_skew_rounds    40
set route_skew_limit_ps 0
set route_skew_rounds   40

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# Share of each layer's tracks kept back from the global router. M2 and M3
# lose the most, because pin access and the M2 rails crowd them there, and
# the congestion report of the placed design shows no hot spot above M4.
set layer_adjustments {
    M2  0.50
    M3  0.35
    M4  0.25
    M5  0.20
    M6  0.20
    M7  0.20
}
set congestion_iterations 100

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

set route_iterations   64
set route_time_limit   5400
set route_threads      [setting_from_env ROUTE_THREADS $thread_count]

# -----------------------------------------------------------------------------
# Finish
# -----------------------------------------------------------------------------

# Plain fillers only: decaps added after routing can break spacing to wires.
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set netlist_skip_cells {TAPCELL_* FILLER*}

# -----------------------------------------------------------------------------
# Design loading
# -----------------------------------------------------------------------------

# A database with a clock tree reads the SDC with the port budgets taken from
# the tree's mean arrival, and times propagated clocks.
proc open_stage {database {tree_built 1}} {
    global tech_lef cell_lefs macro_lefs corners corner_libs sdc_file
    global platform_dir upper_layer_rc signal_layers clock_layers
    global dont_use_cells thread_count

    set_thread_count $thread_count
    define_corners {*}$corners
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach corner $corners {
        foreach lib $corner_libs($corner) {
            read_liberty -corner $corner $lib
        }
    }
    read_db $database
    set ::clock_tree_built $tree_built
    read_sdc $sdc_file
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }

    source $platform_dir/setRC.tcl
    foreach {layer resistance} $upper_layer_rc {
        set_layer_rc -layer $layer -resistance $resistance
    }
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_dont_use $dont_use_cells
}

# Worst setup and hold at SS and FF, in ps, printed for the run table.
proc report_corners {stage} {
    set ss [sta::find_scene ss]
    set ff [sta::find_scene ff]
    puts [format "%s: setup SS wns %.1f tns %.1f, hold FF wns %.1f tns %.1f, hold SS wns %.1f, setup FF wns %.1f (ps)" $stage \
        [expr {1e12 * [sta::worst_slack_scene $ss max]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $ss max]}] \
        [expr {1e12 * [sta::worst_slack_scene $ff min]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $ff min]}] \
        [expr {1e12 * [sta::worst_slack_scene $ss min]}] \
        [expr {1e12 * [sta::worst_slack_scene $ff max]}]]
}

# Hold repair to a margin (ps) at FF, with the hold cells usable during it.
proc repair_hold {margin} {
    global hold_cells max_utilization
    if {[llength $hold_cells]} {
        unset_dont_use $hold_cells
    }
    repair_timing -hold -hold_margin $margin -max_utilization $max_utilization
    if {[llength $hold_cells]} {
        set_dont_use $hold_cells
    }
}

# Violations left in a report of the detailed router.
proc drc_count {report} {
    set count 0
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $file
    return $count
}

# Arrivals at the register clock pins below a tree net, through clock gates,
# and the branches of the tree below it with theirs.
proc branch_arrivals {net} {
    global clock_buffers clock_root_buffer branch_buffers eco_branch_buffers
    global branch_min_registers branches clock_port
    set arrivals {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$inst findITerm GCLK] ne "NULL"} {
            set below [[$inst findITerm GCLK] getNet]
        } elseif {$master in [concat $clock_buffers $clock_root_buffer $branch_buffers $eco_branch_buffers]} {
            set below [[$inst findITerm Y] getNet]
        } else {
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {[llength $pin] && ![[$inst getMaster] isBlock] && [get_property $pin is_register_clock] &&
                $clock_port in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
                lappend arrivals [get_property $pin arrival_max_rise]
            }
            continue
        }
        if {$below eq "NULL"} continue
        set sub [branch_arrivals $below]
        if {[llength $sub] >= $branch_min_registers && [$inst findITerm Y] ne "NULL"} {
            dict lappend branches [$net getName] [list $inst [expr {[tcl::mathop::+ {*}$sub] / [llength $sub]}]]
        }
        lappend arrivals {*}$sub
    }
    return $arrivals
}

# -----------------------------------------------------------------------------
# Speed grade
# -----------------------------------------------------------------------------

if {$grade_dir ne ""} {
    source $grade_dir/route_settings.tcl
}
