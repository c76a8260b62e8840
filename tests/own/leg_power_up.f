tests/own/leg_power_up_tb.sv
