Deepest paths
=============

We took apart the two deepest clk_core paths of the base, ``u_seq/iss_ctx`` to ``u_candwin/pair_cand`` (stage I) and ``u_tester/align_cand`` to ``u_tester/test_agree_prev`` (stage T), at the slow corner. The aim was to record where a faster grade must cut. The stage tables and what they show are in ``doc/plan.rst`` (Deepest paths). This note keeps the run and its report lines.

``make deep-paths BUILD_DIR=<release build>/occ DEEP_PATHS_OUT=<own folder>`` ran at commit b1df8e7 on the release run's build of dc35e34 in 107 s. Each view is read through ``flow/open.tcl`` and ``constraints/occ.sdc``. The global-route view uses the router's parasitics with the 1.30 wire scale. The routed view uses ``antenna.odb`` with ``routed.spef.slow``, and the final view uses ``final/occ.odb`` with ``occ.spef.slow``, both at the 1.12 factor. The sessions reproduce the stages' own worst slack::

    PATHS global_route clk_core wns -0.1336 tns -0.4169 endpoints 22474
    PATHS global_route iss_ctx -> pair_cand: endpoints 48 worst -0.1336
    PATHS global_route align_cand -> test_agree_prev: endpoints 2 worst -0.1252
    PATHS routed clk_core wns 0.2526 tns 0.0000 endpoints 22474
    PATHS routed iss_ctx -> pair_cand: endpoints 48 worst 0.6225
    PATHS routed align_cand -> test_agree_prev: endpoints 2 worst 1.1343
    PATHS final clk_core wns 0.2396 tns 0.0000 endpoints 22474
    PATHS final iss_ctx -> pair_cand: endpoints 48 worst 0.6181
    PATHS final align_cand -> test_agree_prev: endpoints 2 worst 1.1371
    TREE u_candwin/_2490_/Y buffers 36 loads 247

The run decided one thing. Both paths already close on the routed database, before the two ECO rounds, which change no cell on them. Their negative slack at global route comes from the estimate: the loads on the stage I path add up to 1.20 pF there against 0.98 pF extracted. The row select of stage I drives 247 loads through 36 repair buffers, and the paths pass 6 to 8 of them.

========= ============ ======= =====
Path      Global route Routed  Final
========= ============ ======= =====
stage I   -0.134       +0.623  +0.618
stage T   -0.125       +1.134  +1.137
========= ============ ======= =====

``scripts/deep_paths.py`` stops when the parts of a path do not add up to its arrival and to the period. It failed on a report with the setup line removed and on one with a gate removed. Only setup at the slow corner, and only the worst path of each register pair, was taken apart. Hold and the fast corner were not looked at.
