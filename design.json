{
  "top": "challis_tsvad",
  "files": [
    "rtl/challis_tsvad.sv",
    "rtl/tsvad_adder_tree.sv",
    "rtl/tsvad_clock_gate.sv",
    "rtl/tsvad_csr.sv",
    "rtl/tsvad_gain_clamp.sv",
    "rtl/tsvad_gain_floor.sv",
    "rtl/tsvad_gru.sv",
    "rtl/tsvad_gru_product.sv",
    "rtl/tsvad_lane.sv",
    "rtl/tsvad_lane_array.sv",
    "rtl/tsvad_memory.sv",
    "rtl/tsvad_operand_file.sv",
    "rtl/tsvad_requant.sv",
    "rtl/tsvad_sequencer.sv",
    "rtl/tsvad_softmax.sv",
    "rtl/tsvad_softmax_exp_table.sv",
    "rtl/tsvad_softmax_rcp_table.sv",
    "rtl/tsvad_sram.sv",
    "rtl/tsvad_stream_in.sv",
    "rtl/tsvad_stream_out.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tsvad_tb",
    "files": [
      "tb/tsvad_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hop +seed=2",
      "+test=stall +seed=3 +frames=16",
      "+test=reset_core +seed=5",
      "+test=reset_cfg +seed=7",
      "+test=softmax +case=one_slot",
      "+test=softmax +case=dominant",
      "+test=registers +seed=17",
      "+test=reset_events"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tsvad_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
