read_db $::env(CASE_IN)
set block [ord::get_db_block]
# The scan input of one feedthrough flop is cut from the chain.
foreach inst [$block getInsts] {
  if {[string match u_fab/* [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
    [$inst findITerm SCD] disconnect
    break
  }
}
write_db $::env(CASE_OUT)
