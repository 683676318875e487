# -----------------------------------------------------------------------------
# views.tcl
# Abstract and timing views of the routed block
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] route_settings.tcl]

set views_dir [setting_from_env VIEWS_DIR build/views]
set view      [setting_from_env VIEW ss]
file mkdir $views_dir

# -----------------------------------------------------------------------------
# Abstract
# -----------------------------------------------------------------------------

# Signals fill M1 to M7 and the grid M8 and M9 over the whole block, so each
# layer in use is blocked whole rather than traced shape by shape. The top
# then meets the block only at its pins.
if {$view eq "abstract"} {
    read_db $route_dir/final.odb
    write_abstract_lef -bloat_occupied_layers $views_dir/feu.lef
    exit
}

# -----------------------------------------------------------------------------
# Corner
# -----------------------------------------------------------------------------

# The typical cell libraries carry the slow ones' names with TT for SS. The
# SRAMs have one view for every corner.
set corner_libs(tt) {}
foreach lib $slow_libs {
    if {[string match *fakeram* $lib]} {
        lappend corner_libs(tt) $lib
    } else {
        lappend corner_libs(tt) [glob [string map {_SS_ _TT_} $lib]]
    }
}
if {![info exists corner_libs($view)]} {
    error "views: no libraries for corner $view"
}

# One corner a session, because with several loaded the fast model gets the
# slow corner's clock-to-output delays. The parasitics are the signed-off
# ones of the corner.
set corners [list $view]
open_stage $route_dir/final.odb
read_spef [setting_from_env VIEW_SPEF $route_dir/final.spef]

# -----------------------------------------------------------------------------
# Timing model
# -----------------------------------------------------------------------------

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -corner $view -library_name feu_$view -cell_name feu \
    $views_dir/feu_$view.lib
