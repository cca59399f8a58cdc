{
  "top": "decoder",
  "files": [
    "rtl/common/splicer_pkg.sv",
    "rtl/common/sram_64x256.sv",
    "rtl/decoder/decoder.sv",
    "rtl/decoder/decoder_column.sv",
    "rtl/decoder/decoder_dequant.sv",
    "rtl/decoder/decoder_egress.sv",
    "rtl/decoder/decoder_feed.sv",
    "rtl/decoder/decoder_fetch.sv",
    "rtl/decoder/decoder_idct.sv",
    "rtl/decoder/decoder_idct_pass.sv",
    "rtl/decoder/decoder_lane.sv",
    "rtl/decoder/decoder_monitor.sv",
    "rtl/decoder/decoder_scan.sv",
    "rtl/decoder/decoder_stage.sv",
    "rtl/decoder/decoder_transpose.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7143,
      "target_ns": 0.7143
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "decoder_tb",
    "files": [
      "tb/decoder_tb_sink.sv",
      "tb/decoder_tb_store.sv",
      "tb/decoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +set=workload",
      "+test=onebank +set=onebank",
      "+test=scales +set=scales",
      "+test=wrap +set=wrap",
      "+test=backpressure +set=workload",
      "+test=retry_overrun +set=single",
      "+test=probe +set=workload",
      "+test=windows +set=workload",
      "+test=lost +set=workload",
      "+test=reset +set=workload",
      "+test=row_tags +set=workload",
      "+test=hold +set=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ref",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/decoder.tcl",
    "sdc": [
      "constraints/decoder_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
