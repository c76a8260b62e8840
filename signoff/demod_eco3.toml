# ============================================================================
# demod_eco3.toml
# Sign-off configuration of the revision 1.3 ECO
# ============================================================================

include = "signoff/demod.limits.toml"
design  = "build/eco3/source/design.json"
patience = 3

[files]
synth = "build/eco3/synth/demod.v"
def   = "build/eco3/flow/final.def"
gds   = "build/eco3/flow/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "hr"
sdc  = ["constraints/demod_hr.sdc"]

[[mode]]
name = "lr"
sdc  = ["constraints/demod_lr.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/demod_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The layout reads copies of the SRAM abstracts that give each input pin a
# gate area, so that antenna repair protects the nets into them
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# The SRAM views set 0.04 ns on address and mask pins, which no cell meets
[[timing.macro_pin]]
name   = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM Liberty limits address and mask slew to 0.04 ns, below any cell's output slew; the pins are held to the 0.5 ns limit of the constraints"

# The converter port registers hang one leaf level below the clock root, so
# that the converter inputs meet their pin timing, and a ramp of pipeline
# stages climbs from them to the body latency
[[timing.offset]]
name   = ["u_input_stage.port_*"]
reason = "converter port registers are clocked about 2 ns ahead of the sample-domain body for pin timing of the adc_ inputs against the clock at its pin (Afognak-DEMOD architecture, clock tree section), and the input ramp keeps every path within one step"

# ----------------------------------------------------------------------------
# Inserted logic
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are swapped in after the floorplan and stitched after the first global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["u_clock_mux.u_hr_leg.u_latch", "u_clock_mux.u_lr_leg.u_latch"]
reason = "each clock mux leg holds its enable in a latch that is open while its clock is low, so the enable never changes while the clock is high"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["sample_rst_n", "sys_rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "scan_mode bypasses every reset synchronizer, so each reset port drives its own domain directly while the chains shift"

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["sample_rst_n"]
to     = ["u_clock_mux.*"]
modes  = ["hr", "lr"]
reason = "Assertion and release. The reset clears the run synchronizer, u_lr_enable, u_lr_seen_first, u_lr_seen_second and each leg's u_sync_first and u_toggle at once. It reaches u_sync_second and u_on, and through them the enable latch, from u_sync_first at falling edges of the leg clock, so a running leg turns off at a falling edge and the mux output keeps its phases. u_reset_first and u_reset_second take it on clk_hr, and from the fifth falling edge of clk_hr, or at the release if that edge has not come, u_state_reset clears u_sync_second, u_on and the enable latch of both legs until the run synchronizer has seen the release. A running leg is off by then, its latch holding 0, and a leg whose clock does not run is cleared without a clock edge, at either level of that clock. At release the run synchronizer (u_run_first, u_run_second) holds every leg off until it has released on clk_hr. u_sync_first sees 0 at D, and u_toggle sees 0 once the reset has lasted two falling edges of its leg clock; after a shorter reset a start toggle taken at release only repeats the restart that follows release."

[[crossing]]
scheme = "other"
from   = ["u_clock_mux.u_run_second", "u_clock_mux.u_reset_delay_2"]
to     = ["u_clock_mux.u_lr_leg.u_sync_second", "u_clock_mux.u_lr_leg.u_on", "u_clock_mux.u_lr_leg.u_latch"]
modes  = ["hr", "lr"]
reason = "Leg state clear from the clk_hr side into the lr leg. It asserts only after the sample reset has turned a running lr leg off, or where clk_lr does not run, and releases with the run synchronizer while u_sync_first holds 0, so that u_sync_second, u_on and the enable latch leave reset with 0 at D and at Q."

[[crossing]]
scheme = "reset"
from   = ["sample_rst_n", "sys_rst_n", "ring_rst_n"]
modes  = ["hr", "lr"]
reason = "Asynchronous assertion, release through the two-flop reset synchronizer of each domain"

# ----------------------------------------------------------------------------
# Clock mux
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "static"
from   = ["u_clock_mux.u_hr_leg.u_toggle", "u_clock_mux.u_lr_leg.u_toggle", "u_clock_mux.u_lr_leg.u_on"]
to     = ["u_restart_control.*", "u_input_stage.port_toggle_seen*", "u_input_stage.port_hold*", "u_input_stage.port_start_hold*"]
reason = "Start toggles and leg_rate change only while the sample clock is stopped or is driven by the same leg, where the path is a half cycle of one clock, or when a sample reset clears the toggles, which resets every register that reads them. The port registers take the toggles at the new leg's first edge, as the restart control does."

[[crossing]]
scheme = "synchroniser"
from   = ["rate_sel"]
reason = "Asynchronous input, synchronized once on the falling edge of clk_hr"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_mux.u_lr_enable"]
reason = "lr leg enable, registered on clk_hr, into the lr leg synchronizer"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_clock_mux.u_lr_leg.u_on"]
gated_by = ["u_clock_mux.u_request", "u_clock_mux.u_run_second"]
reason   = "lr leg state into the hr synchronizers, the hr leg enable gated by the frozen request and the run flag of the hr side"

# ----------------------------------------------------------------------------
# Sample domain and ring node
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_restart_control.state[2]", "u_restart_control.state[3]", "u_restart_control.cfg_rate", "u_stream_fifo.u_write_side.ready"]
reason = "Fetch request and STATUS bits, single-bit levels"

[[crossing]]
scheme = "synchroniser"
from   = ["u_stream_fifo.u_write_side.dropped_gray"]
reason = "DROPPED count, Gray coded, one synchronizer for each bit"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request_seen", "u_ring_node.apply_flag"]
reason = "Fetch acknowledge and APPLY flag, single-bit levels"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.shadow_k_hr", "u_ring_node.shadow_k_lr", "u_ring_node.shadow_g_hr", "u_ring_node.shadow_g_lr", "u_ring_node.shadow_d_hr", "u_ring_node.shadow_d_lr", "u_ring_node.shadow_n"]
reason = "Shadow registers held while the fetch request is high, taken once the synchronized acknowledge is seen"

# ----------------------------------------------------------------------------
# Sample domain and stream side
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_stream_fifo.u_write_side.write_pointer", "u_stream_fifo.u_write_side.u_flush.state"]
reason = "Write pointer and flush state, Gray coded, one synchronizer for each bit"

[[crossing]]
scheme = "synchroniser"
from   = ["u_stream_fifo.u_read_side.read_pointer", "u_stream_fifo.u_read_side.u_flush.state"]
reason = "Read pointer and flush state, Gray coded, one synchronizer for each bit"

[[crossing]]
scheme = "qualified"
from   = ["u_stream_fifo.entries"]
reason = "FIFO entries, written before the write pointer moves and loaded into the output register only behind the synchronized pointer"

# ----------------------------------------------------------------------------
# Frozen 1.2 layout
# ----------------------------------------------------------------------------

# The edit adds the port hold of a leg start (six port registers and their
# gates) and the state clear of the mux legs (five registers on clk_hr, an
# inverter and three gates, four reset pins moved to it). The enable latch
# of each leg takes the latch with a reset, two sites wider, and is placed
# again beside its old site. No other start cell moves or goes. The new
# port registers join the port registers' clock leaf, and the new mux
# registers the clk_hr net of the mux.
[frozen]
start  = "build/eco2/flow/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "Port registers of revision 1.3 that hold the converter port from a new leg's first edge, on the port registers' clock leaf, the mux registers of the leg state clear on the clk_hr net of the mux, and the enable latch of each mux leg, replaced by the latch with a reset beside its old site"
except = [
  "u_input_stage.port_start_hold\\[0\\]$_DFF_PP0_",
  "u_input_stage.port_start_hold\\[1\\]$_DFF_PP0_",
  "u_input_stage.port_start_hold\\[2\\]$_DFF_PP0_",
  "u_input_stage.port_start_hold\\[3\\]$_DFF_PP0_",
  "u_input_stage.port_toggle_seen\\[0\\]$_DFF_PP0_",
  "u_input_stage.port_toggle_seen\\[1\\]$_DFF_PP0_",
  "u_clock_mux.u_reset_first",
  "u_clock_mux.u_reset_second",
  "u_clock_mux.u_reset_delay_0",
  "u_clock_mux.u_reset_delay_1",
  "u_clock_mux.u_reset_delay_2",
  "u_clock_mux.u_hr_leg.u_latch",
  "u_clock_mux.u_lr_leg.u_latch"
]

# ----------------------------------------------------------------------------
# ECO bounds
# ----------------------------------------------------------------------------

# The two enable latches are the only start cells that change or move, and
# their six nets come on top of the 44 of the port hold and state clear
[[goal]]
figure = "cells_moved"
max    = 2

[[goal]]
figure = "cells_resized"
max    = 2

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_added"
max    = 34

[[goal]]
figure = "nets_rerouted"
max    = 50
