source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]

set design [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/occ/final/occ.odb"}]
set spef_dir [expr {[info exists ::env(CHECK_SPEF_DIR)] ? $::env(CHECK_SPEF_DIR) : ""}]
set insertion_limit 2.7
set skew_limit 0.6

# CORNERS
set corner_libs [dict create \
  slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib] \
  typ [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib] \
  fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]]
define_corners {*}[dict keys $corner_libs]
dict for {corner libs} $corner_libs {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db $design
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}
set occ_mode func
read_sdc [file join [file dirname [info script]] .. constraints occ.sdc]
set_propagated_clock [all_clocks]

# PARASITICS
# A SPEF for each corner when given (sign-off's extraction), else the placement estimate.
source $platform_dir/setRC.tcl
if {$spef_dir ne ""} {
  foreach corner [dict keys $corner_libs] {
    set spef [file join $spef_dir $corner.spef]
    if {![file exists $spef]} {
      error "check_clocks: missing $spef"
    }
    read_spef -corner $corner $spef
  }
  set parasitics "SPEF from $spef_dir"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
sta::worst_slack_cmd max
puts "clock targets on $design, parasitics: $parasitics"

# Rising-edge arrival of a clock pin at a corner, early or late.
proc arrival {pin corner side} {
  set vertex [lindex [$pin vertices] 0]
  set worst ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner clock]} {
      continue
    }
    if {$path_corner ne $corner} {
      continue
    }
    set time [expr {[$path arrival] * 1e9}]
    if {$worst eq "" || ($side eq "max" && $time > $worst) || ($side eq "min" && $time < $worst)} {
      set worst $time
    }
  }
  $paths finish
  return $worst
}

# Clocks whose rising edge reaches a clock pin.
proc pin_clocks {pin} {
  set clocks {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [[$paths next] tag] -> clock] && $clock ni $clocks} {
      lappend clocks $clock
    }
  }
  $paths finish
  return $clocks
}

# SINKS
# Every flip-flop and SRAM clock pin, by clock. Clock gates are reported separately.
# A free spare flop has its clock tied low and is no sink. A used one is timed
# like any flop, so it must have exactly one clock.
set problems {}
set sinks {}
set free_spares 0
foreach pin [sta::all_registers -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {[spare_is_free $inst]} {
    incr free_spares
    continue
  }
  set clocks [pin_clocks $pin]
  if {[llength $clocks] != 1} {
    lappend problems "[get_full_name $pin] has [llength $clocks] clocks"
    continue
  }
  dict lappend sinks [lindex $clocks 0] $pin
}
puts "free spare flops, not clock sinks: $free_spares"
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [get_pins [$inst getName]/A_CLK]
    dict lappend sinks [lindex [pin_clocks $pin] 0] $pin
  }
}

# Latest and earliest arrival of a clock's sinks at a corner.
proc spread {pins corner} {
  global problems clock
  set early ""
  set late ""
  foreach pin $pins {
    set low [arrival $pin $corner min]
    set high [arrival $pin $corner max]
    if {$low eq "" || $high eq ""} {
      lappend problems "$clock $corner: no clock arrival at [get_full_name $pin]"
      continue
    }
    if {$early eq "" || $low < [lindex $early 0]} {
      set early [list $low [get_full_name $pin]]
    }
    if {$late eq "" || $high > [lindex $late 0]} {
      set late [list $high [get_full_name $pin]]
    }
  }
  return [list $early $late]
}

# INSERTION DELAY AND SKEW
# Insertion delay is the latest arrival with the constraints' 5% late derate on
# cells and wires. Skew is the spread of the tree's own arrivals at each corner,
# read with the derate taken off: the timing checks apply the derate to every
# path, launch and capture alike, so counting it in skew too would count it twice.
set insertion {}
foreach clock [lsort [dict keys $sinks]] {
  foreach corner [dict keys $corner_libs] {
    dict set insertion $clock $corner [lindex [spread [dict get $sinks $clock] $corner] 1]
  }
}
unset_timing_derate
sta::worst_slack_cmd max
foreach clock [lsort [dict keys $sinks]] {
  set pins [dict get $sinks $clock]
  foreach corner [dict keys $corner_libs] {
    set late [dict get $insertion $clock $corner]
    lassign [spread $pins $corner] early nominal_late
    set skew [expr {[lindex $nominal_late 0] - [lindex $early 0]}]
    puts [format "CLOCK %-8s %-4s sinks %5d  insertion %.3f ns (%s)  nominal %.3f to %.3f ns (%s to %s)  skew %.3f ns" \
      $clock $corner [llength $pins] [lindex $late 0] [lindex $late 1] \
      [lindex $early 0] [lindex $nominal_late 0] [lindex $early 1] [lindex $nominal_late 1] $skew]
    if {$corner eq "slow" && [lindex $late 0] > $insertion_limit} {
      lappend problems [format "%s: insertion delay %.3f ns at the slow corner exceeds %.1f ns" $clock [lindex $late 0] $insertion_limit]
    }
    if {$skew > $skew_limit} {
      lappend problems [format "%s: skew %.3f ns at the %s corner exceeds %.1f ns" $clock $skew $corner $skew_limit]
    }
  }
}

# CLOCK GATES
# Each gate's clock pin arrival beside the range of its flops' arrivals at the slow
# corner. A flop belongs to the gate found by walking up its clock net through buffers.
proc clock_source {iterm} {
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if {[string match sg13g2_buf_* [$master getName]]} {
      set iterm [[$driver getInst] findITerm A]
      continue
    }
    return [$driver getInst]
  }
}
set gated {}
foreach inst [[ord::get_db_block] getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    continue
  }
  set source [clock_source $clock_pin]
  if {$source ne "" && [[$source getMaster] getName] eq "sg13g2_slgcp_1"} {
    dict lappend gated [$source getName] [$inst getName]/CLK
  }
}
dict for {gate flops} $gated {
  set gate_arrival [arrival [get_pins $gate/CLK] slow max]
  set low ""
  set high ""
  foreach name $flops {
    set time [arrival [get_pins $name] slow max]
    if {$low eq "" || $time < $low} { set low $time }
    if {$high eq "" || $time > $high} { set high $time }
  }
  puts [format "GATE %-36s clock pin %.3f ns, %4d flops %.3f to %.3f ns" $gate $gate_arrival [llength $flops] $low $high]
}

if {[llength $problems]} {
  puts "FAIL clock targets: [llength $problems] problems"
  foreach problem $problems {
    puts "  $problem"
  }
  exit 1
}
puts "PASS clock targets"
