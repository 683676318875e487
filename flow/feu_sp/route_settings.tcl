# -----------------------------------------------------------------------------
# route_settings.tcl
# Clock tree, routing and repair settings of the tape-out base
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The builder's BUFx12f leaves behind the gates drew 2.5 mW and its BUFx12
# trunk leaves 4.4 mW in release 1.1. Each leaf gets the slowest cell that
# keeps its registers within 12 ps of their arrival on the builder's cell
# and their edges within 80 ps at SS.
set clock_leaf_sizing       1
set clock_leaf_tolerance_ps 12.0

# RVT twins draw less internal power than the LVT cells of the builder, so
# each size is tried in RVT first, being the slower. The leaves take buffers
# only: a delay cell's large delay moves with the supply.
set clock_leaf_cells        {BUFx2_ASAP7_75t_R   BUFx2_ASAP7_75t_L   BUFx3_ASAP7_75t_R   BUFx3_ASAP7_75t_L
                             BUFx4_ASAP7_75t_R   BUFx4_ASAP7_75t_L   BUFx4f_ASAP7_75t_R  BUFx4f_ASAP7_75t_L
                             BUFx5_ASAP7_75t_R   BUFx5_ASAP7_75t_L   BUFx6f_ASAP7_75t_R  BUFx6f_ASAP7_75t_L
                             BUFx8_ASAP7_75t_R   BUFx8_ASAP7_75t_L   BUFx10_ASAP7_75t_R  BUFx10_ASAP7_75t_L
                             BUFx12_ASAP7_75t_L  BUFx12f_ASAP7_75t_L}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# 2,532 of release 1.1's hold buffers fed scan inputs. The chains are stitched
# again behind the tree, latest clock first, so that a link launches no
# earlier than it captures by more than a bin.
set scan_restitch           1
set scan_arrival_bin_ps     3.0

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# Hold is met to 10 ps at FF before routing as well, which the routed
# design's ECO keeps, rather than to 15 ps padded twice.
set hold_margin             10

# LVT and SLVT logic with slack to spare moves to RVT in steps.
set vt_recover_slack_ps     {150 100 70 50}

# -----------------------------------------------------------------------------
# ECO
# -----------------------------------------------------------------------------

# Sized leaves are brought within 12 ps of the mean register once routed.
set eco_leaf_window_ps      12

# The hold repair left an INVx1 with eight loads at 354 ps of slew at
# sign-off (r24), so slew is repaired again behind it.
set eco_slew_after_hold     1

# -----------------------------------------------------------------------------
# Hold repair
# -----------------------------------------------------------------------------

# In r19's layout the hold repair padded with BUFx2 and BUFx4 (1,596 and 721
# of 2,317), and 733 of them drove another hold buffer, since a BUFx2 gives
# some 14 ps at FF. The kit's RVT delay cells give 18 to 42 ps on the same or
# less area (HB1xp67 18 ps on 0.058 um2 against BUFx2's 14 ps on 0.073 um2,
# at FF, 10 ps slew and 1.44 fF), so the hold repair takes them, and only it.
set hold_cells              {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
