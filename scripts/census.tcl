source flow/open.tcl

set census_build $::env(CENSUS_BUILD)
set census_sdc $::env(CENSUS_SDC)
set out_dir $::env(CENSUS_OUT)
set limit_release [expr {[info exists ::env(CENSUS_LIMIT)] ? $::env(CENSUS_LIMIT) : 1.05}]
file mkdir $out_dir/paths

# Both are on by default in OpenSTA. They are set here so that a changed default
# cannot drop the recovery and clock-gate checks from the census.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# DATABASE, CONSTRAINTS AND PARASITICS
proc read_mode_sdc {file} {
  uplevel #0 [list tee -variable census_messages -quiet [list read_sdc $file]]
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $::census_messages]
  if {[llength $warnings]} {
    error "census.tcl: [llength $warnings] warnings while reading $file\n[join $warnings \n]"
  }
}

read_db $census_build/final/occ.odb
read_mode_sdc $census_sdc
set_wire_parasitics
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_mode_sdc $census_sdc
# The corner copy already carries the 1.12 factor in its C_UNIT.
read_spef -corner slow $census_build/final/occ.spef.slow
read_spef -corner fast $census_build/final/occ.spef.fast

set period [get_property [get_clocks clk_core] period]
if {$::occ_mode ne "func"} {
  error "census.tcl: $census_sdc leaves occ_mode at $::occ_mode"
}
# The list limit keeps its distance to the period, so every run lists the same endpoints.
set limit [expr {$limit_release - 7.518 + $period}]
puts [format "CENSUS period %.3f limit %.3f sdc %s" $period $limit $census_sdc]

