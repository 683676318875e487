# -----------------------------------------------------------------------------
# feu_1100/func.sdc
# Functional-mode constraints of the 1.1 GHz speed grade
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Core clock
# -----------------------------------------------------------------------------

create_clock -name clk -period 909 [get_ports clk]

# -----------------------------------------------------------------------------
# Bus clock
# -----------------------------------------------------------------------------

# The bus clock is the core clock passed by the clock gate in clock_reset on
# every other cycle, so it is generated on that gate's output pin: high for the
# first core phase (edges 1, 2 and 5 of clk) and 1818 ps long.
create_generated_clock -name axi_clk                                          \
    -source [get_ports clk]                                                   \
    -edges  {1 2 5}                                                           \
    [get_pins -hierarchical *clock_reset*/GCLK]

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

# Scan shift is timed in shift.sdc, so the scan enable is held low here.
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Port environment
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load         10                                 [all_outputs]

source /opt/signoff/sdc.tcl

proc set_port_budget {edge budget ports} {
    set inputs  [get_ports $ports -filter "direction == input"]
    set outputs [get_ports $ports -filter "direction == output"]
    if {[llength $inputs]} {
        set_input_delay  {*}$edge -max $budget $inputs
        set_input_delay  {*}$edge -min 0       $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$edge -max $budget $outputs
        set_output_delay {*}$edge -min 0       $outputs
    }
}

set core_edge [at_mean_arrival clk]
set bus_edge  [at_mean_arrival axi_clk]

# -----------------------------------------------------------------------------
# Stream interfaces
# -----------------------------------------------------------------------------

set_port_budget $core_edge 400 {seg_*}
set_port_budget $core_edge 400 {fr_*}
set_port_budget $core_edge 500 {ro_*}
set_port_budget $core_edge 550 {ri_*}

# -----------------------------------------------------------------------------
# AXI4-Lite interface
# -----------------------------------------------------------------------------

set_port_budget $bus_edge  900 {s_axi_*}

# -----------------------------------------------------------------------------
# Control and scan pins
# -----------------------------------------------------------------------------

set_port_budget $core_edge 500 {rst_n axi_phase scan_en scan_in* scan_out*}
