{
  "top": "ffe_array",
  "files": [
    "rtl/ffe_pkg.sv",
    "rtl/adapt_supervisor.sv",
    "rtl/cfg_rx_buffer.sv",
    "rtl/cfg_stream_decoder.sv",
    "rtl/cfg_top_regs.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/err_stats.sv",
    "rtl/ffe_adder_tree.sv",
    "rtl/ffe_array.sv",
    "rtl/ffe_lane.sv",
    "rtl/ffe_lane_csr.sv",
    "rtl/ffe_lms_accum.sv",
    "rtl/ffe_lms_gradient.sv",
    "rtl/ffe_products.sv",
    "rtl/ffe_sample_line.sv",
    "rtl/ffe_slicer.sv",
    "rtl/lane_spine.sv",
    "rtl/metal_rev_bit.sv",
    "rtl/pcs_aligner.sv",
    "rtl/reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.800,
      "target_ns": 0.800
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ffe_array_tb",
    "files": [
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
  "macros": [
    "ffe_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ffe_array.func.sdc"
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
