{
  "top": "cnb",
  "files": [
    "rtl/cnb.sv",
    "rtl/cnb_accumulator.sv",
    "rtl/cnb_basis_store.sv",
    "rtl/cnb_beat_former.sv",
    "rtl/cnb_clock_gate.sv",
    "rtl/cnb_cmul.sv",
    "rtl/cnb_coef_round.sv",
    "rtl/cnb_compress_3to2.sv",
    "rtl/cnb_cov_store.sv",
    "rtl/cnb_job_queue.sv",
    "rtl/cnb_lane.sv",
    "rtl/cnb_lane_sum.sv",
    "rtl/cnb_op_pipeline.sv",
    "rtl/cnb_prefix_add.sv",
    "rtl/cnb_regs.sv",
    "rtl/cnb_reset_sync.sv",
    "rtl/cnb_result_beat.sv",
    "rtl/cnb_ring_node.sv",
    "rtl/cnb_round_sat.sv",
    "rtl/cnb_rsqrt.sv",
    "rtl/cnb_rsqrt_seed.sv",
    "rtl/cnb_sequencer.sv",
    "rtl/cnb_sram.sv",
    "rtl/cnb_stream_in.sv",
    "rtl/cnb_stream_out.sv",
    "rtl/cnb_sync.sv",
    "rtl/cnb_weight_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cnb_tb",
    "files": [
      "tb/cnb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +verilator+quiet",
      "+test=review_order +verilator+quiet",
      "+test=review_basis +verilator+quiet",
      "+test=review_second +verilator+quiet",
      "+test=numeric +verilator+quiet",
      "+test=framing +verilator+quiet",
      "+test=reset_traffic +verilator+quiet",
      "+test=reset_minimum +verilator+quiet",
      "+test=sweep_ring +verilator+quiet",
      "+test=sweep_core +verilator+quiet",
      "+test=ring +verilator+quiet",
      "+test=residual +verilator+quiet"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cnb_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cnb_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
