# -----------------------------------------------------------------------------
# synth.tcl
# Synthesis of feu with gatesyn at the SS corner
# -----------------------------------------------------------------------------

lassign $argv out_dir file_list sdc_file threads
set parameters [lrange $argv 4 end]

set_thread_count $threads

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# The list holds the standard cells first, which sets the units (ps, fF), and
# the macros last.
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}

set platform $env(PLATFORM_DIR)
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef [glob $platform/lef/asap7sc7p5t_28_{R,L,SL}_1x_*.lef]
read_lef $platform/lef/fakeram_256x64.lef $platform/lef/fakeram_256x128.lef
flow_source $platform/setRC.tcl

# -----------------------------------------------------------------------------
# Cells kept out
# -----------------------------------------------------------------------------

# Weak cells as the platform bars them, scan flops (the layout swaps them in),
# flops without a scan twin, latches, and clock gates other than the ICGx1.
set_dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    SDF*
    DFFHQx4*
    DFFLQ*
    DFFASRHQNx1*
    DHL*
    DLL*
    ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

set sources {}
set channel [open $file_list]
foreach line [split [read $channel] "\n"] {
    if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $channel

set parameter_options {}
foreach parameter $parameters {
    lappend parameter_options -parameter $parameter
}
read_rtl -top feu {*}$parameter_options $sources

# Registers keep their names and stay one to one with the RTL, so that the
# gate-level checks against the RTL pair every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Register groups with an enable get an ICGx1 in place of their multiplexer.
# The inferred gates have SE tied low, and scan stitching moves it to scan_en.
set clock_gate_cell ICGx1_ASAP7_75t_R
set_clock_gating -cells $clock_gate_cell

read_sdc -read_dir /opt/signoff $sdc_file

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synthesize -stages $out_dir/stages
write_hints $out_dir/hints

write_netlist $out_dir/feu.v

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

report_results              > $out_dir/results.txt
report_cell_usage           > $out_dir/cells.txt
report_checks -path_count 4 > $out_dir/paths.txt
report_estimate             > $out_dir/estimate.txt

set cells       0
set registers   0
set clock_gates 0
set area        0.0
set by_vt       [dict create R 0 L 0 SL 0]
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} continue
    set master [get_property $cell ref_name]
    incr cells
    set area [expr {$area + [get_property $cell area]}]
    if {[string match DFF* $master]} { incr registers }
    if {$master eq $clock_gate_cell} { incr clock_gates }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} { dict incr by_vt $vt }
}

set channel [open $out_dir/summary.txt w]
puts $channel [format "%-16s %s"     parameters  [expr {[llength $parameters] ? $parameters : "default"}]]
puts $channel [format "%-16s %d"     cells       $cells]
puts $channel [format "%-16s %d"     registers   $registers]
puts $channel [format "%-16s %d"     clock_gates $clock_gates]
puts $channel [format "%-16s %.1f"   cell_area   $area]
puts $channel [format "%-16s %.1f"   ideal_slack [worst_slack -max]]
puts $channel [format "%-16s %s"     clocks      [lmap clock [all_clocks] {get_name $clock}]]
dict for {vt count} $by_vt {
    puts $channel [format "%-16s %d (%.1f%%)" vt_$vt $count [expr {100.0 * $count / max($cells, 1)}]]
}
close $channel
