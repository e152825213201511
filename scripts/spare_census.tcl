source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]

foreach name {SPARE_DB SPARE_OUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL spare_census: $name is not set"
    exit 1
  }
}
set design $::env(SPARE_DB)
set report [file join $::env(SPARE_OUT) census.txt]
set dump [file join $::env(SPARE_OUT) spares.txt]
set used [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]
if {![file exists $design]} {
  puts "FAIL spare_census: missing $design"
  exit 1
}
if {$used ne "" && ![file exists $used]} {
  puts "FAIL spare_census: missing $used"
  exit 1
}
read_db $design
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / $dbu}]]
}

proc centre {box} {
  global dbu
  return [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

file mkdir $::env(SPARE_OUT)
set out [open $dump w]
puts $out "LAYOUT $design"
set core [$block getCoreArea]
puts $out "CORE [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]"

# ROWS AND BLOCKED AREAS
# SRAMs with their halo, the fence regions and the fabric band's keep-out (the
# span of the fabric pins widened by 10 um, over the core's height) hold no spares.
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $out "ROW [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "BLOCKED [um [expr {[$box xMin] - $halo}]] [um [expr {[$box yMin] - $halo}]]\
      [um [expr {[$box xMax] + $halo}]] [um [expr {[$box yMax] + $halo}]] [$inst getName]"
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $out "BLOCKED [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$region getName]"
  }
}
set band {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(fab_in|fab_out)\[|^(clk_fab|rst_fab_n)$} [$bterm getName]]} {
    set box [$bterm getBBox]
    set band [expr {$band eq "" ? [list [$box xMin] [$box xMax]] : [list [expr {min([lindex $band 0], [$box xMin])}] [expr {max([lindex $band 1], [$box xMax])}]]}]
  }
}
if {$band eq ""} {
  puts "FAIL spare_census: no fabric pins found"
  exit 1
}
puts $out "BLOCKED [expr {[um [lindex $band 0]] - 10.0}] [um [$core yMin]] [expr {[um [lindex $band 1]] + 10.0}] [um [$core yMax]] fabric_band"

# CELLS AND SPARES
# Filler, decap and tap cells are left out of the distances.
set tie_nets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    continue
  }
  if {[string match spare_* $name]} {
    set pins {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set direction [expr {[$mterm getIoType] eq "INPUT" ? "in" : "out"}]
      lappend pins [$mterm getName]:$direction:[expr {$net eq "NULL" ? "-" : [$net getName]}]
      if {$net ne "NULL" && [regexp {^spare_x[0-9]{2}y[0-9]{2}_(low|high)$} [$net getName]]} {
        dict set tie_nets [$net getName] 1
      }
    }
    puts $out "SPARE $name [$master getName] [centre [$inst getBBox]]\
      [expr {[$inst isDoNotTouch] ? "dont_touch" : "-"}] [join $pins]"
    continue
  }
  if {[$master getType] eq "CORE_SPACER" || [regexp {^sg13g2_(fill|decap)} [$master getName]] || [string match *tap* [$master getName]]} {
    continue
  }
  puts $out "CELL $name [centre [$inst getBBox]]"
}

# TIE NETS
# Pins on a cluster's tie net that belong to no spare of that cluster.
foreach name [dict keys $tie_nets] {
  regexp {^spare_(x[0-9]{2}y[0-9]{2})_} $name -> tile
  set net [$block findNet $name]
  set others [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![string match spare_${tile}_* [[$iterm getInst] getName]]} {
      incr others
    }
  }
  puts $out "TIENET $name $others"
}
close $out

# VERDICT
set command [list python3 [file join [file dirname [info script]] spare_census.py] $dump --report $report]
if {$used ne ""} {
  lappend command --used $used
}
set status [catch {exec {*}$command 2>@1} output options]
# Line by line, since one long puts came out garbled through the tool's log.
foreach line [split $output \n] {
  puts $line
}
if {$status} {
  if {[lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS"} {
    puts "FAIL spare_census: [lindex $command 1] did not run: [dict get $options -errorinfo]"
  }
  exit 1
}
