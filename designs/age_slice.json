{
  "top": "age_slice",
  "files": [
    "rtl/common/age_clock_gate.v",
    "rtl/common/age_sram_bank.v",
    "rtl/common/age_sync_bit.v",
    "rtl/common/age_sync_reset.v",
    "rtl/slice/age_desc_queue.v",
    "rtl/slice/age_egress_buffer.v",
    "rtl/slice/age_link_egress.v",
    "rtl/slice/age_link_ingress.v",
    "rtl/slice/age_seg_pool.v",
    "rtl/slice/age_slice.v",
    "rtl/slice/age_staging_bank.v",
    "rtl/slice/age_stream_skid.v",
    "rtl/slice/age_xb_write.v"
  ],
  "inc": [
    "rtl/slice"
  ],
  "clocks": [
    {
      "port": "clk_link",
      "period_ns": 0.9412,
      "target_ns": 0.9412
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "age_slice_tb",
    "files": [
      "tb/age_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=crossbar_write",
      "+test=flush_free",
      "+test=ingress_pairs",
      "+test=read_pause",
      "+test=flush_pulse",
      "+test=flush_priority",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/age_ref_model.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "sdc/age_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
