# ============================================================================
# stream.tcl
# AXI4-Stream budgets on clk_sys
# ============================================================================

set outside [at_mean_arrival clk_sys]

set_input_delay  {*}$outside -min 0.0 [get_ports m_axis_tready]
set_input_delay  {*}$outside -max 6.0 [get_ports m_axis_tready]

set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$outside -min 0.0 $stream_outputs
set_output_delay {*}$outside -max 6.0 $stream_outputs
