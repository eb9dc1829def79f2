{
  "top": "parser",
  "files": [
    "build/eco/src/rtl/parser_pkg.sv",
    "build/eco/src/rtl/lib/clock_gate.sv",
    "build/eco/src/rtl/top/parser_axi_clock.sv",
    "build/eco/src/rtl/lib/sync_2ff.sv",
    "build/eco/src/rtl/top/parser_reset.sv",
    "build/eco/src/rtl/top/parser_axi_slave.sv",
    "build/eco/src/rtl/top/parser_registers.sv",
    "build/eco/src/rtl/top/parser_request_queue.sv",
    "build/eco/src/rtl/top/parser_dispatch.sv",
    "build/eco/src/rtl/lib/bist_collar.sv",
    "build/eco/src/rtl/lib/mem_1r1w_64x64.sv",
    "build/eco/src/rtl/top/parser_mbist.sv",
    "build/eco/src/rtl/lane/lane_stream.sv",
    "build/eco/src/rtl/lane/lane_fifo.sv",
    "build/eco/src/rtl/lib/mem_1rw_64x256.sv",
    "build/eco/src/rtl/lane/lane_loader.sv",
    "build/eco/src/rtl/lane/lane_window.sv",
    "build/eco/src/rtl/lane/lane_config.sv",
    "build/eco/src/rtl/lib/mem_1rw_256x128.sv",
    "build/eco/src/rtl/lane/lane_funnel.sv",
    "build/eco/src/rtl/lane/lane_extractor.sv",
    "build/eco/src/rtl/lib/mem_1rw_256x64.sv",
    "build/eco/src/rtl/lane/lane_loop.sv",
    "build/eco/src/rtl/lane/lane_output.sv",
    "build/eco/src/rtl/parser_lane.sv",
    "build/eco/src/rtl/merge/merge_lane_buffer.sv",
    "build/eco/src/rtl/merge/merge_half.sv",
    "build/eco/src/rtl/lib/mem_1r1w_128x64.sv",
    "build/eco/src/rtl/merge/merge_order.sv",
    "build/eco/src/rtl/merge/merge_credit.sv",
    "build/eco/src/rtl/parser_merge.sv",
    "build/eco/src/rtl/parser.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6896,
      "target_ns": 0.6896
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "parser_tb",
    "files": [
      "build/eco/src/tb/parser_model_pkg.sv",
      "build/eco/src/tb/parser_bench_pkg.sv",
      "build/eco/src/tb/parser_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=mbist",
      "+test=mbist_fault +macro_fault=u_lane2/u_bank1 +macro_fault_bit=5",
      "+test=reset",
      "+test=config_live",
      "+test=errors",
      "+test=depth0",
      "+test=traffic",
      "+test=hash",
      "+test=drain",
      "+test=stress"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/parser_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "parser_lane",
    "parser_merge"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/parser/config.mk",
    "sdc": [
      "flow/sdc/parser_func.sdc"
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
