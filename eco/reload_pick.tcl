# COPIED REGISTERS
# For each loader, the five registers nearest to its reload_done whose reset net
# and clock leaf, or a leaf of the same branch, still take one more load each
# after the registers picked before them, as eco/metal.tcl will connect them. A
# register qualifies with a driven reset and an ungated leaf of clk_core_regs.
# The picks of eco/reload_change.py come from this script on the fixed layouts'
# final databases (PICK_DB), whose clock and reset nets the spare round keeps.
read_db $::env(PICK_DB)
set block [ord::get_db_block]
proc loads {net} { set n 0; foreach t [$net getITerms] { if {[$t isInputSignal]} { incr n } }; return $n }
proc driver {net} { foreach t [$net getITerms] { if {[$t isOutputSignal]} { return $t } }; return "" }
set added [dict create]
proc room {net} { global added; set a [expr {[dict exists $added [$net getName]] ? [dict get $added [$net getName]] : 0}]; return [expr {8 - [loads $net] - $a}] }
proc take {net} { global added; dict incr added [$net getName] }
proc leaf_for {leaf} {
  if {[room $leaf] > 0} { return $leaf }
  set d [driver $leaf]
  if {$d eq "" || ![string match sg13g2_buf_* [[[$d getInst] getMaster] getName]]} { return "" }
  set branch [[[$d getInst] findITerm A] getNet]
  foreach t [$branch getITerms] {
    set inst [$t getInst]
    if {![$t isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set other [[$inst findITerm X] getNet]
    if {$other eq "NULL" || $other eq $leaf} continue
    if {[room $other] > 0} { return $other }
  }
  return ""
}
set flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} continue
  foreach p {D Q CLK SCD SCE RESET_B} { if {[$inst findITerm $p] eq "NULL"} { set name "" } }
  if {$name eq ""} continue
  set r [[$inst findITerm RESET_B] getNet]
  set c [[$inst findITerm CLK] getNet]
  if {$r eq "NULL" || $c eq "NULL"} continue
  set d [driver $r]
  if {$d eq "" || [string match sg13g2_tie* [[[$d getInst] getMaster] getName]]} continue
  if {![string match clknet_leaf_*_clk_core_regs [$c getName]]} continue
  lappend flops $inst
}
# With PICK_NEAR=idle_load the registers are taken near the loader's first load
# of its idle net, where the count's last flop and the idle term's gate should
# sit, and the loaders come in PICK_ORDER.
set near [expr {[info exists ::env(PICK_NEAR)] ? $::env(PICK_NEAR) : "reload_done"}]
set order [expr {[info exists ::env(PICK_ORDER)] ? $::env(PICK_ORDER) : "u_loader_prev u_loader_cur u_loader_next"}]
foreach loader $order {
  set reference [$block findInst "$loader/reload_done\$_DFFE_PN0P_"]
  if {$near eq "idle_load"} {
    set idle [$block findNet [expr {$loader eq "u_loader_cur" ? "cand_idle" : "proj_idle"}]]
    foreach t [$idle getITerms] {
      if {[$t isInputSignal] && [string match "$loader/*" [[$t getInst] getName]]} { set reference [$t getInst]; break }
    }
  }
  puts "NEAR $loader [$reference getName]"
  lassign [$reference getLocation] rx ry
  set cands {}
  foreach inst $flops { lassign [$inst getLocation] x y; lappend cands [list [expr {hypot($x-$rx,$y-$ry)/1000.0}] $inst] }
  set n 0
  foreach c [lsort -real -index 0 $cands] {
    lassign $c dist inst
    set r [[$inst findITerm RESET_B] getNet]
    if {[room $r] <= 0} continue
    set leaf [leaf_for [[$inst findITerm CLK] getNet]]
    if {$leaf eq ""} continue
    take $r; take $leaf
    puts [format "PICK %s %s %.0f reset=%s(%d) leaf=%s" $loader [$inst getName] $dist [$r getName] [loads $r] [$leaf getName]]
    if {[incr n] == 5} break
  }
}
