# -----------------------------------------------------------------------------
# feu_sp/shift.sdc
# Scan shift constraints of the spare-cell layout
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

# The scan enable is held high at the scan flops, not at its port. With a
# constant 1 on a clock gate's SE, OpenSTA passes only the falling edge of
# scan_clk, because the kit's conditional fall arc then disables the arc that
# carries the rise, and the scan inputs behind the gate lose their checks.
# The spare flops are off the chains with their scan enable tied low, so
# they are left out.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH* && name !~ spare_*"]
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]

# The SRAM enables are gated by the inverted scan enable, so they stay low
# in shift as they did with the port held.
set sram_macros [get_cells -hierarchical -filter "ref_name =~ fakeram_*"]
set_case_analysis 0 [get_pins -of_objects $sram_macros -filter "lib_pin_name == ce_in"]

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
