# -----------------------------------------------------------------------------
# settings.tcl
# Layout settings of feu by flow stage
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------

proc setting_from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set build_dir    [setting_from_env PNR_DIR     build/pnr]
set netlist_file [setting_from_env PNR_NETLIST build/syn/feu.v]
set sdc_file     [setting_from_env PNR_SDC     constraints/func.sdc]
set top_module   feu

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set tech_lef     $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs    [glob $platform_dir/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef]
set macro_lefs   [list $platform_dir/lef/fakeram_256x64.lef \
                       $platform_dir/lef/fakeram_256x128.lef]

set thread_count 4

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

# Slow corner only (SS, 0.63 V, 100 C); the SDC carries the derates.
set slow_libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        lappend slow_libs [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    lappend slow_libs [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
lappend slow_libs $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib

set dont_use_cells {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    SDF*
    DFFHQx4*
    DFFLQ*
    DFFASRHQNx1*
    DHL*
    DLL*
    ICG*
}

# Layer resistance that the platform leaves out, from the extraction rules.
set upper_layer_rc {
    M8  8.4e-3
    M9  8.9e-3
}

set signal_layers M2-M7
set clock_layers  M4-M7

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

set site_name          asap7sc7p5t
set target_utilization 0.52
set aspect_ratio       1.4

# Core outline frozen with the RTL (um). It was derived from 52% at
# QUEUE_DEPTH 7 and gives a die of 180.792 x 250.560 um.
set fixed_core_width   176.256
set fixed_core_height  246.240

# With the core width in steps of 0.864 um and a side margin of 2.268 um, the
# die centre falls on an M5 track (0.012 + n x 0.048 um) for clk, and the
# core corner stays on the M1 and M2 track grid.
set core_width_step    0.864
set core_height_step   2.160
set core_margin_x      2.268
set core_margin_y      2.160

set macro_halo         1.0
set macro_gap_y        0.48
set back_to_back_gap   2.0
set row_min_width      14.0

set bitmap_master      fakeram_256x64
set buffer_master      fakeram_256x128
set bank_pattern       {bank[^0-9]*([0-9]+)}
set seen_pattern       {seen}
set next_pattern       {next}

# Bitmap field: channel of each bank and its row counted from the north edge.
set bank_slots {
    0  {A 1}
    1  {A 2}
    2  {A 3}
    3  {B 1}
    4  {B 2}
    5  {C 1}
    6  {C 2}
    7  {C 3}
}

# Segment-buffer pair, offset of its south-west corner from the core's.
set buffer_offset_x    20.0
set buffer_offset_y    10.8
set buffer_channel     16.2

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set clock_port         clk
set south_pin_layer    M5
set west_pin_layer     M4
set pin_corner_margin  3.0
set pin_field_gap      2.0
set clock_pin_gap      2.0
set west_pin_pitch     0.576
set south_pin_step     0.048

set south_west_fields {
    seg_data seg_keep seg_first seg_last seg_valid seg_ready
    -
    fr_data fr_valid fr_ready
}
set south_east_fields {
    ro_data ro_valid ro_ready
    -
    ri_data ri_valid ri_ready
}
set west_fields {
    s_axi_aresetn s_axi_awaddr s_axi_awvalid s_axi_awready
    s_axi_wdata s_axi_wstrb s_axi_wvalid s_axi_wready
    s_axi_bresp s_axi_bvalid s_axi_bready
    s_axi_araddr s_axi_arvalid s_axi_arready
    s_axi_rdata s_axi_rresp s_axi_rvalid s_axi_rready
    rst_n axi_phase
    scan_en scan_in scan_out
}

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------

set tap_master         TAPCELL_ASAP7_75t_R
set tap_distance       25

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

set rail_width         0.018
set rail_pitch         0.54

set strap_m5_width     0.12
set strap_m5_spacing   0.072
set strap_m5_pitch     5.4
set strap_m5_offset    0.3

# The macro grid's halo stays inside the rows' halo, so that the rails next
# to a macro still meet a core strap.
set macro_grid_halo    0.5
set macro_m5_width     0.12
set macro_m5_pitch     2.16
set macro_m5_offset    1.0

set strap_m8_width     1.6
set strap_m8_spacing   1.0
set strap_m8_pitch     21.6
set strap_m8_offset    5.0

set strap_m9_width     1.6
set strap_m9_spacing   1.0
set strap_m9_pitch     21.6
set strap_m9_offset    5.0

# Via pitches that keep the V5 to V8 cuts at the spacing of the rules.
set cut_pitch_m5_m8    {0.078 0.078}
set cut_pitch_m8_m9    {0.114 0.114}

# A stack from M5 to M8 across the whole 1.6 um strap leaves M6 pads taller
# than the 0.64 um that M6 allows (M6.W.2) and V7 cuts without enclosure
# (V7.M7.EN.1). Six rows of cuts keep the pads 0.44 um tall.
set cut_rows_m5_m8     6

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

set scan_chain_count   8
set scan_flop_pattern  {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$}
set scan_flop_map {
    1  SDFHx1
    2  SDFHx2
    3  SDFHx3
}
set scan_strip_flops   150
set scan_out_buffer    BUFx2_ASAP7_75t_R
set scan_en_buffer     BUFx4_ASAP7_75t_R
set scan_en_fanout     24
set clock_gate_pattern {^ICGx[0-9]+_ASAP7_75t_(R|L|SL)$}
set gate_test_pin      SE
set gate_clock_pin     GCLK

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# At 62% the south logic filled to the target beside an empty south-east
# quarter, and the cells that the strip under the segment buffers turned away
# crowded its neighbours (r10). At 55% global routing had no overflow in
# three placement draws.
set place_density      0.55
set port_buffer        BUFx2_ASAP7_75t_R

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# With spare_cells on, groups of spare_group_cells (kind and cell, in pairs)
# are placed after global placement so that every logic cell lies within
# spare_reach_um of a group, each unit of spare_units gets a group of its
# own, and there are at least spare_min_groups. Every spare_gate_every-th
# group also holds a clock gate.
set spare_cells        0
set spare_reach_um     26.0
set spare_min_groups   1
set spare_units        {}
set spare_group_cells  {}
set spare_gate_every   0
set spare_gate_cell    ICGx1_ASAP7_75t_R
set spare_tie_cell     TIELOx1_ASAP7_75t_R
set spare_tie_pin      L
set spare_clock_pin    CLK

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

# Worst setup slack of each unit, banks taken together, with the endpoints
# that fail
proc report_unit_slack {report_file args} {
    with_output_to_variable endpoints {
        report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end {*}$args
    }
    array set unit_worst   {}
    array set unit_count   {}
    array set unit_failing {}
    foreach line [split $endpoints "\n"] {
        if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> pin slack]} continue
        set slash [string last / $pin]
        if {$slash < 0} {
            set unit ports
        } else {
            set path [split [string range $pin 0 [expr {$slash - 1}]] .]
            set unit [join [lrange $path 0 end-1] .]
            regsub -all {\[[0-9]+\]} $unit {[*]} unit
            if {$unit eq ""} {
                set unit top
            }
        }
        if {![info exists unit_worst($unit)] || $slack < $unit_worst($unit)} {
            set unit_worst($unit) $slack
        }
        incr unit_count($unit)
        if {![info exists unit_failing($unit)]} {
            set unit_failing($unit) 0
        }
        if {$slack < 0} {
            incr unit_failing($unit)
        }
    }
    set slack_report [open $report_file w]
    puts $slack_report [format "%-32s %9s %9s %10s" unit endpoints failing "worst (ps)"]
    foreach unit [lsort [array names unit_worst]] {
        puts $slack_report [format "%-32s %9d %9d %10.1f" $unit $unit_count($unit) $unit_failing($unit) $unit_worst($unit)]
    }
    close $slack_report
    puts [exec cat $report_file]
}

# -----------------------------------------------------------------------------
# Speed grade
# -----------------------------------------------------------------------------

# A speed grade keeps its own settings in the folder that FLOW_GRADE names,
# read after these so that they override them.
set grade_dir [setting_from_env FLOW_GRADE ""]
if {$grade_dir ne ""} {
    source $grade_dir/settings.tcl
}
