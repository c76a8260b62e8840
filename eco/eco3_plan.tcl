# ============================================================================
# eco3_plan.tcl
# Revision 1.3 edit of the 1.2 netlist
# ============================================================================

# Net names are those of the 1.2 layout: _000578_ and _000579_ are the hr
# and lr start toggles, net10757 the buffered hold_retime[0] at port_hold,
# net13019 the buffered port reset, clock_port_leaf_3_net the leaf of
# port_hold, net12528 the buffered scan_mode at u_leg_reset, _008816_
# and net983 the leg reset and its buffered copy, port_buffer_sample_rst_n_net
# the buffered sample_rst_n, _000594_ the run flag u_run_second and
# clock_leg_clk_hr_drive_net the clk_hr net of the mux registers. The new
# port registers join the scan chain between u_input_reset.released_n and
# port_hold, on port_hold's scan enable scan_enable_78. The new mux
# registers stay out of the chains, as every mux register does. The names of the new registers and their outputs escape
# the brackets of their index, as those of every register in the 1.2
# database do, so that the netlist and the parasitics name them alike.

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------

set eco_new_cells {
  {{u_input_stage.port_toggle_seen\[0\]$_DFF_PP0_} sky130_fd_sc_hd__sdfrtp_1
    {SCD u_input_reset.released_n SCE scan_enable_78 CLK clock_port_leaf_3_net D _000578_ RESET_B net13019 Q {u_input_stage.port_toggle_seen\[0\]}}}
  {{u_input_stage.port_toggle_seen\[1\]$_DFF_PP0_} sky130_fd_sc_hd__sdfrtp_1
    {SCD {u_input_stage.port_toggle_seen\[0\]} SCE scan_enable_78 CLK clock_port_leaf_3_net D _000579_ RESET_B net13019 Q {u_input_stage.port_toggle_seen\[1\]}}}
  {eco3_cell_0 sky130_fd_sc_hd__xor2_1
    {A _000578_ B {u_input_stage.port_toggle_seen\[0\]} X eco3_net_0_X}}
  {eco3_cell_1 sky130_fd_sc_hd__xor2_1
    {A _000579_ B {u_input_stage.port_toggle_seen\[1\]} X eco3_net_1_X}}
  {eco3_cell_2 sky130_fd_sc_hd__or2_1
    {A eco3_net_0_X B eco3_net_1_X X u_input_stage.port_leg_started}}
  {{u_input_stage.port_start_hold\[0\]$_DFF_PP0_} sky130_fd_sc_hd__sdfrtp_1
    {SCD {u_input_stage.port_toggle_seen\[1\]} SCE scan_enable_78 CLK clock_port_leaf_3_net D u_input_stage.port_leg_started RESET_B net13019 Q {u_input_stage.port_start_hold\[0\]}}}
  {{u_input_stage.port_start_hold\[1\]$_DFF_PP0_} sky130_fd_sc_hd__sdfrtp_1
    {SCD {u_input_stage.port_start_hold\[0\]} SCE scan_enable_78 CLK clock_port_leaf_3_net D {u_input_stage.port_start_hold\[0\]} RESET_B net13019 Q {u_input_stage.port_start_hold\[1\]}}}
  {{u_input_stage.port_start_hold\[2\]$_DFF_PP0_} sky130_fd_sc_hd__sdfrtp_1
    {SCD {u_input_stage.port_start_hold\[1\]} SCE scan_enable_78 CLK clock_port_leaf_3_net D {u_input_stage.port_start_hold\[1\]} RESET_B net13019 Q {u_input_stage.port_start_hold\[2\]}}}
  {{u_input_stage.port_start_hold\[3\]$_DFF_PP0_} sky130_fd_sc_hd__sdfrtp_1
    {SCD {u_input_stage.port_start_hold\[2\]} SCE scan_enable_78 CLK clock_port_leaf_3_net D {u_input_stage.port_start_hold\[2\]} RESET_B net13019 Q {u_input_stage.port_start_hold\[3\]}}}
  {eco3_cell_3 sky130_fd_sc_hd__or4_1
    {A {u_input_stage.port_start_hold\[0\]} B {u_input_stage.port_start_hold\[1\]} C {u_input_stage.port_start_hold\[2\]}
     D {u_input_stage.port_start_hold\[3\]} X eco3_net_3_X}}
  {eco3_cell_4 sky130_fd_sc_hd__or3_1
    {A net10757 B u_input_stage.port_leg_started C eco3_net_3_X X eco3_net_4_X}}
  {u_clock_mux.u_test_reset sky130_fd_sc_hd__inv_1
    {A net12528 Y u_clock_mux.test_rst_n}}
  {u_clock_mux.u_reset_first sky130_fd_sc_hd__dfrtn_1
    {CLK_N clock_leg_clk_hr_drive_net D _008816_ RESET_B u_clock_mux.test_rst_n Q u_clock_mux.reset_first_n}}
  {u_clock_mux.u_reset_second sky130_fd_sc_hd__dfrtn_1
    {CLK_N clock_leg_clk_hr_drive_net D u_clock_mux.reset_first_n RESET_B u_clock_mux.test_rst_n Q u_clock_mux.reset_seen_n}}
  {u_clock_mux.u_reset_delay_0 sky130_fd_sc_hd__dfrtn_1
    {CLK_N clock_leg_clk_hr_drive_net D u_clock_mux.reset_seen_n RESET_B u_clock_mux.test_rst_n Q {u_clock_mux.reset_delayed_n\[0\]}}}
  {u_clock_mux.u_reset_delay_1 sky130_fd_sc_hd__dfrtn_1
    {CLK_N clock_leg_clk_hr_drive_net D {u_clock_mux.reset_delayed_n\[0\]} RESET_B u_clock_mux.test_rst_n Q {u_clock_mux.reset_delayed_n\[1\]}}}
  {u_clock_mux.u_reset_delay_2 sky130_fd_sc_hd__dfrtn_1
    {CLK_N clock_leg_clk_hr_drive_net D {u_clock_mux.reset_delayed_n\[1\]} RESET_B u_clock_mux.test_rst_n Q {u_clock_mux.reset_delayed_n\[2\]}}}
  {u_clock_mux.u_reset_fresh sky130_fd_sc_hd__and2b_1
    {A_N port_buffer_sample_rst_n_net B {u_clock_mux.reset_delayed_n\[2\]} X u_clock_mux.reset_fresh}}
  {u_clock_mux.u_leg_clear sky130_fd_sc_hd__nor2_1
    {A _000594_ B u_clock_mux.reset_fresh Y u_clock_mux.leg_clear}}
  {u_clock_mux.u_state_reset sky130_fd_sc_hd__nor2_1
    {A net12528 B u_clock_mux.leg_clear Y u_clock_mux.state_rst_n}}
}

