source flow/open.tcl

set release_dir $::env(PATHS_BUILD)
set out_dir $::env(PATHS_OUT)
set view $::env(PATHS_VIEW)

# DATABASE AND PARASITICS
if {$view eq "global_route"} {
  read_db $release_dir/global_route.odb
} elseif {$view eq "routed"} {
  read_db $release_dir/antenna.odb
} elseif {$view eq "final"} {
  read_db $release_dir/final/occ.odb
} else {
  error "paths.tcl: unknown view $view"
}
read_constraints
set_wire_parasitics
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints

if {$view eq "global_route"} {
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
  estimate_parasitics -global_routing
} elseif {$view eq "routed"} {
  # The release build's corner copies already carry the 1.12 factor in their C_UNIT.
  read_spef -corner slow $release_dir/routed.spef.slow
} else {
  read_spef -corner slow $release_dir/final/occ.spef.slow
}

# GROUP FIGURES
lassign [group_slack clk_core] wns tns count
puts [format "PATHS %s clk_core wns %.4f tns %.4f endpoints %d" $view $wns $tns $count]

# PATH REPORTS
set fields {input_pin slew cap fanout}
proc full_report {file args} {
  global fields
  report_checks -path_delay max -corner slow -format full_clock_expanded \
    -fields $fields -digits 4 {*}$args > $file
}

proc register_pins {pattern pin} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] == 0} {
    error "paths.tcl: no cells match $pattern"
  }
  return [get_pins -of_objects $cells -filter "lib_pin_name == $pin"]
}

set iss_ctx_q       [register_pins {u_seq/iss_ctx[*} Q]
set iss_ctx_d       [register_pins {u_seq/iss_ctx[*} D]
set pair_cand_q     [register_pins {u_candwin/pair_cand[*} Q]
set pair_cand_d     [register_pins {u_candwin/pair_cand[*} D]
set align_cand_q    [register_pins {u_tester/align_cand[*} Q]
set align_cand_d    [register_pins {u_tester/align_cand[*} D]
set agree_prev_q    [register_pins {u_tester/test_agree_prev[*} Q]
set agree_prev_d    [register_pins {u_tester/test_agree_prev[*} D]
puts "PATHS pins iss_ctx [llength $iss_ctx_q] pair_cand [llength $pair_cand_q] align_cand [llength $align_cand_q] test_agree_prev [llength $agree_prev_q]"

full_report $out_dir/$view.issue.txt -from $iss_ctx_q -to $pair_cand_d
full_report $out_dir/$view.tester.txt -from $align_cand_q -to $agree_prev_d
full_report $out_dir/$view.into_iss_ctx.txt -to $iss_ctx_d
full_report $out_dir/$view.out_of_pair_cand.txt -from $pair_cand_q
full_report $out_dir/$view.into_align_cand.txt -to $align_cand_d
full_report $out_dir/$view.out_of_agree_prev.txt -from $agree_prev_q

# ENDPOINT SUMMARIES
# Worst slack at each endpoint of a register group, the ten worst listed.
proc endpoint_table {file label args} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint {*}$args]
  set rows {}
  foreach path $paths {
    set stages 0
    foreach point [get_property $path points] {
      if {[get_property [get_property $point pin] direction] eq "output"} {
        incr stages
      }
    }
    lappend rows [list [get_property $path slack] $stages \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  set rows [lsort -real -index 0 $rows]
  set fh [open $file a]
  puts $fh "$label: [llength $rows] endpoints"
  foreach row [lrange $rows 0 9] {
    puts $fh [format "%9.4f %3d  %s -> %s" {*}$row]
  }
  puts $fh ""
  close $fh
  puts [format "PATHS %s: endpoints %d worst %.4f" $label [llength $rows] [lindex $rows 0 0]]
}

set summary $out_dir/$view.endpoints.txt
file delete $summary
endpoint_table $summary "$view iss_ctx -> pair_cand" -from $iss_ctx_q -to $pair_cand_d
endpoint_table $summary "$view align_cand -> test_agree_prev" -from $align_cand_q -to $agree_prev_d
endpoint_table $summary "$view into iss_ctx" -to $iss_ctx_d
endpoint_table $summary "$view out of pair_cand" -from $pair_cand_q
endpoint_table $summary "$view into align_cand" -to $align_cand_d
endpoint_table $summary "$view out of test_agree_prev" -from $agree_prev_q
endpoint_table $summary "$view into gather entry_vec" -to [register_pins {u_gather_*/entry_vec[*} D]
endpoint_table $summary "$view into stage I" -to [register_pins {u_candwin/pair_*} D]
endpoint_table $summary "$view into stage T" -to [register_pins {u_tester/test_*} D]

# FAN-IN OF EACH CELL ON THE WORST PATHS
# Lists the registers behind every cell output, by register name and bit, so that
# the cells can be mapped to the RTL.
proc register_bits {pins} {
  set groups {}
  foreach pin $pins {
    set name [get_full_name $pin]
    if {[regexp {^(.*)\[([0-9]+)\]\$[^/]*/[A-Z]+$} $name -> base bit]} {
      dict lappend groups $base $bit
    } else {
      dict lappend groups $name -
    }
  }
  set text {}
  dict for {base bits} $groups {
    lappend text "$base\[[join [lsort -unique -dictionary $bits] ,]\]"
  }
  return [join $text " "]
}

proc cone_report {file args} {
  set path [lindex [find_timing_paths -path_delay max -corner slow {*}$args] 0]
  if {$path eq ""} {
    error "paths.tcl: no path for $args"
  }
  set fh [open $file w]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set fanin [get_fanin -to [list $pin] -startpoints_only -flat]
    puts $fh [format "%s %s %.4f | %s" [get_full_name $pin] [get_property [get_lib_cells -of_objects $cell] name] \
      [get_property $point arrival] [register_bits $fanin]]
  }
  close $fh
}

# NAMED PATHS
# The worst issue path differs between the views, so both pairs are reported in each.
set named {
  issue_qy  {u_seq/iss_ctx[50]$_DFFE_PP_/Q} {u_candwin/pair_cand[24]$_DFF_P_/D}
  issue_row {u_seq/iss_ctx[53]$_DFFE_PP_/Q} {u_candwin/pair_cand[38]$_DFF_P_/D}
  tester    {u_tester/align_cand[88]$_DFF_P_/Q} {u_tester/test_agree_prev[1]$_DFF_P_/D}
}
foreach {label from to} $named {
  set from_pin [get_pins $from]
  set to_pin [get_pins $to]
  full_report $out_dir/$view.$label.txt -from $from_pin -to $to_pin
  cone_report $out_dir/$view.$label.cones.txt -from $from_pin -to $to_pin
}

# FANOUT OF THE ROW SELECT
# Loads behind a net, looking through the repair buffers that split it.
proc tree_loads {inst_name pin_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  set net [[$inst findITerm $pin_name] getNet]
  set buffers 0
  set loads 0
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(gain|rebuffer|split|buffer)[0-9]+$} [lindex [split [$load getName] /] end]] && [string match sg13g2_buf_* $master]} {
        incr buffers
        lappend pending [[$load findITerm X] getNet]
      } elseif {![string match sg13g2_antenna* $master]} {
        incr loads
      }
    }
  }
  puts "TREE $inst_name/$pin_name buffers $buffers loads $loads"
}
if {$view eq "final"} {
  tree_loads u_candwin/_2490_ Y
  tree_loads {u_seq/iss_ctx\[50\]$_DFFE_PP_} Q
  tree_loads {u_tester/align_cand\[88\]$_DFF_P_} Q
  tree_loads u_tester/_1119_ Y
}
