set project_root [file normalize [file join [file dirname [info script]] ..]]
source $project_root/flow/settings.tcl
source $project_root/flow/views_corners.tcl

set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set step $::env(CHECK_STEP)
if {$step ni {arcs sdc}} {
  error "check_views: unknown step $step"
}
set load_pf 0.010                         ;# the interface's port load

# Drivers left without parasitics must be ones that drive nothing, such as
# the clock tree's dummy loads and tie cells with a dangling output.
proc drives_nothing {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    return 1
  }
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_property $other direction] eq "input"} {
      return 0
    }
  }
  return [expr {[llength [get_ports -quiet -of_objects $net]] == 0}]
}

proc read_parasitics {path} {
  sta::redirect_string_begin
  read_spef $path
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {[regexp -line {^\[?(WARNING|ERROR|Warning|Error)} $annotation]} {
    puts $annotation
    error "check_views: messages while reading $path"
  }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "check_views: no annotation summary after reading $path"
  }
  set listed 0
  foreach line [split $annotation \n] {
    if {[regexp {^ (\S+)$} $line -> name]} {
      incr listed
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        error "check_views: unannotated driver $name not found in the netlist"
      }
      if {![drives_nothing $pin]} {
        error "check_views: driver $name has loads but no parasitics"
      }
    }
  }
  if {$listed != $unannotated + $partial} {
    error "check_views: $listed drivers listed for $unannotated unannotated and $partial partially annotated"
  }
  puts "check_views: [file tail $path] read, every loaded driver annotated, $listed drivers without loads"
}

# LIBERTY VIEW
# The view is read alone first, since its cell has the netlist's top name.
if {$step eq "arcs"} {
  read_liberty $views_dir/lib/occ_$corner.lib
  set view_pins [llength [get_lib_pins -quiet occ_$corner/occ/*]]
  if {$view_pins == 0} {
    error "check_views: occ_$corner.lib has no cell occ with pins"
  }
  puts "check_views: occ_$corner.lib read, $view_pins pins"
}

# NETLIST
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_verilog $views_dir/occ.v
link_design occ

# MODE CONSTRAINTS AS THE TOP READS THEM
# The written SDC must read without a message on the netlist and its SPEF.
if {$step eq "sdc"} {
  read_parasitics $views_dir/spef/occ_$corner.spef
  sta::redirect_string_begin
  read_sdc $views_dir/sdc/$mode.sdc
  set messages [sta::redirect_string_end]
  if {[regexp -line {^\[?(WARNING|ERROR|Warning|Error)} $messages]} {
    puts $messages
    error "check_views: messages while reading sdc/$mode.sdc"
  }
  set clocks [lsort [lmap clock [all_clocks] {get_full_name $clock}]]
  puts [format "check_views: sdc/%s.sdc read at %s, clocks %s, setup %.3f ns, hold %.3f ns" $mode $corner \
    $clocks [worst_slack -max] [worst_slack -min]]
  exit 0
}

# CONSTRAINTS AS THE MODEL SEES THEM
# write_timing_model sets port delays, external loads and derates aside and
# times each input from zero, so the same is done here. Clock uncertainty is
# left out because no arc carries it.
set skipped [source_sdc_without $views_dir/sdc/$mode.sdc \
  {set_driving_cell set_input_delay set_output_delay set_load set_timing_derate set_clock_uncertainty}]
puts "check_views: $mode SDC read, $skipped commands left out"

set input_groups {
  req_strobe clk_core
  {ingest_data[*]} clk_core
  ingest_valid clk_core
  {fab_in[*]} clk_fab
}
set output_groups {
  res_valid clk_core
  {res_data[*]} clk_core
  ingest_ready clk_core
  {fab_out[*]} clk_fab
}
foreach {pattern clock} $input_groups {
  set_input_delay 0 -clock $clock [get_ports $pattern]
}
foreach {pattern clock} $output_groups {
  set_output_delay 0 -clock $clock [get_ports $pattern]
  set_load $load_pf [get_ports $pattern]
}

# PARASITICS
# The SPEF is read after the port loads are set, because OpenSTA times a
# load set later wrongly until the SPEF is read again.
read_parasitics $views_dir/spef/occ_$corner.spef

# BLOCK TIMING OF THE PORTS
# Inputs launch at zero and outputs are required at the ideal edge, so with no
# uncertainty the setup arc is the period less the setup slack, the hold arc
# the negated hold slack, and clock-to-output the period less the slack.
proc path_slack {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

set lines [list "corner $corner" "mode $mode" "load_pf $load_pf"]
set missing 0
foreach {pattern clock} $input_groups {
  set period [get_property [get_clocks $clock] period]
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set setup [path_slack -${edge}_from $port -rise_to [get_clocks $clock] -path_delay max]
      set hold [path_slack -${edge}_from $port -rise_to [get_clocks $clock] -path_delay min]
      if {$setup eq "" || $hold eq ""} {
        lappend lines "arc setup $name $clock $edge none" "arc hold $name $clock $edge none"
        incr missing
        continue
      }
      lappend lines [format "arc setup %s %s %s %.5f" $name $clock $edge [expr {$period - $setup}]]
      lappend lines [format "arc hold %s %s %s %.5f" $name $clock $edge [expr {-$hold}]]
    }
  }
}
foreach {pattern clock} $output_groups {
  set period [get_property [get_clocks $clock] period]
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set slack [path_slack -rise_from [get_clocks $clock] -${edge}_to $port -path_delay max]
      if {$slack eq ""} {
        lappend lines "arc clock_to_output $name $clock $edge none"
        incr missing
        continue
      }
      lappend lines [format "arc clock_to_output %s %s %s %.5f" $name $clock $edge [expr {$period - $slack}]]
    }
  }
}

set out_path $::env(CHECK_OUT)
set channel [open $out_path w]
puts $channel [join $lines \n]
close $channel
puts "check_views: [expr {[llength $lines] - 3}] arcs of the block written to $out_path, $missing without a path"

# CLOCK LATENCY
report_clock_latency -digits 3
