tests/own/reset_phase_tb.sv
