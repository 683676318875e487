# -----------------------------------------------------------------------------
# eco_change.tcl
# SWEEP_EMPTY functional ECO on the routed database
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] route_settings.tcl]

set start_db       [setting_from_env ECO_START      build/route/final.odb]
set scan_order_in  [setting_from_env ECO_SCAN_ORDER build/pnr/scan_chains.txt]
set reference      [setting_from_env ECO_REFERENCE  build/eco/syn/feu.v]
open_stage $start_db

set start_time [clock seconds]
set block [ord::get_db_block]
set eco_log_prefix "eco change"

# -----------------------------------------------------------------------------
# Start state
# -----------------------------------------------------------------------------

# The start wires are extracted before any edit, since the extractor refuses
# a net whose pins no longer match its wires.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $route_dir/eco_start.spef
read_spef  $route_dir/eco_start.spef
report_corners "$eco_log_prefix start"

# Fillers are taken out and placed again at the end, around the new cells.
set fillers 0
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
puts "$eco_log_prefix: $fillers fillers removed"

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Registers by their RTL name: synthesis appends a cell-type suffix after '$'
# and the database escapes brackets.
set registers [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm QN] eq "NULL"} continue
    set name [string map {\\ ""} [$inst getName]]
    set dollar [string first "\$" $name]
    if {$dollar > 0} {
        set name [string range $name 0 [expr {$dollar - 1}]]
    }
    dict set registers $name $inst
}

proc register {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "eco: register $name not found"
    }
    return [dict get $registers $name]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: [$inst getName]/$pin has no net"
    }
    return [$iterm getNet]
}

# An input port's net after its input buffer, where it has one.
proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "eco: port $name not found"
    }
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            return [pin_net $inst Y]
        }
    }
    return $net
}

# -----------------------------------------------------------------------------
# Signals joined
# -----------------------------------------------------------------------------

set signals [dict create]
dict set signals core_pin_n     [pin_net [register u_clock_reset.core_reset_pin] QN]
dict set signals core_stage0_n  [pin_net [register {u_clock_reset.core_reset_stage[0]}] QN]
dict set signals core_stage1_n  [pin_net [register {u_clock_reset.core_reset_stage[1]}] QN]
dict set signals bus_pin_n      [pin_net [register u_clock_reset.bus_reset_pin] QN]
dict set signals bus_stage_n    [pin_net [register u_clock_reset.bus_reset_stage] QN]
dict set signals state0_n       [pin_net [register {u_level_sweep.state_q[0]}] QN]
dict set signals state1_n       [pin_net [register {u_level_sweep.state_q[1]}] QN]
dict set signals next0          [pin_net [register {u_level_sweep.state_q[0]}] D]
dict set signals next1          [pin_net [register {u_level_sweep.state_q[1]}] D]
dict set signals clear_pass_n   [pin_net [register u_level_sweep.clear_pass_q] QN]
dict set signals sent_n         [pin_net [register u_frontier_merge.frontier_sent] QN]
dict set signals arready_n      [pin_net [register u_csr_axi.s_axi_arready] QN]
dict set signals arvalid        [port_net s_axi_arvalid]
for {set bit 2} {$bit < 12} {incr bit} {
    dict set signals araddr$bit [port_net "s_axi_araddr\[$bit\]"]
}
set read_register [register {u_csr_axi.s_axi_rdata[5]}]
dict set signals read5_old      [pin_net $read_register D]

set joined_nets [dict values $signals]
dict for {name net} $signals {
    puts [format "%s: %-14s %s" $eco_log_prefix $name [$net getName]]
}

# -----------------------------------------------------------------------------
# New cells
# -----------------------------------------------------------------------------

# The new registers take their names from the patched synthesis, as every
# register of the layout does.
set file [open $reference]
set reference_text [read $file]
close $file
proc reference_register {name} {
    global reference reference_text
    if {![regexp "\\\\([string map {. \\. [ \\[ ] \\]} $name]\\\$\\S*)" $reference_text -> found]} {
        error "eco: register $name not found in $reference"
    }
    return $found
}
set seen_name  [reference_register u_level_sweep.record_seen_q]
set empty_name [reference_register u_level_sweep.sweep_empty]
unset reference_text

