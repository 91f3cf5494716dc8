{
  "top": "tag_bank",
  "files": [
    "rtl/llc_stack_pkg.sv",
    "rtl/tag_ecc_pkg.sv",
    "rtl/sram_256x128.sv",
    "rtl/tag_ecc_encode.sv",
    "rtl/tag_ecc_check.sv",
    "rtl/tag_ecc_correct.sv",
    "rtl/tag_reservation.sv",
    "rtl/tag_victim_pick.sv",
    "rtl/tag_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_reset",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "llc_stack_slice_tb",
    "files": [
      "rtl/reset_sync.sv",
      "rtl/reset_stage.sv",
      "rtl/clock_gate.sv",
      "rtl/sram_64x256.sv",
      "rtl/bond_box.sv",
      "rtl/mesh_stage.sv",
      "rtl/request_router.sv",
      "rtl/miss_queue.sv",
      "rtl/response_unit.sv",
      "rtl/channel_scheduler.sv",
      "rtl/fill_buffer.sv",
      "rtl/write_crossbar.sv",
      "rtl/read_crossbar.sv",
      "rtl/victim_buffer.sv",
      "rtl/bond_channel.sv",
      "rtl/llc_stack_slice.sv",
      "views/bond_box_pkg.sv",
      "model/ref/llc_ref_pkg.sv",
      "tb/llc_stack_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=ecc",
      "+test=sku8",
      "+test=victim",
      "+test=full_queue",
      "+test=storm",
      "+test=directed"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ref/llc_ref_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tag_bank/config.mk",
    "sdc": [
      "constraints/tag_bank/func_aged.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Dual-Core Multi-Threaded Xeon Processor with 16MB L3 Cache",
      "Circuit Technologies for Multi-Core Processor Design",
      "The First Six-Core Intel Xeon Microprocessor"
    ]
  }
}
