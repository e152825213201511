read_db $::env(CASE_IN)
set block [ord::get_db_block]
# One standard cell is moved half a row off its site.
foreach inst [$block getInsts] {
  if {[string match sg13g2_nand2_1 [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$y + 1890}]
    break
  }
}
write_db $::env(CASE_OUT)
