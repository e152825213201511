Runs
====

==================== ============= ================ ============ ========= ======== === ================================
Run                  Stage reached WNS clk_core (ns) TNS (ns)     Hold      Overflow DRC Area
==================== ============= ================ ============ ========= ======== === ================================
2026-12-22 trial     detail place  -2.108           -78.1        not run   not run  not 923,397 um2 cells at synthesis, 1,039,127 placed; core 2256.00 x 1504.44 um
==================== ============= ================ ============ ========= ======== === ================================
