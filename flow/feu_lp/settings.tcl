# -----------------------------------------------------------------------------
# settings.tcl
# Floorplan and placement settings of the power-recovered 1.0 GHz layout
# -----------------------------------------------------------------------------

# The outline, macros, pins, grid, placement density and scan settings are
# release 1.0's, so that the layout drops into the same tile.
