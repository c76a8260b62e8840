# ------------------------------------------------------------------------------
# demod.limits.toml
# Specification limits for the demod block
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "sky130hd"
cells = 76000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0, sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0 }

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk_hr"]
modes          = ["hr", "lr", "shift"]
period_ns      = 11.111
uncertainty_ns = [0.05, 0.3333]

[[timing.clock]]
name           = ["clk_lr"]
modes          = ["hr", "lr", "shift"]
period_ns      = 16.0
uncertainty_ns = [0.05, 0.48]

[[timing.clock]]
name           = ["clk_sys"]
modes          = ["hr", "lr", "shift"]
period_ns      = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = ["clk_ring"]
modes          = ["hr", "lr", "shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name           = ["scan_clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name     = ["adc_*"]
modes    = ["hr"]
input_ns = [1.0, 4.4]
against  = "pin"

[[timing.port]]
name     = ["adc_*"]
modes    = ["lr"]
input_ns = [1.0, 6.4]
against  = "pin"

[[timing.port]]
name      = ["adc_*"]
modes     = ["shift"]
input_pct = [0.0, 50.0]

[[timing.port]]
name      = ["m_axis_*"]
modes     = ["hr", "lr", "shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name      = ["ring_*"]
modes     = ["hr", "lr", "shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name       = ["scan_*"]
modes      = ["hr", "lr", "shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name    = ["*"]
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_hr_samples_per_cycle"
min    = 2.0

[[goal]]
figure = "bench_lr_samples_per_cycle"
min    = 2.0

# Outline at RTL freeze: 45% utilization of the frozen netlist at 1.5:1,
# core 3,055.8 x 2,037.3 um with a 10 um ring, about 6.33 mm2 of die
[[goal]]
figure = "die_area_um2"
max    = 6400000
