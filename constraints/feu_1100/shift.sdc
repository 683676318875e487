# -----------------------------------------------------------------------------
# feu_1100/shift.sdc
# Scan shift constraints of the 1.1 GHz speed grade
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Scan clock
# -----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 [get_ports clk]

# -----------------------------------------------------------------------------
# Margins
# -----------------------------------------------------------------------------

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so their delays get 10%.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# The scan enable selects shift. Held high, it also opens every clock gate
# through its test enable, so scan_clk reaches every register.
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Port environment
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load         10                                 [all_outputs]

source /opt/signoff/sdc.tcl

set scan_edge [at_mean_arrival scan_clk]
set inputs    [all_inputs -no_clocks]
set outputs   [all_outputs]

# -----------------------------------------------------------------------------
# Every port, scan chains included
# -----------------------------------------------------------------------------

set_input_delay  {*}$scan_edge -max 5000 $inputs
set_input_delay  {*}$scan_edge -min 0    $inputs
set_output_delay {*}$scan_edge -max 5000 $outputs
set_output_delay {*}$scan_edge -min 0    $outputs
