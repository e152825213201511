# Checks the ECO revision's pin map and outline on a database (CHECK_DB):
# req_strobe, res_valid and res_data[47:0] on the south edge in its east half,
# from west to east res_data[47] down to res_data[0], res_valid, req_strobe,
# clear of fab_out, on Metal2; every other port where the base (CHECK_BASE_DB)
# has it; the same die and core outline as the base; utilization within 2
# points of 46%, as for the base. Prints PASS or FAIL lines
# and exits 1 on any failure.
source [file join [file dirname [info script]] .. flow settings.tcl]

foreach variable {CHECK_DB CHECK_BASE_DB} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    puts "FAIL eco pins: $variable is not set or names no file"
    exit 1
  }
}

set failed 0
proc verdict {name problems} {
  global failed
  if {[llength $problems] == 0} {
    puts "PASS $name"
  } else {
    puts "FAIL $name: [llength $problems] problems"
    foreach problem [lrange $problems 0 19] {
      puts "  $problem"
    }
    incr failed
  }
}

# Port name -> {layer x y} of the first pin box's centre, in um, and the outline.
proc read_layout {db} {
  set database [odb::dbDatabase_create]
  odb::read_db $database $db
  set block [[$database getChip] getBlock]
  set dbu [expr {double([$block getDefUnits])}]
  set ports [dict create]
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[llength [$bterm getBPins]] == 0} {
      dict set ports [$bterm getName] {}
      continue
    }
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    dict set ports [$bterm getName] [list $layer \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax] \
    [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set die_x [expr {[$die xMax] / $dbu}]

  # Fill, decap and antenna diodes are left out, as in check_floorplan.tcl.
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
      continue
    }
    set area [expr {$area + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  }
  set core_area [expr {([$core xMax] - [$core xMin]) / $dbu * ([$core yMax] - [$core yMin]) / $dbu}]
  set utilization [expr {100.0 * $area / $core_area}]
  odb::dbDatabase_destroy $database
  return [list $ports $outline $die_x $utilization]
}

lassign [read_layout $::env(CHECK_DB)] ports outline die_x utilization
lassign [read_layout $::env(CHECK_BASE_DB)] base_ports base_outline - base_utilization

# NEW MAP
set moved {}
for {set bit 47} {$bit >= 0} {incr bit -1} {
  lappend moved "res_data\[$bit\]"
}
lappend moved res_valid req_strobe

set problems {}
set last_x ""
foreach name $moved {
  if {![dict exists $ports $name] || [dict get $ports $name] eq ""} {
    lappend problems "$name: no placed pin"
    continue
  }
  lassign [dict get $ports $name] layer x y
  if {$layer ne "Metal2"} {
    lappend problems "$name: on $layer, not Metal2"
  }
  if {$y > 1.0} {
    lappend problems [format "%s: at y %.2f um, not on the south edge" $name $y]
  }
  if {$x < $die_x / 2} {
    lappend problems [format "%s: at x %.2f um, west of the die's middle %.2f" $name $x [expr {$die_x / 2}]]
  }
  if {$last_x ne "" && $x <= $last_x} {
    lappend problems [format "%s: at x %.2f um, not east of the previous pin (%.2f)" $name $x $last_x]
  }
  set last_x $x
}
verdict "eco pins: [llength $moved] request and result pins on the east half of the south edge, in order" $problems

set problems {}
set fab_west ""
dict for {name place} $ports {
  if {[string match {fab_out*} $name] && $place ne ""} {
    set x [lindex $place 1]
    if {$fab_west eq "" || $x < $fab_west} {
      set fab_west $x
    }
  }
}
if {$fab_west eq ""} {
  lappend problems "no fab_out pin found"
} elseif {$last_x ne "" && $last_x >= $fab_west} {
  lappend problems [format "req_strobe at x %.2f um reaches fab_out at %.2f" $last_x $fab_west]
}
verdict "eco pins: clear of fab_out" $problems

# OTHER PORTS AND OUTLINE
set problems {}
dict for {name place} $base_ports {
  if {$name in $moved} {
    continue
  }
  if {![dict exists $ports $name]} {
    lappend problems "$name: missing"
  } elseif {[dict get $ports $name] ne $place} {
    lappend problems "$name: at [dict get $ports $name], the base has $place"
  }
}
if {[dict size $ports] != [dict size $base_ports]} {
  lappend problems "[dict size $ports] ports against the base's [dict size $base_ports]"
}
verdict "eco pins: every other port where the base has it" $problems
verdict "eco outline: die and core as the base's" \
  [expr {$outline eq $base_outline ? {} : [list "outline $outline against $base_outline"]}]

# UTILIZATION
set utilization_target 46.0
set utilization_tolerance 2.0
puts [format "eco utilization %.2f%%, base %.2f%%" $utilization $base_utilization]
verdict "eco utilization: within $utilization_tolerance points of $utilization_target%" \
  [expr {abs($utilization - $utilization_target) <= $utilization_tolerance ? {} : [list [format "utilization %.2f%%" $utilization]]}]

if {$failed} {
  puts "CHECK ECO PINS FAIL: $failed checks failed"
  exit 1
}
puts "CHECK ECO PINS PASS"
