read_db $::env(PICTURE_DB)
set block [ord::get_db_block]

# Each line is a group name and a box in database units, for flow/picture.py.
set boxes [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $boxes "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    set group sram
  } elseif {[regexp {^(u_[a-z]+)} $name -> unit]} {
    set group $unit
  } else {
    set group top
  }
  set box [$inst getBBox]
  puts $boxes "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      puts $boxes "pin [expr {[$box xMin] - 2000}] [expr {[$box yMin] - 2000}] [expr {[$box xMax] + 2000}] [expr {[$box yMax] + 2000}]"
    }
  }
}
close $boxes
