tests/own/four_state_tb.sv
