{
  "top": "splicer",
  "files": [
    "rtl/common/splicer_pkg.sv",
    "rtl/common/clock_divider.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_128x64.sv",
    "rtl/common/sram_256x256.sv",
    "rtl/common/sram_64x256.sv",
    "rtl/encoder/encoder.sv",
    "rtl/encoder/encoder_coder.sv",
    "rtl/encoder/encoder_coder_lane.sv",
    "rtl/encoder/encoder_coef_store.sv",
    "rtl/encoder/encoder_cost.sv",
    "rtl/encoder/encoder_cost_lane.sv",
    "rtl/encoder/encoder_dct.sv",
    "rtl/encoder/encoder_dct_stage.sv",
    "rtl/encoder/encoder_ingress.sv",
    "rtl/encoder/encoder_input_port.sv",
    "rtl/encoder/encoder_pack_lane.sv",
    "rtl/encoder/encoder_packer.sv",
    "rtl/encoder/encoder_select.sv",
    "rtl/encoder/encoder_write_port.sv",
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
    "rtl/decoder/decoder_transpose.sv",
    "rtl/top/band_store.sv",
    "rtl/top/clock_reset.sv",
    "rtl/top/crossbar.sv",
    "rtl/top/decoder_link.sv",
    "rtl/top/encoder_link.sv",
    "rtl/top/input_progress.sv",
    "rtl/top/reg_block.sv",
    "rtl/top/splicer.sv",
    "rtl/top/store_bank.sv",
    "rtl/top/store_clear.sv",
    "rtl/top/store_desc.sv",
    "rtl/top/store_pair.sv",
    "rtl/top/write_port.sv",
    "rtl/top/xbar_arbiter.sv",
    "rtl/top/xbar_request.sv",
    "rtl/top/xbar_return.sv"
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
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "splicer_tb",
    "files": [
      "tb/splicer_tb_pkg.sv",
      "tb/slice_codec_pkg.sv",
      "tb/axi_lite_master.sv",
      "tb/axi_lite_monitor.sv",
      "tb/video_source.sv",
      "tb/video_sink.sv",
      "tb/splicer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=wrap",
      "+test=backpressure",
      "+test=stall",
      "+test=single",
      "+test=onebank",
      "+test=scales",
      "+test=resets",
      "+test=random_start +verilator+rand+reset+2 +verilator+seed+7",
      "+test=windows",
      "+test=crossing",
      "+test=lost"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ref",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_128x64",
    "fakeram7_64x256",
    "encoder",
    "decoder"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/common.tcl",
    "sdc": [
      "constraints/splicer_func.sdc"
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
