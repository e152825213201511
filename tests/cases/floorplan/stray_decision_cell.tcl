read_db $::env(CASE_IN)
set block [ord::get_db_block]
# One decision cell is moved to the north-east of the core.
foreach inst [$block getInsts] {
  if {[string match u_decide/* [$inst getName]]} {
    set core [$block getCoreArea]
    $inst setLocation [expr {[$core xMax] - 400000}] [expr {[$core yMax] - 200340}]
    break
  }
}
write_db $::env(CASE_OUT)
