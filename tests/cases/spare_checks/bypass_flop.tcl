# The middle flop of chain 2 is taken off its chain: the next flop's scan input
# moves to the net ahead of it and its own scan input is left open.
set block [ord::get_db_block]
set net [[$block findBTerm scan_in\[2\]] getNet]
set members {}
while {$net ne "NULL" && [llength $members] < 5000} {
  set next ""
  set pending [list $net]
  while {$next eq "" && [llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set next $iterm
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  if {$next eq ""} {
    break
  }
  lappend members $next
  set net [[[$next getInst] findITerm Q] getNet]
}
set victim ""
for {set index [expr {[llength $members] / 2}]} {$index < [llength $members] - 1} {incr index} {
  set candidate [[lindex $members $index] getInst]
  set follower [lindex $members [expr {$index + 1}]]
  if {![string match spare_* [$candidate getName]] && [$follower getNet] eq [[$candidate findITerm Q] getNet]} {
    set victim $candidate
    break
  }
}
if {$victim eq ""} {
  error "bypass_flop: no functional flop with a direct successor on chain 2"
}
set ahead [[$victim findITerm SCD] getNet]
$follower disconnect
$follower connect $ahead
[$victim findITerm SCD] disconnect
puts "bypass_flop: [$victim getName] taken off chain 2, [[$follower getInst] getName] follows [$ahead getName]"
