# -----------------------------------------------------------------------------
# settings.tcl
# Floorplan and placement settings of the 1.1 GHz grade
# -----------------------------------------------------------------------------

# The outline, macros, pins, grid and scan settings are release 1.0's, so
# that the grade drops into the same tile.
