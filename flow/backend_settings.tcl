# ============================================================================
# backend_settings.tcl
# Clock tree, routing, fill and view settings
# ============================================================================

set backend_thread_count 8

# ----------------------------------------------------------------------------
# Corners and modes
# ----------------------------------------------------------------------------

#   corner   Liberty                 extraction rules
set timing_corners {
  slow     ss_100C_1v60            max
  fast     ff_n40C_1v95            min
}
set typical_corner {typical tt_025C_1v80 nom}

# Wire values for estimates, per um in kohm and pF. They were fitted to the
# slow-corner extraction of this block, where met3 values put the sample
# clock latency 1.0 ns too early.
set signal_wire_rc {0.0016 0.00019}
set clock_wire_rc  {0.0010 0.00018}

set liberty_dir  $kit_dir/sky130_fd_sc_hd/lib
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set timing_modes {hr lr shift}

# ----------------------------------------------------------------------------
# Clock source
# ----------------------------------------------------------------------------

# The mux and the input stage are drawn to the south-west corner, next to
# the clock and converter pins, before the tree is built. Cells outside a
# box are spread over it in their order and then legalized. The port
# registers get a narrow box along the converter pins, so their leaves stay
# close to the root, and the mux a small box of its own, so its output
# stage nets stay short.
#   cells                                  box (um)
set clock_source_groups {
  {u_input_stage.port_* u_input_reset.* u_sample_reset.*}  {12.0 30.0 150.0 248.0}
  {u_input_stage.* u_ramp?_reset.*}                        {12.0 12.0 480.0 248.0}
  {u_clock_mux.*}                                          {12.0 12.0 60.0 60.0}
}

# ----------------------------------------------------------------------------
# Sample clock trunk
# ----------------------------------------------------------------------------

