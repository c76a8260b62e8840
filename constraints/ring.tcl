# ============================================================================
# ring.tcl
# Register ring budgets on clk_ring
# ============================================================================

set outside [at_mean_arrival clk_ring]

set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay  {*}$outside -min 0.0  $ring_inputs
set_input_delay  {*}$outside -max 20.0 $ring_inputs

set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$outside -min 0.0  $ring_outputs
set_output_delay {*}$outside -max 20.0 $ring_outputs
