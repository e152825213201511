# Setup repair can string dozens of single-load rebuffer cells onto one net and
# then stop on the path that they slow down. The chains are removed here and the
# caller repairs again without buffering.
proc remove_rebuffer_chains {min_length buffer_master} {
  set block [ord::get_db_block]
  set members {}
  foreach inst [$block getInsts] {
    if {[string match *rebuffer* [$inst getName]] && [[$inst getMaster] getName] eq $buffer_master} {
      dict set members [$inst getName] 1
    }
  }

  # CHAIN WALK
  # A chain starts at a member whose driver is not a member and follows single loads.
  set removed {}
  set chains 0
  dict for {name unused} $members {
    set inst [$block findInst $name]
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [dict exists $members [[$driver getInst] getName]]} {
      continue
    }
    set chain [list $name]
    while 1 {
      set loads {}
      foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [$iterm getInst]
        }
      }
      if {[llength $loads] != 1 || ![dict exists $members [[lindex $loads 0] getName]]} {
        break
      }
      set inst [lindex $loads 0]
      lappend chain [$inst getName]
    }
    if {[llength $chain] >= $min_length} {
      lappend removed {*}$chain
      incr chains
    }
  }

  puts "rebuffer chains: $chains of $min_length or more cells, [llength $removed] cells removed"
  if {[llength $removed]} {
    remove_buffers {*}$removed
  }
  return [llength $removed]
}
