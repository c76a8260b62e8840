tests/own/scan_shift_tb.sv
