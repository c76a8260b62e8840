# ============================================================================
# scan.tcl
# Scan port budgets, half of each chain clock
# ============================================================================

# ----------------------------------------------------------------------------
# Sample-domain chains 0 to 5, scan_en and scan_mode
# ----------------------------------------------------------------------------

# Half the period, rounded up to the picosecond
set outside [at_mean_arrival $sample_clock]
set half    [expr {ceil(500.0 * [get_property [get_clocks $sample_clock] period]) / 1000.0}]

set sample_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_en scan_mode}]
set sample_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]

set_input_delay  {*}$outside -min 0.0   $sample_inputs
set_input_delay  {*}$outside -max $half $sample_inputs
set_output_delay {*}$outside -min 0.0   $sample_outputs
set_output_delay {*}$outside -max $half $sample_outputs

# Outside mode shift scan_clk is a plain input that the closed test leg stops
if {$mode ne "shift"} {
  set_input_delay {*}$outside -min 0.0   [get_ports scan_clk]
  set_input_delay {*}$outside -max $half [get_ports scan_clk]
}

# ----------------------------------------------------------------------------
# Stream chain 6
# ----------------------------------------------------------------------------

set outside [at_mean_arrival clk_sys]
set half    [expr {ceil(500.0 * [get_property [get_clocks clk_sys] period]) / 1000.0}]

set_input_delay  {*}$outside -min 0.0   [get_ports {scan_in[6]}]
set_input_delay  {*}$outside -max $half [get_ports {scan_in[6]}]
set_output_delay {*}$outside -min 0.0   [get_ports {scan_out[6]}]
set_output_delay {*}$outside -max $half [get_ports {scan_out[6]}]

# ----------------------------------------------------------------------------
# Ring chain 7
# ----------------------------------------------------------------------------

set outside [at_mean_arrival clk_ring]
set half    [expr {ceil(500.0 * [get_property [get_clocks clk_ring] period]) / 1000.0}]

set_input_delay  {*}$outside -min 0.0   [get_ports {scan_in[7]}]
set_input_delay  {*}$outside -max $half [get_ports {scan_in[7]}]
set_output_delay {*}$outside -min 0.0   [get_ports {scan_out[7]}]
set_output_delay {*}$outside -max $half [get_ports {scan_out[7]}]
