source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

# CORNERS
# Setup is timed and repaired at the slow corner, hold at both.
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}

# Reads an SDC and stops on any warning, so that a pattern matching nothing fails the stage.
proc read_constraints {{sdc ""}} {
  global project_root sdc_messages
  if {$sdc eq ""} {
    set sdc $project_root/constraints/occ.sdc
  }
  uplevel #0 [list tee -variable sdc_messages -quiet [list read_sdc $sdc]]
  set messages $sdc_messages
  puts $messages
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $messages]
  if {[llength $warnings]} {
    error "constraints: [llength $warnings] warnings while reading $sdc"
  }
}
# Per-layer and per-wire resistance and capacitance of the platform, with the
# capacitance scaled at each corner by wire_capacitance_scale.
proc set_wire_parasitics {} {
  global platform_dir wire_capacitance_scale
  set fh [open $platform_dir/setRC.tcl]
  set text [read $fh]
  close $fh
  set count 0
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {![regexp {^(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} {
      error "set_wire_parasitics: unparsed line in setRC.tcl: $line"
    }
    dict for {corner scale} $wire_capacitance_scale {
      set scaled {}
      set tokens [regexp -all -inline {\S+} $arguments]
      for {set i 0} {$i < [llength $tokens]} {incr i} {
        set token [lindex $tokens $i]
        lappend scaled $token
        if {$token eq "-capacitance"} {
          incr i
          lappend scaled [expr {[lindex $tokens $i] * $scale}]
        }
      }
      $command {*}$scaled -corner $corner
    }
    incr count
  }
  if {$count < 10} {
    error "set_wire_parasitics: only $count settings in setRC.tcl"
  }
}

# Cells that repair puts into a fenced module's hierarchy join its fence, so that
# legalization keeps them inside it.
proc join_fences {} {
  set block [ord::get_db_block]
  set joined 0
  foreach group [$block getGroups] {
    set prefixes {}
    foreach inst [$group getInsts] {
      set name [$inst getName]
      set slash [string first / $name]
      if {$slash > 0} {
        dict set prefixes [string range $name 0 $slash] 1
      }
    }
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      set name [$inst getName]
      set slash [string first / $name]
      if {$slash > 0 && [dict exists $prefixes [string range $name 0 $slash]]} {
        $group addInst $inst
        incr joined
      }
    }
  }
  puts "join_fences: $joined repair cells joined their module's fence"
}

set project_root [file normalize [file join [file dirname [info script]] ..]]

source [file join [file dirname [info script]] report.tcl]
