source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] views_corners.tcl]

set views_dir $::env(VIEWS_DIR)
set revision $::env(VIEWS_REVISION)
set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# EXPECTED EDGES
# Request and result pins sit on the east edge in the base revision and on the
# east half of the south edge in the ECO revision.
proc expected_edge {name} {
  global revision
  if {[regexp {^(req_strobe|res_valid|res_data\[\d+\])$} $name]} {
    return [expr {$revision eq "eco" ? "south_east" : "east"}]
  }
  if {[regexp {^(ingest_data\[\d+\]|ingest_valid|ingest_ready)$} $name]} {
    return west
  }
  if {[regexp {^(fab_in\[\d+\]|clk_fab|rst_fab_n)$} $name]} {
    return north
  }
  if {[regexp {^fab_out\[\d+\]$} $name]} {
    return south
  }
  if {[regexp {^(clk_core|rst_core_n|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$} $name]} {
    return east
  }
  return unknown
}
if {$revision ni {base eco}} {
  error "views: unknown revision $revision"
}

# LEF
read_lef $tech_lef
read_lef $views_dir/occ.lef
set master [[ord::get_db] findMaster occ]
if {$master eq "NULL"} {
  error "views: occ.lef defines no macro occ"
}
if {[$master getType] ne "BLOCK"} {
  fail "occ is of class [$master getType], not BLOCK"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
puts [format "views: occ is %.2f x %.2f um" [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]]

# SUPPLY PINS
set supply_count 0
set signal_names {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes $box
    }
  }
  if {![llength $boxes]} {
    fail "pin $name has no shape"
    continue
  }
  if {$type in {POWER GROUND}} {
    incr supply_count
    set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
    if {$layers ne "TopMetal1"} {
      fail "supply pin $name on $layers, not TopMetal1 alone"
    }
    puts "views: supply pin $name ($type), [llength $boxes] shapes on $layers"
    continue
  }
  lappend signal_names $name

  # SIGNAL PINS
  set edge [expected_edge $name]
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    set on_edge [dict create \
      west [expr {[$box xMin] == 0}] \
      east [expr {[$box xMax] == $width}] \
      north [expr {[$box yMax] == $height}] \
      south [expr {[$box yMin] == 0}] \
      south_east [expr {[$box yMin] == 0 && [$box xMin] >= $width / 2}]]
    if {![dict exists $on_edge $edge] || ![dict get $on_edge $edge]} {
      fail [format "pin %s at (%.2f %.2f) on %s is not on the %s edge" $name \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $layer $edge]
    }
    if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
      fail "pin $name on $layer"
    }
  }
}
if {$supply_count != 2} {
  fail "$supply_count supply pins, expected VDD and VSS"
}
puts "views: [llength $signal_names] signal pins checked against the $revision edges"

# OBSTRUCTIONS
set covered {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
    fail "obstruction on $layer"
  }
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend covered $layer
  }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  if {$layer ni $covered} {
    fail "$layer is not blocked over the whole outline"
  }
}
puts "views: obstructions over the whole outline on [lsort -unique $covered]"

# LIBERTY VIEWS
# Every view must define occ with exactly the LEF's signal pins, in the same directions.
set lef_directions [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    dict set lef_directions [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
foreach corner $view_corners {
  set lib_name occ_$corner
  read_liberty $views_dir/lib/$lib_name.lib
  set cell [get_lib_cells -quiet $lib_name/occ]
  if {$cell eq ""} {
    fail "$lib_name.lib defines no cell occ"
    continue
  }
  set lib_directions [dict create]
  foreach port [get_lib_pins -quiet $lib_name/occ/*] {
    set name [get_property $port name]
    if {[$port is_bus]} {
      continue
    }
    dict set lib_directions $name [get_property $port direction]
  }
  set missing 0
  dict for {name direction} $lef_directions {
    if {![dict exists $lib_directions $name]} {
      fail "$lib_name.lib has no pin $name"
      incr missing
    } elseif {[dict get $lib_directions $name] ne $direction} {
      fail "$lib_name.lib gives $name as [dict get $lib_directions $name], the LEF as $direction"
    }
  }
  dict for {name direction} $lib_directions {
    if {![dict exists $lef_directions $name]} {
      fail "$lib_name.lib has pin $name, which the LEF lacks"
    }
  }
  puts "views: $lib_name.lib read, [dict size $lib_directions] pins, $missing missing"
}

if {[llength $failures]} {
  puts "VIEWS READBACK FAIL: [llength $failures] failures"
  exit 1
}
puts "VIEWS READBACK PASS"
