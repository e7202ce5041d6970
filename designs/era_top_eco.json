{
  "top": "era_top",
  "files": [
    "build/eco/src/rtl/era_pkg.sv",
    "build/eco/src/rtl/era_clock_gate.sv",
    "build/eco/src/rtl/era_sram_256x128.sv",
    "build/eco/src/rtl/era_sram_256x64.sv",
    "build/eco/src/rtl/era_sram_256x34.sv",
    "build/eco/src/rtl/slice_ingress.sv",
    "build/eco/src/rtl/slice_context.sv",
    "build/eco/src/rtl/slice_free_list.sv",
    "build/eco/src/rtl/slice_buffer.sv",
    "build/eco/src/rtl/slice_reader.sv",
    "build/eco/src/rtl/slice_desc_queue.sv",
    "build/eco/src/rtl/slice_sweep.sv",
    "build/eco/src/rtl/slice_config.sv",
    "build/eco/src/rtl/era_slice.sv",
    "build/eco/src/rtl/era_reset_sync.sv",
    "build/eco/src/rtl/era_sram_256x256.sv",
    "build/eco/src/rtl/era_regfile_64x64.sv",
    "build/eco/src/rtl/top_reset.sv",
    "build/eco/src/rtl/top_desc_intake.sv",
    "build/eco/src/rtl/top_desc_queue.sv",
    "build/eco/src/rtl/top_egress_sched.sv",
    "build/eco/src/rtl/top_merge.sv",
    "build/eco/src/rtl/top_egress_out.sv",
    "build/eco/src/rtl/top_counters.sv",
    "build/eco/src/rtl/era_id_bit.sv",
    "build/eco/src/rtl/top_config.sv",
    "build/eco/src/rtl/top_sweep.sv",
    "build/eco/src/rtl/era_top.sv"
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
    "sync": false
  },
  "bench": {
    "top": "era_tb",
    "files": [
      "build/eco/src/tb/era_ref_model.sv",
      "build/eco/src/tb/era_scoreboard.sv",
      "build/eco/src/tb/era_traffic.sv",
      "build/eco/src/tb/era_tb.sv"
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
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/era_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x34",
    "fakeram7_256x256",
    "fakeregfile_64x64",
    "era_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/era_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_cells_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
