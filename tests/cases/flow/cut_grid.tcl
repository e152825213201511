read_db $::env(CASE_IN)
set block [ord::get_db_block]
# Every VSS via is removed, which leaves the rails and the SRAM stripes floating.
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      odb::dbSBox_destroy $box
    }
  }
}
write_db $::env(CASE_OUT)
