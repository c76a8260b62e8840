{
  "top": "demod",
  "files": [
    "rtl/demod_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_512x32_single.sv",
    "rtl/sram_256x32.sv",
    "rtl/cordic_vector.sv",
    "rtl/cordic_rotate.sv",
    "rtl/scan_out_gate.sv",
    "rtl/clock_mux_leg.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_sync.sv",
    "rtl/restart_control.sv",
    "rtl/ring_node.sv",
    "rtl/input_stage.sv",
    "rtl/ref_tracker.sv",
    "rtl/phasor_delay.sv",
    "rtl/gauge_diff.sv",
    "rtl/combiner.sv",
    "rtl/decimator.sv",
    "rtl/phase_unit.sv",
    "rtl/stream_flush.sv",
    "rtl/stream_write_side.sv",
    "rtl/stream_read_side.sv",
    "rtl/stream_fifo.sv",
    "rtl/demod.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_hr",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "clk_lr",
      "period_ns": 16.0,
      "target_ns": 16.0
    },
    {
      "port": "clk_sys",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "sample_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "sys_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "demod_tb",
    "files": [
      "tb/stream_checker.sv",
      "tb/ring_monitor.sv",
      "tb/demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload_hr",
      "+test=workload_lr",
      "+test=reset_sample",
      "+test=reset_sys",
      "+test=reset_ring",
      "+test=clock_switch",
      "+test=backpressure",
      "+test=config_writes",
      "+test=extremes",
      "+test=short_traces",
      "+test=ring",
      "+test=pmem"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/demod_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/demod_hr.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}