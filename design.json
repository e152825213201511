{
  "top": "occ",
  "files": [
    "rtl/occ_pkg.sv",
    "rtl/occ_icg.sv",
    "rtl/occ_sync.sv",
    "rtl/occ_rstsync.sv",
    "rtl/occ_fab.sv",
    "rtl/occ_fbuf.sv",
    "rtl/occ_ingest.sv",
    "rtl/occ_loader.sv",
    "rtl/occ_seq.sv",
    "rtl/occ_window.sv",
    "rtl/occ_candwin.sv",
    "rtl/occ_addrgen.sv",
    "rtl/occ_gather.sv",
    "rtl/occ_tester.sv",
    "rtl/occ_decide.sv",
    "rtl/occ.sv"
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
      "+test=frames_eager",
      "+test=frames_late",
      "+test=early",
      "+test=late_row",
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
