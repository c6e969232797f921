{
  "top": "fbd",
  "files": [
    "rtl/fbd_sync.sv",
    "rtl/fbd_clock_gate.sv",
    "rtl/fbd_clock_mux.sv",
    "rtl/fbd_sram_64x64.sv",
    "rtl/fbd_sram_32x46.sv",
    "rtl/fbd_reg_port.sv",
    "rtl/fbd_burst_buffer.sv",
    "rtl/fbd_header_parser.sv",
    "rtl/fbd_segment_aligner.sv",
    "rtl/fbd_lane_dispatch.sv",
    "rtl/fbd_decode_lane.sv",
    "rtl/fbd_bank_write.sv",
    "rtl/fbd_plane_banks.sv",
    "rtl/fbd_pixel_out.sv",
    "rtl/fbd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fbd_tb",
    "files": [
      "tb/fbd_tb_pkg.sv",
      "tb/fbd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=ctrl",
      "+test=registers",
      "+test=cases",
      "+test=test_clock"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fbd_cycle.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/fbd_func.sdc",
      "constraints/fbd_shift.sdc"
    ]
  },
  "goal": {
    "figure": "tile_cycles_over_target",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
