read_db $::env(CASE_IN)
set block [ord::get_db_block]
# One standard cell is moved next to the east edge of u_fbuf_cur_0.
set sram [[$block findInst u_fbuf_cur_0/u_sram] getBBox]
foreach inst [$block getInsts] {
  if {[string match sg13g2_nand2_1 [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$sram xMax] + 960}] [expr {[$sram yMin] + 7560}]
    break
  }
}
write_db $::env(CASE_OUT)
