tests/own/traffic_tb.sv
