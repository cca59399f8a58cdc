{
  "top": "encoder",
  "files": [
    "rtl/common/splicer_pkg.sv",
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
    "rtl/encoder/encoder_write_port.sv"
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
    "top": "encoder_tb",
    "files": [
      "tb/encoder_tb_source.sv",
      "tb/encoder_tb_store.sv",
      "tb/encoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +set=workload",
      "+test=single +set=single",
      "+test=onebank +set=onebank",
      "+test=wrap +set=wrap",
      "+test=scales +set=scales",
      "+test=stall +set=stall",
      "+test=reset +set=workload",
      "+test=geometry +set=workload +width=3 +height=4",
      "+test=tall +set=workload +width=1 +height=33 +sof=first",
      "+test=fit +set=fit",
      "+test=cut +set=stall",
      "+test=sof_twice +set=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ref",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/encoder.tcl",
    "sdc": [
      "constraints/encoder_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_enc_slice_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