# Each row: instance, master, then pin and signal pairs. The gates follow
# doc/eco.rst section 2.2.
set cells [list \
    $seen_name                   SDFHx1_ASAP7_75t_R    {D seen_next  QN seen_n} \
    $empty_name                  SDFHx1_ASAP7_75t_R    {D empty_next QN empty_n} \
    eco_core_reset               NOR3xp33_ASAP7_75t_R  {A core_pin_n B core_stage0_n C core_stage1_n Y core_reset} \
    eco_idle                     AND2x2_ASAP7_75t_R    {A state0_n B state1_n Y idle} \
    eco_not_taken                OAI21xp5_ASAP7_75t_R  {A1 next0 A2 next1 B idle Y not_taken} \
    eco_clear_pass               INVx1_ASAP7_75t_R     {A clear_pass_n Y clear_pass} \
    eco_pass_end                 NOR5xp2_ASAP7_75t_R   {A state0_n B state1_n C clear_pass D next0 E next1 Y pass_end} \
    eco_pass_end_n               OR5x1_ASAP7_75t_R     {A state0_n B state1_n C clear_pass D next0 E next1 Y pass_end_n} \
    eco_seen_or_sent             NAND2xp5_ASAP7_75t_R  {A seen_n B sent_n Y seen_or_sent} \
    eco_seen_next                AND3x1_ASAP7_75t_R    {A not_taken B core_reset C seen_or_sent Y seen_next} \
    eco_empty                    INVx1_ASAP7_75t_R     {A empty_n Y empty} \
    eco_unseen_kept              AND2x2_ASAP7_75t_R    {A seen_n B core_reset Y unseen_kept} \
    eco_empty_kept               AND2x2_ASAP7_75t_R    {A empty B core_reset Y empty_kept} \
    eco_empty_next               AO33x2_ASAP7_75t_R    {A1 pass_end A2 unseen_kept A3 not_taken B1 pass_end_n B2 empty_kept B3 not_taken Y empty_next} \
    eco_address_high             NOR5xp2_ASAP7_75t_R   {A araddr11 B araddr10 C araddr9 D araddr8 E araddr7 Y address_high} \
    eco_address_low              NOR4xp25_ASAP7_75t_R  {A araddr6 B araddr5 C araddr4 D araddr3 Y address_low} \
    eco_bus_ready                NOR3xp33_ASAP7_75t_R  {A bus_pin_n B bus_stage_n C arready_n Y bus_ready} \
    eco_status_read              AND5x1_ASAP7_75t_R    {A address_high B address_low C araddr2 D arvalid E empty Y status_read} \
    eco_status_bit               AND2x2_ASAP7_75t_R    {A status_read B bus_ready Y status_bit} \
    eco_read5                    OR2x2_ASAP7_75t_R     {A read5_old B status_bit Y read5_new} \
]

# New signals are the outputs of new cells, on nets named after the signal
# (eco_net_ and the name), apart from the cells' names.
set new_insts {}
foreach {name master_name pins} $cells {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend new_insts $inst
    foreach {pin signal} $pins {
        if {[$master findMTerm $pin] eq "NULL"} {
            error "eco: $master_name has no pin $pin"
        }
        if {![dict exists $signals $signal]} {
            dict set signals $signal [odb::dbNet_create $block eco_net_$signal]
        }
        [$inst findITerm $pin] connect [dict get $signals $signal]
    }
}

# The read-data register takes the new term.
[$read_register findITerm D] disconnect
[$read_register findITerm D] connect [dict get $signals read5_new]

