source [file join [file dirname [info script]] open.tcl]

# ECO ON THE ROUTED DATABASE
# Mends the router's last shorts: only the signal nets that its markers name are
# routed again. A detailed_route started in a new session routes every net that has
# guides, so the guides of all other nets are taken off first: the router then
# keeps their wires as they are and routes only the changed nets.

read_db $build_dir/antenna.odb
read_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set eco_nets [dict create]

proc eco_net {net reason} {
  upvar #0 eco_nets eco_nets
  if {$net eq "NULL" || [$net isSpecial]} {
    return
  }
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND"} {
    return
  }
  dict set eco_nets [$net getName] $reason
}

proc unescape {name} {
  return [string map {\\ ""} $name]
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [unescape $name]]
  }
  return $net
}

# SHORTS
# Of each pair that the router left touching, the signal nets are routed again;
# a clock net keeps its wires.
set marker_file $report_dir/route_drc.rpt
if {![file exists $marker_file]} {
  error "eco: $marker_file is missing"
}
set fh [open $marker_file]
set shorts 0
while {[gets $fh line] >= 0} {
  if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    foreach {-> name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [find_net $name]
      if {$net eq "NULL"} {
        error "eco: net $name of the router's markers is not in the database"
      }
      if {[$net getSigType] ne "CLOCK"} {
        eco_net $net short
        incr shorts
      }
    }
  }
}
close $fh
puts "ECO shorts: [dict size $eco_nets] signal nets from $shorts marker sources"

# ANTENNAS AND TIMING
# Not mended here. A trial that put a diode beside each of the 167 gate pins
# over the antenna limit and routed their 160 nets again stalled at 138 markers
# after 13 router iterations (from 6,058 at the first), since all other wires
# stay fixed. Hold buffers would need the incremental global route, which had
# not ended after 13 minutes on this database.

# WIRES
# The changed nets lose their wires and keep their guides; all other nets keep
# their wires and lose their guides.
foreach name [dict keys $eco_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[llength [$net getGuides]] == 0} {
    error "eco: net $name has no guides to route by"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set kept 0
foreach net [$block getNets] {
  if {![dict exists $eco_nets [$net getName]] && ![$net isSpecial]} {
    if {[$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      error "eco: net [$net getName] has no wire and is not among the changed nets"
    }
    $net clearGuides
    incr kept
  }
}
puts "ECO nets: [dict size $eco_nets] routed again, $kept kept"
set fh [open $report_dir/eco_nets.txt w]
dict for {name reason} $eco_nets {
  puts $fh "$reason $name"
}
close $fh

detailed_route \
  -or_seed $route_seed \
  -output_drc $report_dir/eco_route_drc.rpt \
  -droute_end_iter $route_iterations \
  -verbose 1

set open_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    puts "ECO open net [$net getName]"
    incr open_nets
  }
}
if {$open_nets} {
  error "eco: $open_nets nets have no wire after the route"
}

# The fill stays as it was: no cell moved.
global_connect
check_antennas -report_file $report_dir/eco_antenna.rpt
write_db $build_dir/eco.odb
