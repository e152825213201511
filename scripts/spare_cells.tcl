# SPARE CELLS
# A spare is named spare_<tile>_<kind>_<n>. It is free while it is dont_touch,
# every input is on one of its cluster's tie nets (spare_<tile>_low or _high) and
# every output is open, the tie cells' outputs driving their own net. A spare
# that a change uses loses its ties and counts as a functional cell.
proc spare_name {name} {
  if {[regexp {^spare_(x[0-9]{2}y[0-9]{2})_([a-z0-9]+)_([0-9]+)$} $name -> tile kind index]} {
    return [list $tile $kind $index]
  }
  return {}
}

proc spare_is_free {inst} {
  set parts [spare_name [$inst getName]]
  if {$parts eq "" || ![$inst isDoNotTouch]} {
    return 0
  }
  lassign $parts tile kind
  set ties [list spare_${tile}_low spare_${tile}_high]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {[$mterm getIoType] eq "INPUT"} {
      if {$net_name ni $ties} {
        return 0
      }
    } elseif {$kind eq "tielo"} {
      if {$net_name ne "spare_${tile}_low"} {
        return 0
      }
    } elseif {$kind eq "tiehi"} {
      if {$net_name ne "spare_${tile}_high"} {
        return 0
      }
    } elseif {$net_name ne ""} {
      return 0
    }
  }
  return 1
}
