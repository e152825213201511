read_db $::env(CASE_IN)
set block [ord::get_db_block]
# One standard cell loses its VDD connection.
foreach inst [$block getInsts] {
  if {[string match sg13g2_nand2_1 [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
write_db $::env(CASE_OUT)