set seen_register  [$block findInst $seen_name]
set empty_register [$block findInst $empty_name]

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Each new cell goes to the centre of the placed pins on its nets, taken
# over a few rounds so that cells joined only to new cells follow them.
proc pin_centre {inst placed} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || ![dict exists $placed [$peer getName]]} continue
            lassign [$peer getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        return {}
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                 [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set placed [dict create]
foreach name [dict keys $before] {
    set inst [$block findInst $name]
    if {[$inst isPlaced]} {
        dict set placed $name 1
    }
}
for {set round 0} {$round < 4} {incr round} {
    foreach inst $new_insts {
        set centre [pin_centre $inst $placed]
        if {![llength $centre]} continue
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
}

# Start cells are locked so that legalization moves only new ones.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
foreach inst $new_insts {
    if {![$inst isPlaced]} {
        error "eco: [$inst getName] joins no placed cell"
    }
}
detailed_placement
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    puts [format "%s: placed %-28s %-24s at %.3f %.3f" $eco_log_prefix [$inst getName] \
        [[$inst getMaster] getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

# Leaf nets of the ungated core tree: nets below the clock port, through
# clock buffers only, that reach register clock pins.
proc tree_leaves {net} {
    set leaves {}
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend leaves {*}[tree_leaves [$output getNet]]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            incr sinks
        }
    }
    if {$sinks > 0} {
        lappend leaves $net
    }
    return $leaves
}

proc distance {inst x y} {
    lassign [$inst getLocation] ix iy
    return [expr {abs($ix - $x) + abs($iy - $y)}]
}

set clock_net [[$block findBTerm $clock_port] getNet]
set leaves [tree_leaves $clock_net]
puts "$eco_log_prefix: [llength $leaves] leaf nets on the core tree"

proc nearest_leaf {inst} {
    global leaves
    lassign [$inst getLocation] x y
    set best ""
    foreach net $leaves {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set d [distance [$iterm getInst] $x $y]
                if {$best eq "" || $d < [lindex $best 0]} {
                    set best [list $d $net]
                }
            }
        }
    }
    return [lindex $best 1]
}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# The chain order of the layout, one register a line after its chain.
set chains [dict create]
set order_file [open $scan_order_in]
while {[gets $order_file line] >= 0} {
    if {[regexp {^(\d+)\s+(\S+)} $line -> chain name]} {
        dict lappend chains $chain $name
    }
}
close $order_file

proc chain_position {name} {
    global chains
    dict for {chain members} $chains {
        set index [lsearch -exact $members $name]
        if {$index >= 0} {
            return [list $chain $index]
        }
    }
    return {}
}

set leaf_names [lmap net $leaves {$net getName}]
set touched_nets [dict create]
foreach net $joined_nets {
    dict set touched_nets [$net getName] $net
}

foreach register [list $seen_register $empty_register] {
    set leaf [nearest_leaf $register]
    [$register findITerm CLK] connect $leaf
    dict set touched_nets [$leaf getName] $leaf

    # Nearest scan flop on the same tree that has a successor in one of the
    # shortest chains, which keeps the chains within one flop of each other
    lassign [$register getLocation] x y
    set shortest [tcl::mathfunc::min {*}[lmap {chain members} $chains {llength $members}]]
    set best ""
    foreach inst [$block getInsts] {
        if {$inst eq $register || [$inst findITerm SI] eq "NULL"} continue
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL" || [lsearch -exact $leaf_names [$clock getName]] < 0} continue
        set position [chain_position [$inst getName]]
        if {![llength $position]} continue
        lassign $position chain index
        set length [llength [dict get $chains $chain]]
        if {$length > $shortest || $index + 1 >= $length} continue
        set d [distance $inst $x $y]
        if {$best eq "" || $d < [lindex $best 0]} {
            set best [list $d $inst $chain $index]
        }
    }
    if {$best eq ""} {
        error "eco: no scan flop found for [$register getName]"
    }
    lassign $best d previous chain index
    set members [dict get $chains $chain]
    set next [$block findInst [lindex $members [expr {$index + 1}]]]

    # The successor's scan input must come from the flop before it, through
    # buffers and inverters only, or the order file does not match the layout.
    set net [pin_net $next SI]
    while {$net ne [pin_net $previous QN]} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [$driver getInst] eq "NULL" ||
            ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
            error "eco: [$next getName] is not fed by [$previous getName]"
        }
        set net [pin_net [$driver getInst] A]
    }

    # The register goes between the two: it takes the successor's scan input
    # and feeds that input from its own output.
    set scan_net   [pin_net $next SI]
    set enable_net [pin_net $previous SE]
    [$register findITerm SE] connect $enable_net
    [$register findITerm SI] connect $scan_net
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect [pin_net $register QN]
    foreach net [list $scan_net $enable_net] {
        dict set touched_nets [$net getName] $net
    }
    dict set chains $chain [linsert $members [expr {$index + 1}] [$register getName]]
    puts [format "%s: %s on %s, chain %d after %s (%.1f um)" $eco_log_prefix [$register getName] \
        [$leaf getName] $chain [$previous getName] [expr {$d / 1000.0}]]
}

