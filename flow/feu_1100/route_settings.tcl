# -----------------------------------------------------------------------------
# route_settings.tcl
# Clock tree, routing and repair settings of the 1.1 GHz grade
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Gated groups that arrive more than 8 ps after the mean register get an
# ICGx3 (r15).
set gate_late_ps       8
