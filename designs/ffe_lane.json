{
  "top": "ffe_lane",
  "files": [
    "rtl/ffe_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/ffe_sample_line.sv",
    "rtl/ffe_products.sv",
    "rtl/ffe_adder_tree.sv",
    "rtl/ffe_slicer.sv",
    "rtl/ffe_lms_gradient.sv",
    "rtl/ffe_lms_accum.sv",
    "rtl/ffe_lane_csr.sv",
    "rtl/ffe_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.800,
      "target_ns": 0.800
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ffe_array_tb",
    "files": [
      "rtl/adapt_supervisor.sv",
      "rtl/cfg_rx_buffer.sv",
      "rtl/cfg_stream_decoder.sv",
      "rtl/cfg_top_regs.sv",
      "rtl/clock_mux.sv",
      "rtl/err_stats.sv",
      "rtl/ffe_array.sv",
      "rtl/lane_spine.sv",
      "rtl/metal_rev_bit.sv",
      "rtl/pcs_aligner.sv",
      "rtl/reset_sync.sv",
      "model/ffe_lane_model.sv",
      "model/ffe_top_model.sv",
      "tb/ffe_array_tb.sv"
    ],
    "inc": [],
    "defines": [
      "METAL_REV_VALUE=16'h0600"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=reset_traffic",
      "+test=idle_adc",
      "+test=framing",
      "+test=saturation",
      "+test=backpressure",
      "+test=valid_gaps",
      "+test=modes",
      "+test=aligner",
      "+test=convergence",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ffe_lane_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ffe_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decisions_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