set order_file [open $route_dir/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $chains]] {
    foreach name [dict get $chains $chain] {
        puts $order_file "$chain $name"
    }
}
close $order_file

# -----------------------------------------------------------------------------
# Timing with the new cells
# -----------------------------------------------------------------------------

# The new nets have no wires yet and are timed without them.
report_corners "$eco_log_prefix joined"
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# -----------------------------------------------------------------------------
# Repair on the new logic only
# -----------------------------------------------------------------------------

# Every start cell and net is kept from repair, so that only new cells and
# their nets are sized or buffered.
set kept_insts {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] < 0 && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend kept_insts $inst
    }
}
set kept_nets {}
foreach net [$block getNets] {
    if {[string match eco_* [$net getName]] || [$net isSpecial] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend kept_nets $net
}

global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization

foreach inst $kept_insts {
    $inst setDoNotTouch 0
}
foreach net $kept_nets {
    $net setDoNotTouch 0
}

detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of new, resized or moved cells, and those joined above
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched_nets [$net getName] $net
        }
    }
}
dict for {name net} $touched_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set routed_file [open $route_dir/eco_nets.txt w]
puts $routed_file [join [lsort [dict keys $touched_nets]] \n]
close $routed_file
puts "$eco_log_prefix: [dict size $touched_nets] nets to route again"

global_route -end_incremental -congestion_report_file $route_dir/congestion.rpt
puts "$eco_log_prefix global route: incremental route done"

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
set_thread_count $route_threads
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -droute_end_iter      $route_iterations \
    -droute_time_limit    $route_time_limit \
    -output_drc           $route_dir/eco_drc.rpt \
    -verbose              1
set_thread_count $thread_count

set antenna_count [check_antennas -report_file $route_dir/antenna_eco.rpt]
set violation_count [drc_count $route_dir/eco_drc.rpt]
puts "$eco_log_prefix route: $violation_count violations, $antenna_count antenna violations"

if {$violation_count > 0 || $antenna_count > 0} {
    write_db $route_dir/eco_unclean.odb
    error "the ECO route left $violation_count violations, see $route_dir/eco_drc.rpt"
}
write_db $route_dir/eco_change.odb

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $route_dir/eco_change.spef
read_spef  $route_dir/eco_change.spef
report_corners "$eco_log_prefix end"
puts "$eco_log_prefix: [expr {[clock seconds] - $start_time}] s"

# -----------------------------------------------------------------------------
# Paths through the new logic
# -----------------------------------------------------------------------------

set report_file $route_dir/eco_paths.rpt
set new_pins [get_pins -of_objects [get_cells [lmap inst $new_insts {$inst getName}]]]
foreach corner $corners {
    report_checks -corner $corner -path_delay max -through $new_pins -group_path_count 5 -digits 1 > $report_file.$corner.max
    report_checks -corner $corner -path_delay min -through $new_pins -group_path_count 5 -digits 1 > $report_file.$corner.min
}
exec cat {*}[lsort [glob $report_file.*]] > $report_file
file delete {*}[glob $report_file.*]