# ----------------------------------------------------------------------------
# Rewired pins and nets
# ----------------------------------------------------------------------------

set eco_rewired {
  {{u_input_stage.port_hold$_DFF_PP1_} D eco3_net_4_X}
  {{u_input_stage.port_hold$_DFF_PP1_} SCD {u_input_stage.port_start_hold\[3\]}}
  {u_clock_mux.u_hr_leg.u_sync_second RESET_B u_clock_mux.state_rst_n}
  {u_clock_mux.u_hr_leg.u_on RESET_B u_clock_mux.state_rst_n}
  {u_clock_mux.u_lr_leg.u_sync_second RESET_B u_clock_mux.state_rst_n}
  {u_clock_mux.u_lr_leg.u_on RESET_B u_clock_mux.state_rst_n}
}

# The enable latch of each mux leg takes the latch with a reset, cleared
# with u_sync_second and u_on, and keeps its nets
set eco_replaced {
  {u_clock_mux.u_hr_leg.u_latch sky130_fd_sc_hd__dlrtn_1 {RESET_B u_clock_mux.state_rst_n}}
  {u_clock_mux.u_lr_leg.u_latch sky130_fd_sc_hd__dlrtn_1 {RESET_B u_clock_mux.state_rst_n}}
}

set eco_removed {}

# Start nets that lose or gain a pin, the clock leaf of the new registers
# among them
set eco_touched_nets {
  clock_port_leaf_3_net
  u_input_reset.released_n
  scan_enable_78
  _000578_
  _000579_
  net10757
  net13019
  net12528
  _008816_
  net983
  clock_leg_clk_hr_drive_net
  port_buffer_sample_rst_n_net
  _000594_
}

# Cells placed beside a start cell or at a point rather than at the middle
# of their nets. The port registers around port_hold fill every row from
# x = 10 to 210 um, so the shift register and its OR go to the free sites
# west of the SRAM just north of them.
set eco_beside [dict create]
foreach name {{u_input_stage.port_toggle_seen\[0\]$_DFF_PP0_} {u_input_stage.port_toggle_seen\[1\]$_DFF_PP0_}
              eco3_cell_0 eco3_cell_1 eco3_cell_2 eco3_cell_4} {
  dict set eco_beside $name {u_input_stage.port_hold$_DFF_PP1_}
}
foreach name {{u_input_stage.port_start_hold\[0\]$_DFF_PP0_} {u_input_stage.port_start_hold\[1\]$_DFF_PP0_}
              {u_input_stage.port_start_hold\[2\]$_DFF_PP0_} {u_input_stage.port_start_hold\[3\]$_DFF_PP0_}
              eco3_cell_3} {
  dict set eco_beside $name {15000 250000}
}
foreach name {u_clock_mux.u_test_reset u_clock_mux.u_reset_fresh u_clock_mux.u_leg_clear u_clock_mux.u_state_reset} {
  dict set eco_beside $name u_clock_mux.u_leg_reset
}
foreach name {u_clock_mux.u_reset_first u_clock_mux.u_reset_second u_clock_mux.u_reset_delay_0
              u_clock_mux.u_reset_delay_1 u_clock_mux.u_reset_delay_2} {
  dict set eco_beside $name u_clock_mux.u_run_second
}
