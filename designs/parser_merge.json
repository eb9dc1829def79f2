{
  "top": "parser_merge",
  "files": [
    "rtl/parser_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/merge/merge_lane_buffer.sv",
    "rtl/merge/merge_half.sv",
    "rtl/lib/bist_collar.sv",
    "rtl/lib/mem_1r1w_128x64.sv",
    "rtl/merge/merge_order.sv",
    "rtl/merge/merge_credit.sv",
    "rtl/parser_merge.sv"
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
    "sync": true
  },
  "bench": {
    "top": "parser_tb",
    "files": [
      "rtl/top/parser_axi_clock.sv",
      "rtl/lib/sync_2ff.sv",
      "rtl/top/parser_reset.sv",
      "rtl/top/parser_credit_pin.sv",
      "rtl/top/parser_axi_slave.sv",
      "rtl/top/parser_registers.sv",
      "rtl/top/parser_request_queue.sv",
      "rtl/top/parser_dispatch.sv",
      "rtl/lib/mem_1r1w_64x64.sv",
      "rtl/top/parser_mbist.sv",
      "rtl/lane/lane_stream.sv",
      "rtl/lane/lane_fifo.sv",
      "rtl/lib/mem_1rw_64x256.sv",
      "rtl/lane/lane_loader.sv",
      "rtl/lane/lane_window.sv",
      "rtl/lane/lane_config.sv",
      "rtl/lib/mem_1rw_256x128.sv",
      "rtl/lane/lane_funnel.sv",
      "rtl/lane/lane_extractor.sv",
      "rtl/lib/mem_1rw_256x64.sv",
      "rtl/lane/lane_loop.sv",
      "rtl/lane/lane_output.sv",
      "rtl/parser_lane.sv",
      "rtl/parser.sv",
      "tb/parser_model_pkg.sv",
      "tb/parser_bench_pkg.sv",
      "tb/parser_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "instance": "dut.u_merge",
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
  "model": "tb/parser_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/parser_merge/config.mk",
    "sdc": [
      "flow/sdc/parser_merge_func.sdc"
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
