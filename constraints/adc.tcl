# ============================================================================
# adc.tcl
# Converter input budgets
# ============================================================================

# The converter budgets count from the clock at its pin, because the port
# registers hang one leaf level below the first tap of the sample tree
switch $mode {
  hr {
    set_input_delay -clock clk_hr -min 1.0 [get_ports adc_*]
    set_input_delay -clock clk_hr -max 4.4 [get_ports adc_*]
  }
  lr {
    set_input_delay -clock clk_lr -min 1.0 [get_ports adc_*]
    set_input_delay -clock clk_lr -max 6.4 [get_ports adc_*]
  }
  shift {
    set outside [at_mean_arrival scan_clk]
    set_input_delay {*}$outside -min 0.0  [get_ports adc_*]
    set_input_delay {*}$outside -max 20.0 [get_ports adc_*]
  }
}
