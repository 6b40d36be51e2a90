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
    "top": "age_tb",
    "files": [
      "rtl/top/age_ahb_port.v",
      "rtl/top/age_passthrough.v",
      "rtl/top/age_phase_seq.v",
      "rtl/top/age_reg_file.v",
      "rtl/top/age_reset_ctrl.v",
      "rtl/top/age_scoreboard.v",
      "rtl/top/age_so_port.v",
      "rtl/top/age_top.v",
      "rtl/top/age_xb_egress_chain.v",
      "rtl/top/age_xb_ingress_chain.v",
      "rtl/top/age_xb_read_port.v",
      "rtl/top/age_xb_scheduler.v",
      "rtl/top/age_xb_write_mux.v",
      "rtl/top/age_xb_writer.v",
      "model/age_ref_model.sv",
      "tb/age_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=resets",
      "+test=handshake",
      "+test=backpressure",
      "+test=framing",
      "+test=reserve",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=port_drop+short_down",
      "+test=op_cut+handshake_hold"
    ],
    "instance": "dut.u_slice0",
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
