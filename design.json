{
  "top": "vcr",
  "files": [
    "rtl/vcr_clock_gate.sv",
    "rtl/vcr_reset_sync.sv",
    "rtl/vcr_reset_ahead.sv",
    "rtl/vcr_sram_1r1w_128x64.sv",
    "rtl/vcr_find_first.sv",
    "rtl/vcr_free_bank.sv",
    "rtl/vcr_free_class.sv",
    "rtl/vcr_free_list.sv",
    "rtl/vcr_rename_if.sv",
    "rtl/vcr_shadow_map.sv",
    "rtl/vcr_ckpt_pool.sv",
    "rtl/vcr_ptr_table.sv",
    "rtl/vcr_map_store.sv",
    "rtl/vcr_epoch_store.sv",
    "rtl/vcr_recovery.sv",
    "rtl/vcr_restore_if.sv",
    "rtl/vcr_csr.sv",
    "rtl/vcr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1111,
      "target_ns": 1.1111
    },
    {
      "port": "aclk",
      "period_ns": 2.2222,
      "target_ns": 2.2222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "vcr_tb",
    "files": [
      "model/vcr_model.sv",
      "tb/vcr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": null,
    "plusargs": [
      "+test=workload",
      "+test=single_thread",
      "+test=exhaust",
      "+test=recovery",
      "+test=errors",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_min",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vcr_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/vcr_func.sdc",
      "constraints/vcr_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rename_groups_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
