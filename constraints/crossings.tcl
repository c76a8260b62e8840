# ============================================================================
# crossings.tcl
# Bounds on clock-domain crossings and asynchronous inputs
# ============================================================================

# Each crossing is bounded by the shorter period of its two clocks, so that
# the bits of a Gray pointer or a held word never arrive a cycle apart

set sample_period [get_property [get_clocks $sample_clock] period]

# ----------------------------------------------------------------------------
# Sample domain and stream side
# ----------------------------------------------------------------------------

set bound [expr {min($sample_period, 13.333)}]

# Gray write pointer and flush state synchronized, FIFO entries held
set_max_delay -ignore_clock_latency $bound -from [get_clocks $sample_clock] -to [get_clocks clk_sys]
# No hold check into the stream side synchronizers
set_false_path -hold -from [get_clocks $sample_clock] -to [get_clocks clk_sys]

# Gray read pointer and flush state, synchronized
set_max_delay -ignore_clock_latency $bound -from [get_clocks clk_sys] -to [get_clocks $sample_clock]
# No hold check into the sample side synchronizers
set_false_path -hold -from [get_clocks clk_sys] -to [get_clocks $sample_clock]

# ----------------------------------------------------------------------------
# Sample domain and ring node
# ----------------------------------------------------------------------------

set bound [expr {min($sample_period, 40.0)}]

# Fetch request, status bits and the Gray DROPPED count, synchronized
set_max_delay -ignore_clock_latency $bound -from [get_clocks $sample_clock] -to [get_clocks clk_ring]
# No hold check into the ring side synchronizers
set_false_path -hold -from [get_clocks $sample_clock] -to [get_clocks clk_ring]

# Fetch acknowledge and APPLY synchronized, shadow registers held by the
# four-phase handshake
set_max_delay -ignore_clock_latency $bound -from [get_clocks clk_ring] -to [get_clocks $sample_clock]
# No hold check into the sample side synchronizers and shadow captures
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks $sample_clock]

# ----------------------------------------------------------------------------
# Clock mux legs
# ----------------------------------------------------------------------------

# lr leg enable into its synchronizer, and in mode lr the hr leg start toggle
# into the sample domain
set_max_delay -ignore_clock_latency 11.111 -from [get_clocks clk_hr] -to [get_clocks clk_lr]
# No hold check into the lr leg synchronizer
set_false_path -hold -from [get_clocks clk_hr] -to [get_clocks clk_lr]

# lr leg state into the hr synchronizers, and in mode hr the lr leg start
# toggle and leg_rate into the sample domain, which change only while the
# sample clock is stopped
set_max_delay -ignore_clock_latency 11.111 -from [get_clocks clk_lr] -to [get_clocks clk_hr]
# No hold check into the hr synchronizers
set_false_path -hold -from [get_clocks clk_lr] -to [get_clocks clk_hr]

if {$mode eq "shift"} {
  # Start toggles and leg_rate into the sample domain, static while scan_mode
  # holds the legs in reset
  set_max_delay -ignore_clock_latency 11.111 -from [get_clocks clk_hr] -to [get_clocks scan_clk]
  # No hold check from the hr leg into the scan domain
  set_false_path -hold -from [get_clocks clk_hr] -to [get_clocks scan_clk]
  # Start toggle and leg_rate of the lr leg, static in the same way
  set_max_delay -ignore_clock_latency 16.0 -from [get_clocks clk_lr] -to [get_clocks scan_clk]
  # No hold check from the lr leg into the scan domain
  set_false_path -hold -from [get_clocks clk_lr] -to [get_clocks scan_clk]
}

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# These inputs change at any time. Each gets a zero input delay on the clock
# that samples it, so that it counts as constrained, and the bound below
# replaces its timing.
set_input_delay -clock clk_hr        0.0 [get_ports rate_sel]
set_input_delay -clock $sample_clock 0.0 [get_ports sample_rst_n]
set_input_delay -clock clk_sys       0.0 [get_ports sys_rst_n]
set_input_delay -clock clk_ring      0.0 [get_ports ring_rst_n]

# rate_sel is synchronized once, on the falling edge of clk_hr
set_max_delay -ignore_clock_latency 11.111 -from [get_ports rate_sel]
# No hold check from rate_sel
set_false_path -hold -from [get_ports rate_sel]

# sample_rst_n asserts the mux legs and the sample reset synchronizer, and in
# mode shift the whole sample domain through the bypass
set_max_delay -ignore_clock_latency $sample_period -from [get_ports sample_rst_n]
# No hold check from sample_rst_n
set_false_path -hold -from [get_ports sample_rst_n]

# sys_rst_n asserts the stream reset synchronizer
set_max_delay -ignore_clock_latency 13.333 -from [get_ports sys_rst_n]
# No hold check from sys_rst_n
set_false_path -hold -from [get_ports sys_rst_n]

# ring_rst_n asserts the ring reset synchronizer
set_max_delay -ignore_clock_latency 40.0 -from [get_ports ring_rst_n]
# No hold check from ring_rst_n
set_false_path -hold -from [get_ports ring_rst_n]
