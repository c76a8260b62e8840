# ============================================================================
# settings.tcl
# Floorplan, grid, scan and placement settings
# ============================================================================

set design_top   demod
set thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set kit_dir        $::env(PDK_ROOT)/sky130A/libs.ref
set tech_lef       $kit_dir/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
# The kit's abstract gives the antenna diode a gate area, so that each diode
# seemed to lower the ratio it was put in to meet. The flow reads a run-time
# copy without it.
set cell_lef       $::env(FLOW_VIEWS)/sky130_fd_sc_hd.lef
set slow_liberty   $kit_dir/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_masters   {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
# and2_0 breaks the npc.2 spacing against most cells it abuts, decap
# included
set dont_use_cells {*probe* *lpflow* sky130_fd_sc_hd__and2_0}

set site_name      unithd
set tap_master     sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance   14.0

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Core area is sized from the netlist cells, their scan flop upgrade and an
# allowance for the clock tree and repair, plus taps and macros. A tap takes
# one 0.46 um site in every 28 um of row.
set target_utilization     0.45
set aspect_ratio           1.5
set growth_allowance       0.10
set tap_fraction           [expr {0.46 / (2.0 * $tap_distance)}]
set core_margin            10.0

# Bands from the south die edge, in um
set south_band_height      250.0
set macro_row_height       417.0
set middle_band_height     333.0
set min_north_margin       40.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

#   group  master                             path pattern     count
set macro_groups {
  R  sky130_sram_2kbyte_1rw1r_32x512_8  u_ref_tracker.*  1
  G  sky130_sram_1kbyte_1rw1r_32x256_8  u_gauge_diff.*   4
  P  sky130_sram_2kbyte_1rw1r_32x512_8  u_phase_unit.*   4
}

set macro_spacing      60.0
set macro_west_offset  100.0
set p_block_x          700.0
set p_channel_height   100.0
set g_channel_height   100.0
set macro_halo         5.0
set row_min_width      20.0

# Top edges are kept near 0.8 um above a multiple of 6.9 um, where the
# router reached the top pins of these macros cleanly.
set macro_top_pitch    6.9
set macro_top_offset   0.8

# Row M faces port 0 south. G2 and G3 face their read ports, and each P pair
# its port 0, into a shared channel, so one macro of each pair is mirrored.
set macro_orientation {
  R0  R0
  G0  R0
  G1  R0
  G2  R0
  G3  MX
  P0  MX
  P1  MX
  P2  R0
  P3  R0
}

# ----------------------------------------------------------------------------
# Sample clock reach
# ----------------------------------------------------------------------------

# Sample-domain sinks stay below both lines (x, y in um from the SW corner)
set reach_sum_limit    3800.0
set reach_x_ns_per_mm  0.59
set reach_y_ns_per_mm  0.48
set reach_limit_ns     1.9
set reach_step         20.0
set reach_margin       6.0

set sample_clocks      {clk_hr clk_lr scan_clk}
set domain_clocks      {sys clk_sys ring clk_ring}
set clock_mux_path     u_clock_mux.*
set async_inputs       {rate_sel sample_rst_n sys_rst_n ring_rst_n}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Ports in data-flow order from the SW end of each edge, buses from bit 0
#   edge   layer  start  pitch  ports
set pin_plan {
  west   met3   16.0   4.08   {clk_hr clk_lr scan_clk rate_sel sample_rst_n}
  west   met3   38.0   1.36   {adc_valid adc_trace_start adc_data}
  east   met3   1360.0 2.72   {clk_sys sys_rst_n m_axis_tready m_axis_tvalid m_axis_tlast m_axis_tuser m_axis_tdata}
  north  met2   2300.0 3.68   {ring_in_valid ring_in_data clk_ring ring_rst_n ring_out_valid ring_out_data}
  south  met2   400.0  4.60   {scan_mode scan_en scan_in scan_out}
}
set pin_length 1.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# met4 straps are twice as far apart as met5 straps, so that most met4
# tracks stay free for signals
set power_net       vccd1
set ground_net      vssd1
set rail_layer      met1
set rail_width      0.48
set strap_layers    {met4 met5}
set strap_width     {met4 1.6 met5 1.6}
set strap_pitch     {met4 54.28 met5 27.2}
set strap_offset    {met4 13.57 met5 13.6}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set signal_layers   {met1 met4}

# ----------------------------------------------------------------------------
# Input ramp
# ----------------------------------------------------------------------------

# The converter port registers hang one leaf level below the clock root, and
# the rest of the input stage climbs to the body latency in equal steps. The
# clock tree builds these groups, and the scan chains pass through them in
# step order, so that no shift path spans more than one step. The ?
# stands for a bracket of the register name.
#   group   step  registers
set clock_ramp {
  port    0  {u_input_stage.port_* u_input_reset.* u_sample_reset.*}
  ramp0   1  {u_input_stage.ramp_valid?0?* u_input_stage.ramp_start?0?* u_input_stage.ramp_data?0?*
              u_input_stage.hold_retime?0?* u_ramp0_reset.*}
  ramp1   2  {u_input_stage.ramp_valid?1?* u_input_stage.ramp_start?1?* u_input_stage.ramp_data?1?*
              u_input_stage.hold_retime?1?* u_input_stage.sample_count* u_input_stage.start_threshold*
              u_ramp1_reset.*}
  ramp2   3  {u_input_stage.ramp_valid?2?* u_input_stage.ramp_start?2?* u_input_stage.ramp_data?2?*
              u_input_stage.hold_retime?2?* u_input_stage.restart_retime?2?*
              u_input_stage.threshold_retime?2?* u_ramp2_reset.*}
  ramp3   4  {u_input_stage.ramp_valid?3?* u_input_stage.ramp_start?3?* u_input_stage.ramp_data?3?*
              u_input_stage.hold_retime?3?* u_input_stage.restart_retime?3?*
              u_input_stage.threshold_retime?3?* u_ramp3_reset.*}
}
set ramp_steps     5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

#   domain  chains (in order of scan_in and scan_out bits)
set scan_chains {
  sample  {0 1 2 3 4 5}
  sys     {6}
  ring    {7}
}
set scan_out_gate_pattern  g_scan_out*u_gate*
set scan_stripe_height     40.0

# Repair leaves the scan enable tree alone, so it is sized here for about
# 0.3 ns of slew at ss against the 0.5 ns limit. A leaf drives at most 16
# SCE pins (3.2 to 4.0 fF each) within 200 um, and no trunk wire runs
# further than 350 um to a load before a repeater.
set scan_enable_gate          u_scan_enable_gate
set scan_enable_leaf_cell     sky130_fd_sc_hd__buf_8
set scan_enable_trunk_cell    sky130_fd_sc_hd__buf_16
set scan_enable_fanout        16
set scan_enable_leaf_span     200.0
set scan_enable_quarter_span  600.0
set scan_enable_link_length   350.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density        0.60
set place_timing_driven  1
set place_seed           1

# Inputs buffered at their pins, and outputs whose gate is moved there
set port_buffer_cell     sky130_fd_sc_hd__buf_8
set port_buffer_inputs   {m_axis_tready rate_sel sample_rst_n ring_in_*}
set port_driver_outputs  {scan_out*}
set tie_separation       5.0
