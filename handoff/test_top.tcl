# ============================================================================
# test_top.tcl
# Interface budgets of the test top, at the block pins
# ============================================================================

# Every budget counts from its clock at the block's clock pin, in ns, as the
# chip gives it (Afognak-DEMOD integration notes, section 4)
switch $mode {
  hr    { set sample_budget {clk_hr   1.0 4.4} ; set scan_budget {clk_hr   0.0 5.556} }
  lr    { set sample_budget {clk_lr   1.0 6.4} ; set scan_budget {clk_lr   0.0 8.0} }
  shift { set sample_budget {scan_clk 0.0 20.0}; set scan_budget {scan_clk 0.0 20.0} }
}

#   interface      direction  ports                                                     clock, min, max
set interfaces [list \
  converter       input      {adc_data[*] adc_valid adc_trace_start}                   $sample_budget \
  stream_in       input      {m_axis_tready}                                           {clk_sys  0.0 6.0} \
  stream_out      output     {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid} {clk_sys  0.0 6.0} \
  ring_in         input      {ring_in_data[*] ring_in_valid}                           {clk_ring 0.0 20.0} \
  ring_out        output     {ring_out_data[*] ring_out_valid}                         {clk_ring 0.0 20.0} \
  scan_in         input      {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]} $scan_budget \
  scan_out        output     {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]} $scan_budget \
  scan_stream_in  input      {scan_in[6]}                                              {clk_sys  0.0 6.667} \
  scan_stream_out output     {scan_out[6]}                                             {clk_sys  0.0 6.667} \
  scan_ring_in    input      {scan_in[7]}                                              {clk_ring 0.0 20.0} \
  scan_ring_out   output     {scan_out[7]}                                             {clk_ring 0.0 20.0} \
]

foreach {name direction ports budget} $interfaces {
  lassign $budget clock min max
  set objects [get_ports $ports]
  set_${direction}_delay -clock $clock -min $min $objects
  set_${direction}_delay -clock $clock -max $max $objects
}
