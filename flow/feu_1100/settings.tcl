# -----------------------------------------------------------------------------
# settings.tcl
# Floorplan and placement settings of the 1.1 GHz grade
# -----------------------------------------------------------------------------

# The outline, macros, pins, grid and scan settings are release 1.0's, so
# that the grade drops into the same tile.

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# At 55% the global route after repair left 1 to 4 tracks over capacity on
# the M5 strap column at x = 105.2 um under the ro_data pins, where the
# decoder packed to the target (r14, r15). At 50% it spreads into the empty
# south-east and left none in eight trials.
set place_density      0.50
