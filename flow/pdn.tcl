# -----------------------------------------------------------------------------
# pdn.tcl
# Power grid of feu from rails to M9
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $build_dir/floorplan.odb

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# The M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins

add_pdn_stripe -grid core -layer M5 \
    -width   $strap_m5_width \
    -spacing $strap_m5_spacing \
    -pitch   $strap_m5_pitch \
    -offset  $strap_m5_offset
add_pdn_stripe -grid core -layer M8 \
    -width   $strap_m8_width \
    -spacing $strap_m8_spacing \
    -pitch   $strap_m8_pitch \
    -offset  $strap_m8_offset
add_pdn_stripe -grid core -layer M9 \
    -width   $strap_m9_width \
    -spacing $strap_m9_spacing \
    -pitch   $strap_m9_pitch \
    -offset  $strap_m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $cut_pitch_m5_m8 -max_rows $cut_rows_m5_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# -----------------------------------------------------------------------------
# Macro grid
# -----------------------------------------------------------------------------

# M5 straps over each SRAM tie its M4 supply bars to the M8 straps.
define_pdn_grid -name sram -macro -voltage_domains CORE \
    -cells [list $bitmap_master $buffer_master] \
    -halo  [list $macro_grid_halo $macro_grid_halo $macro_grid_halo $macro_grid_halo]

add_pdn_stripe -grid sram -layer M5 \
    -width  $macro_m5_width \
    -pitch  $macro_m5_pitch \
    -offset $macro_m5_offset

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch $cut_pitch_m5_m8 -max_rows $cut_rows_m5_m8

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/pdn.odb
