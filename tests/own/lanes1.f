tests/own/traffic_tb.sv
tests/own/lanes1_tb.sv
