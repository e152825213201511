{
  "top": "occ",
  "files": [
    "build/occ_reload/rtl/occ_pkg.sv",
    "build/occ_reload/rtl/occ_icg.sv",
    "build/occ_reload/rtl/occ_sync.sv",
    "build/occ_reload/rtl/occ_rstsync.sv",
    "build/occ_reload/rtl/occ_fab.sv",
    "build/occ_reload/rtl/occ_fbuf.sv",
    "build/occ_reload/rtl/occ_ingest.sv",
    "build/occ_reload/rtl/occ_loader.sv",
    "build/occ_reload/rtl/occ_seq.sv",
    "build/occ_reload/rtl/occ_window.sv",
    "build/occ_reload/rtl/occ_candwin.sv",
    "build/occ_reload/rtl/occ_addrgen.sv",
    "build/occ_reload/rtl/occ_gather.sv",
    "build/occ_reload/rtl/occ_tester.sv",
    "build/occ_reload/rtl/occ_decide.sv",
    "build/occ_reload/rtl/occ.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.518, "target_ns": 7.518},
    {"port": "clk_fab", "period_ns": 6.25, "target_ns": 6.25}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_fab_n", "active": "low", "sync": false}],
  "bench": {
    "top": "occ_tb",
    "files": ["tb/occ_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=edges",
      "+test=frames_eager_late_word",
      "+test=frames_late",
      "+test=early",
      "+test=late_row_no_pause",
      "+test=bad_config",
      "+test=reset_core",
      "+test=reset_fab",
      "+test=backpressure +seed=3",
      "+test=random_1 +seed=1",
      "+test=random_2 +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/occ_model.py",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_subblock_cycles", "claimed": 8.0},
  "lineage": {"kind": "own", "documents": []}
}
