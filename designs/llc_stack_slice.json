{
  "top": "llc_stack_slice",
  "files": [
    "rtl/llc_stack_pkg.sv",
    "rtl/tag_ecc_pkg.sv",
    "rtl/sram_256x128.sv",
    "rtl/tag_ecc_encode.sv",
    "rtl/tag_ecc_check.sv",
    "rtl/tag_ecc_correct.sv",
    "rtl/tag_reservation.sv",
    "rtl/tag_victim_pick.sv",
    "rtl/tag_bank.sv",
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
    "rtl/llc_stack_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "llc_stack_slice_tb",
    "files": [
      "views/bond_box_pkg.sv",
      "model/ref/llc_ref_pkg.sv",
      "tb/llc_stack_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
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
      "+test=directed",
      "+test=arrays"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ref/llc_ref_pkg.sv",
  "macros": [
    "tag_bank",
    "fakeram_256x128",
    "fakeram7_64x256",
    "bond_box"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/llc_stack_slice/config.mk",
    "sdc": [
      "constraints/llc_stack_slice/func_aged.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_rate_pct",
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
