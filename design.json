{
  "top": "dambulla_lmse",
  "files": [
    "rtl/lmse_clock_gate.sv",
    "rtl/lmse_sram_1rw.sv",
    "rtl/lmse_rf_1r1w.sv",
    "rtl/lmse_crc32c.sv",
    "rtl/lmse_table.sv",
    "rtl/lmse_lookup.sv",
    "rtl/lmse_scan.sv",
    "rtl/lmse_stage.sv",
    "rtl/lmse_restore.sv",
    "rtl/lmse_dirty_filter.sv",
    "rtl/lmse_dirty_log.sv",
    "rtl/lmse_quiesce.sv",
    "rtl/lmse_axi.sv",
    "rtl/lmse_write_guard.sv",
    "rtl/lmse_cfg.sv",
    "rtl/dambulla_lmse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dambulla_lmse_tb",
    "files": [
      "tb/lmse_model_pkg.sv",
      "tb/lmse_axi_memory.sv",
      "tb/lmse_axi_checker.sv",
      "tb/lmse_qctl_iommu.sv",
      "tb/dambulla_lmse_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=arbitration",
      "+test=save_restore",
      "+test=dirty_log",
      "+test=filter",
      "+test=quiesce",
      "+test=reset_block",
      "+test=reset_axi",
      "+test=reset_both +seed=1",
      "+test=config",
      "+test=restore_window",
      "+test=log_window"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/lmse_model_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dambulla_lmse.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_save_scan_cycles",
    "claimed": 256
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