# ENDPOINT CLASSES
proc check_of {pin} {
  if {[get_property $pin is_port]} {
    return output
  }
  set cell [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
  set name [get_property $pin lib_pin_name]
  if {[string match RM_IHPSG13_* $cell]} {
    return macro
  }
  if {[string match sg13g2_*lgcp* $cell]} {
    return gate
  }
  if {$name in {RESET_B SET_B}} {
    return recovery
  }
  return setup
}

# Register base names with bit indices stripped, macros by instance and pin.
proc group_of {pin} {
  set name [get_full_name $pin]
  if {![get_property $pin is_port]} {
    set cell [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
    if {[string match RM_IHPSG13_* $cell]} {
      return [regsub -all {\[[0-9]+\]} $name {}]
    }
    set name [file dirname $name]
  }
  regsub {\$.*$} $name {} name
  return [regsub -all {\[[0-9]+\]} $name {}]
}

# COVERAGE
# Every endpoint of each class on clk_core, listed or not, so that a class that is
# not timed at all shows as zero instead of passing unseen.
set all_paths [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint]
set coverage {}
foreach path $all_paths {
  set clock [get_property $path endpoint_clock]
  if {$clock in {"" NULL} || [get_full_name $clock] ne "clk_core"} {
    continue
  }
  set check [check_of [get_property $path endpoint]]
  set slack [get_property $path slack]
  dict incr coverage $check,count
  if {![dict exists $coverage $check,worst] || $slack < [dict get $coverage $check,worst]} {
    dict set coverage $check,worst $slack
  }
}
foreach check {setup gate recovery macro output} {
  if {![dict exists $coverage $check,count]} {
    error "census.tcl: no clk_core $check endpoints timed"
  }
  puts [format "CENSUS class %-8s endpoints %6d worst %8.4f" $check \
    [dict get $coverage $check,count] [dict get $coverage $check,worst]]
}

# ENDPOINTS UNDER THE LIMIT
set fh [open $out_dir/endpoints.tsv w]
set worst_of {}
set listed 0
foreach path $all_paths {
  set clock [get_property $path endpoint_clock]
  if {$clock in {"" NULL} || [get_full_name $clock] ne "clk_core"} {
    continue
  }
  set slack [get_property $path slack]
  if {$slack >= $limit} {
    continue
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set check [check_of $end]
  set pair "[group_of $start] -> [group_of $end]"
  puts $fh [join [list [format %.4f $slack] $check $pair [get_full_name $start] [get_full_name $end]] \t]
  incr listed
  if {![dict exists $worst_of $pair] || $slack < [lindex [dict get $worst_of $pair] 0]} {
    dict set worst_of $pair [list $slack $start $end $check]
  }
}
close $fh
puts "CENSUS endpoints $listed groups [dict size $worst_of]"

# WORST PATH OF EACH GROUP
set fields {input_pin slew cap fanout}
set fh [open $out_dir/groups.tsv w]
set index 0
dict for {pair worst} $worst_of {
  lassign $worst slack start end check
  set file [format paths/%03d.txt $index]
  report_checks -path_delay max -corner slow -format full_clock_expanded -fields $fields \
    -digits 4 -from $start -to $end > $out_dir/$file
  puts $fh [join [list $file [format %.4f $slack] $check $pair [get_full_name $start] [get_full_name $end]] \t]
  incr index
}
close $fh

# WINDOW TO ROW_VEC HOLD
# The one-gate path from win_vec into row_vec shares its tail with the column select.
set window_clocks [get_pins -of_objects [get_cells {u_window_*/win_vec[*}] -filter "lib_pin_name == CLK"]
set window_d [get_pins -of_objects [get_cells {u_window_*/win_vec[*}] -filter "lib_pin_name == D"]
set row_clocks [get_pins -of_objects [get_cells {u_gather_*/row_vec[*}] -filter "lib_pin_name == CLK"]
set row_d [get_pins -of_objects [get_cells {u_gather_*/row_vec[*}] -filter "lib_pin_name == D"]
puts "CENSUS pins win_vec [llength $window_clocks] row_vec [llength $row_clocks]"

set fh [open $out_dir/window.tsv w]
foreach corner {fast slow} {
  foreach {label delay from to} [list \
      hold_window_row min $window_clocks $row_d \
      setup_window_row max $window_clocks $row_d \
      hold_into_window min {} $window_d \
      setup_into_window max {} $window_d] {
    set from_args [expr {[llength $from] ? [list -from $from] : {}}]
    set paths [find_timing_paths -path_delay $delay -corner $corner {*}$from_args -to $to \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst {}
    foreach path $paths {
      set group [group_of [get_property $path endpoint]]
      set slack [get_property $path slack]
      dict incr count_of $corner,$label,$group
      if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
        dict set worst $group [list $slack $path]
      }
    }
    dict for {group entry} $worst {
      lassign $entry slack path
      puts $fh [join [list $corner $label $group [dict get $count_of $corner,$label,$group] [format %.4f $slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
    }
    if {$label eq "hold_window_row"} {
      set path [lindex [lsort -real -index 0 [dict values $worst]] 0 1]
      report_checks -path_delay min -corner $corner -format full_clock_expanded -fields $fields -digits 4 \
        -from [get_property $path startpoint] -to [get_property $path endpoint] > $out_dir/paths/hold_window_row.$corner.txt
    }
  }
}
close $fh

# CLOCK ARRIVAL AT THE WINDOW AND ROW_VEC FLOPS
# Midway between the early and late arrival of the rising edge, in ns.
set fh [open $out_dir/arrival.tsv w]
foreach pin [concat $window_clocks $row_clocks] {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  foreach corner {slow fast} {
    puts $fh [join [list $corner [group_of $pin] [get_full_name $pin] \
      [format %.4f [expr {[dict get $times clk_core $corner] * 1e9}]]] \t]
  }
}
close $fh

# HOLD DELAY CELLS BEHIND ROW_VEC
set fan_in 0
set delay_cells 0
foreach cell [get_fanin -to $row_d -flat -only_cells] {
  incr fan_in
  if {[string match sg13g2_dlygate* [get_property [get_lib_cells -of_objects $cell] name]]} {
    incr delay_cells
  }
}
puts "CENSUS row_vec fan-in cells $fan_in delay cells $delay_cells"
