rtl/demod_pkg.sv
rtl/sync_2ff.sv
rtl/clock_gate.sv
rtl/sram_512x32.sv
rtl/sram_512x32_single.sv
rtl/sram_256x32.sv
rtl/cordic_vector.sv
rtl/cordic_rotate.sv
rtl/scan_out_gate.sv
rtl/clock_mux_leg.sv
rtl/clock_mux.sv
rtl/reset_sync.sv
rtl/restart_control.sv
rtl/ring_node.sv
rtl/input_stage.sv
rtl/ref_tracker.sv
rtl/phasor_delay.sv
rtl/gauge_diff.sv
rtl/combiner.sv
rtl/decimator.sv
rtl/phase_unit.sv
rtl/stream_flush.sv
rtl/stream_write_side.sv
rtl/stream_read_side.sv
rtl/stream_fifo.sv
rtl/demod.sv
