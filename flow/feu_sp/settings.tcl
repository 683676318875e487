# -----------------------------------------------------------------------------
# settings.tcl
# Floorplan, placement and spare cells of the tape-out base
# -----------------------------------------------------------------------------

# The outline, macros, pins, grid, placement density and scan settings are
# release 1.0's, so that the layout drops into the same tile.

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Groups are sited on the global placement within 24 um of every logic cell
# and pin. Of the 6 um to the 30 um bound read on the final layout, half a
# group's row is taken by its width and the rest by the move to a free span
# and by the cells that the later stages move or add. At least 54 groups of
# eleven spares and a gate in every fourth group give 608 spares or more, 1%
# of some 58,000 cells.
set spare_cells        1
set spare_reach_um     24.0
set spare_min_groups   54
set spare_gate_every   4
set spare_units {
    u_list_decoder u_scatter_xbar u_level_sweep u_csr_axi
    g_bank[0].u_bank_queue g_bank[1].u_bank_queue g_bank[2].u_bank_queue g_bank[3].u_bank_queue
    g_bank[4].u_bank_queue g_bank[5].u_bank_queue g_bank[6].u_bank_queue g_bank[7].u_bank_queue
}
set spare_group_cells {
    logic INVx1_ASAP7_75t_R
    logic INVx1_ASAP7_75t_R
    logic NAND2x1_ASAP7_75t_R
    logic NOR2x1_ASAP7_75t_R
    logic AOI21x1_ASAP7_75t_R
    logic OAI21x1_ASAP7_75t_R
    logic XOR2x2_ASAP7_75t_R
    logic AND2x2_ASAP7_75t_R
    logic AO32x1_ASAP7_75t_R
    logic BUFx4_ASAP7_75t_R
    flop  SDFHx1_ASAP7_75t_R
}
