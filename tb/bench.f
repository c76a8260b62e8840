tb/stream_checker.sv
tb/ring_monitor.sv
tb/demod_tb.sv
