read_db $::env(CASE_IN)
set block [ord::get_db_block]
# One ingest flop is clocked through a chain of twenty extra buffers.
set master [[ord::get_db] findMaster sg13g2_buf_1]
foreach inst [$block getInsts] {
  if {[string match u_ingest/* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
    set clock_pin [$inst findITerm CLK]
    set feed [$clock_pin getNet]
    for {set stage 0} {$stage < 20} {incr stage} {
      set buffer [odb::dbInst_create $block $master late_flop_buffer_$stage]
      set net [odb::dbNet_create $block late_flop_net_$stage]
      [$buffer findITerm A] connect $feed
      [$buffer findITerm X] connect $net
      $buffer setLocation {*}[$inst getLocation]
      $buffer setPlacementStatus PLACED
      set feed $net
    }
    $clock_pin disconnect
    $clock_pin connect $feed
    puts "late flop: [$inst getName]"
    break
  }
}
write_db $::env(CASE_OUT)