set trunk_cell      sky130_fd_sc_hd__clkbuf_16
set tap_cell        sky130_fd_sc_hd__clkbuf_16
set leaf_cells      {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set gate_clone_cell sky130_fd_sc_hd__sdlclkp_4

# Trunk buffers from the mux output, in um from the die origin. The mux
# drives the root, for the port leaves and the ramp, and one riser for each
# part of the middle band, each with a single long wire to its hub. The
# south line hangs on the root, since its gated groups are the latest of
# the body behind the west riser. Each load added to the mux output costs
# its low phase about 0.08 ns, so the mux drives no more than these four.
# The buffers on the mux output are stacked in the rows beside the output
# gate, whatever their coordinates here.
#   buffer      parent      x       y
set clock_trunk {
  root        mux         40.0    45.0
  riser_west  mux         45.0    70.0
  riser_mid   mux         50.0    55.0
  riser_east  mux         55.0    65.0
  south       root        70.0    120.0
  south_east  south       800.0   125.0
  west        riser_west  560.0   830.0
  mid_repeat  riser_mid   400.0   750.0
  hub         mid_repeat  1250.0  830.0
  east_repeat riser_east  1500.0  60.0
  east        east_repeat 2050.0  830.0
  p_block     hub         1413.0  1150.0
  g_strip     west        640.0   1300.0
}

# The longest trunk wires (1.3 to 3 mm, 0.2 to 0.4 pF) are driven by a
# small and a large inverter in series, or by a single large inverter
# where two of them share the way. On these wires a clkbuf_16 gave 0.6 to
# 0.75 ns of slew, and a clkbuf_16 repeater halfway put 0.22 ns on the
# groups behind it, since its own delay is about 0.45 ns. clkinv_16 drives
# about 1.5 times as hard as clkbuf_16, with less delay, but has five times
# its input capacitance. The 2.9 mm east riser still left 0.58 ns at its
# far end, since the extracted wire has about 0.35 ohm per um whatever its
# width, and the 2 mm mid riser 0.50 ns, so both are cut in two by an
# inverter, and the hub and east buffers invert back.
set trunk_pair        {riser_mid riser_east south south_east}
set trunk_inverters   {mid_repeat hub east_repeat east}
set strong_first_cell sky130_fd_sc_hd__clkinv_4
set strong_last_cell  sky130_fd_sc_hd__clkinv_16

# Taps of the body, about 350 um apart so that each serves a few hundred
# sinks. Every body sink hangs on the nearest tap, and a clock gate is
# copied to each tap that serves some of its registers.
#   tap          buffer      x       y
set clock_taps {
  south_1      south       150.0   130.0
  south_2      south       470.0   130.0
  south_3      south_east  800.0   130.0
  south_4      south_east  1450.0  130.0
  middle_1     west        200.0   830.0
  middle_2     west        550.0   830.0
  middle_3     hub         900.0   830.0
  middle_4     hub         1250.0  830.0
  middle_5     east        1600.0  830.0
  middle_6     east        1950.0  830.0
  middle_7     east        2300.0  830.0
  middle_8     east        2150.0  1130.0
  g_channel    g_strip     640.0   1445.0
  g_north      g_strip     350.0   1960.0
  p_west       p_block     1100.0  1465.0
  p_mid        p_block     1500.0  1465.0
  p_east       p_block     1900.0  1465.0
}

# The port leaves are smaller than the ramp leaves. They load the root less
# and arrive a little later, which narrows the first ramp step, since the
# first ramp driver already adds almost a whole step.
set port_leaf_cell sky130_fd_sc_hd__clkbuf_8
set ramp_leaf_cell sky130_fd_sc_hd__clkbuf_16
set port_leaf_size 20

# The first ramp stage is not padded, and its driver on 0.2 pF of leaf
# wire made the first step 0.57 to 0.66 ns at ss. Two drivers, each for
# half the stage, take about 0.1 ns off it.
set split_ramp_groups {ramp0}

# Leaf levels below the taps. A free group of up to twelve leaves hangs
# them on its tap buffer. The tree builder gave such groups three levels
# (1.15 ns at the slow corner for p_mid), which set the body target.
set sink_cluster_size     30
set sink_cluster_diameter 150.0
set body_leaf_limit       360

# Each group is padded with delay cells until its mean arrival at the slow
# corner lies within the tolerance of its target. The delays are first
# guesses at the slow corner and are replaced by what each cell is seen to add.
#   delay  cell
set delay_cells {
  0.95  sky130_fd_sc_hd__clkdlybuf4s50_2
  0.50  sky130_fd_sc_hd__clkdlybuf4s25_2
  0.25  sky130_fd_sc_hd__clkbuf_1
  0.20  sky130_fd_sc_hd__clkbuf_2
}
set balance_tolerance 0.06
set balance_rounds    10

# Rounds of trim on extracted parasitics after routing
set trim_rounds 5

# Leg flops of the mux get a small buffer on the clock port net and a driver
set leg_clock_cell sky130_fd_sc_hd__clkbuf_2
set leg_drive_cell sky130_fd_sc_hd__clkbuf_8
set leg_clocks     {clk_hr clk_lr}

# Clocks that get a plain tree from their own port
set port_clock_trees {clk_sys clk_ring}

# Clock nets above the leaf level route on met3 and met4, so that the long
# trunk wires stay off the resistive lower layers
set clock_layers {met3 met4}

# Trunk nets get twice the width and spacing
set trunk_rule_name    clock_trunk
set trunk_rule_factor  2

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

set setup_margin 0.05
set hold_margin  0.10

# Slew and capacitance are repaired with a margin, since routed wires come
# out longer than the estimates
set slew_margin 20
set cap_margin  20

# On extracted parasitics only real misses are repaired, with a small
# margin, since every new cell reroutes its nets
set eco_hold_margin 0.03
set slew_rounds     3

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Capacity kept back for the detailed router. The channels between the
# SRAMs overflowed with 0.45 and 0.35 on met1 and met2.
#   layer  share taken off
set route_adjustments {
  met1  0.30
  met2  0.20
  met3  0.10
  met4  0.05
}
set diode_cell            sky130_fd_sc_hd__diode_2
set antenna_iterations    5
set antenna_ratio_margin  30
set route_end_iteration   64

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

set filler_cells {
  sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
  sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

set image_width_px 800
