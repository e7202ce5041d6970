{
  "top": "era_slice",
  "files": [
    "rtl/era_pkg.sv",
    "rtl/era_clock_gate.sv",
    "rtl/era_sram_256x128.sv",
    "rtl/era_sram_256x64.sv",
    "rtl/era_sram_256x34.sv",
    "rtl/slice_ingress.sv",
    "rtl/slice_context.sv",
    "rtl/slice_free_list.sv",
    "rtl/slice_buffer.sv",
    "rtl/slice_reader.sv",
    "rtl/slice_desc_queue.sv",
    "rtl/slice_sweep.sv",
    "rtl/slice_config.sv",
    "rtl/era_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "era_tb",
    "files": [
      "rtl/era_reset_sync.sv",
      "rtl/era_sram_256x256.sv",
      "rtl/era_regfile_64x64.sv",
      "rtl/top_reset.sv",
      "rtl/top_desc_intake.sv",
      "rtl/top_desc_queue.sv",
      "rtl/top_egress_sched.sv",
      "rtl/top_merge.sv",
      "rtl/top_egress_out.sv",
      "rtl/top_counters.sv",
      "rtl/era_id_bit.sv",
      "rtl/top_config.sv",
      "rtl/top_sweep.sv",
      "rtl/era_top.sv",
      "tb/era_ref_model.sv",
      "tb/era_scoreboard.sv",
      "tb/era_traffic.sv",
      "tb/era_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=one_cell",
      "+test=trim",
      "+test=sweep",
      "+test=queues_full",
      "+test=backpressure",
      "+test=malformed",
      "+test=reuse",
      "+test=config",
      "+test=reset",
      "+test=descriptor_level",
      "+test=descriptor_write"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/specification.rst",
  "model": "tb/era_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x34"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/era_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_words_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
