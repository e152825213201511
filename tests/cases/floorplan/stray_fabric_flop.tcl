read_db $::env(CASE_IN)
set block [ord::get_db_block]
# One feedthrough flop is moved to the south-west of the band.
foreach inst [$block getInsts] {
  if {[string match u_fab/* [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
    $inst setPlacementStatus PLACED
    $inst setLocation 700000 200340
    break
  }
}
write_db $::env(CASE_OUT)
