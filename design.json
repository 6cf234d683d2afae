{
  "top": "rosefinch_pfs",
  "files": [
    "rtl/rpfs_clock_gate.sv",
    "rtl/rpfs_sync.sv",
    "rtl/rpfs_reset_sync.sv",
    "rtl/rpfs_sram_256x64.sv",
    "rtl/rpfs_sram_64x256.sv",
    "rtl/rpfs_apb.sv",
    "rtl/rpfs_sema.sv",
    "rtl/rpfs_arbiter.sv",
    "rtl/rpfs_channel.sv",
    "rtl/rpfs_fetch.sv",
    "rtl/rpfs_addrgen.sv",
    "rtl/rpfs_tracker.sv",
    "rtl/rpfs_rob.sv",
    "rtl/rosefinch_pfs.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "rpfs_tb",
    "files": ["tb/rpfs_ref.sv", "tb/rpfs_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload", "+test=sem_latency", "+test=arbiter", "+test=reorder",
      "+test=bank_limit", "+test=backpressure", "+test=sem_contention", "+test=errors",
      "+test=core_reset", "+test=apb_reset", "+test=apb_overlap", "+test=error_tag"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/rpfs_ref.sv",
  "macros": ["fakeram7_64x256", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/rosefinch_pfs_func.sdc"]},
  "goal": {"figure": "bench_lmem_beats_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
