# Setup figures of one path group at the slow corner, as {wns tns endpoints}.
proc group_slack {group} {
  set paths [find_timing_paths -path_group [list $group] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  set wns ""
  set tns 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$wns eq "" || $slack < $wns} {
      set wns $slack
    }
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
    }
  }
  return [list $wns $tns [llength $paths]]
}

# Start, end, slack and cell stages of the worst paths of a group.
proc path_table {group count} {
  set lines {}
  foreach path [find_timing_paths -path_group [list $group] -path_delay max -group_path_count $count -endpoint_path_count 1] {
    set stages 0
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        incr stages
      }
    }
    lappend lines [format "%8.3f %3d  %s -> %s" [get_property $path slack] $stages \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  return $lines
}

proc report_stage {stage} {
  global report_dir
  set summary [open $report_dir/$stage.timing.txt w]
  puts $summary "stage $stage, setup at the slow corner"
  puts $summary [format "%-12s %9s %11s %9s" group wns_ns tns_ns endpoints]
  foreach group {clk_core clk_fab asynchronous {path delay}} {
    lassign [group_slack $group] wns tns count
    if {$wns eq ""} {
      set wns_text -
    } else {
      set wns_text [format %.3f $wns]
    }
    puts $summary [format "%-12s %9s %11.3f %9d" [string map {" " _} $group] $wns_text $tns $count]
    puts [format "TIMING %s %s wns %s tns %.3f endpoints %d" $stage [string map {" " _} $group] $wns_text $tns $count]
  }
  # One path comes back for each path group, in group order, so the worst is
  # taken over all of them.
  set hold -
  foreach path [find_timing_paths -path_delay min -group_path_count 1] {
    set slack [get_property $path slack]
    if {$hold eq "-" || $slack < $hold} {
      set hold $slack
    }
  }
  if {$hold ne "-"} {
    set hold [format %.3f $hold]
  }
  puts $summary "hold wns $hold ns, every corner"
  puts "TIMING $stage hold wns $hold"
  foreach group {clk_core clk_fab} {
    puts $summary "\nworst $group paths: slack, stages, start -> end"
    puts $summary [join [path_table $group 20] \n]
  }
  close $summary

  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $report_dir/$stage.paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/$stage.electrical.txt
}

# Reads an extracted SPEF for each corner. Sign-off times the slow corner with 12%
# more wire capacitance than nominal and the fast corner with 12% less, so the
# corner copies carry that factor in their capacitance unit.
proc read_corner_spef {spef} {
  foreach {corner factor} {slow 1.12 fast 0.88} {
    set source [open $spef]
    set copy [open $spef.$corner w]
    while {[gets $source line] >= 0} {
      if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
        set line "*C_UNIT [expr {$value * $factor}] $unit"
      }
      puts $copy $line
    }
    close $source
    close $copy
    read_spef -corner $corner $spef.$corner
  }
}
