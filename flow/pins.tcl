# Pins sit on the die edge, on Metal2 (or Metal4) tracks on the north and south
# edges and on Metal3 tracks on the west and east edges.
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc pin_at {name layer x y} {
  if {$layer eq "Metal3"} {
    set size {0.8 0.2}
  } else {
    set size {0.2 0.8}
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary -placed_status
}

# FABRIC BAND
# fab_in enters on the north edge at the east end, fab_out leaves on the south
# edge directly below it. Below the minimum gap the pins go to the narrow pitch,
# odd bits on Metal4.
set east_gap [expr {$core_x1 - $strip_east - $macro_halo}]
if {$east_gap >= $fab_min_gap} {
  set pitch $fab_pitch
  set odd_layer Metal2
} else {
  set pitch $fab_pitch_narrow
  set odd_layer Metal4
}
set fab_east [snap [expr {$core_x1 - $pin_corner_keepout}] $track_x]
set fab_west [expr {$fab_east - 135 * $pitch}]
for {set bit 0} {$bit < 136} {incr bit} {
  set x [expr {$fab_west + $bit * $pitch}]
  set layer [expr {$bit % 2 ? $odd_layer : "Metal2"}]
  pin_at fab_in\[$bit\] $layer $x $die_y1
  pin_at fab_out\[$bit\] $layer $x 0
}
pin_at clk_fab Metal2 [expr {$fab_west - 4 * $fab_pitch}] $die_y1
pin_at rst_fab_n Metal2 [expr {$fab_west - 8 * $fab_pitch}] $die_y1
set band_width [expr {$fab_east - ($fab_west - 8 * $fab_pitch)}]
puts [format "EAST GAP %.2f um, fabric band %.2f um at %.2f um pitch" $east_gap $band_width $pitch]
if {$band_width > $east_gap} {
  error "floorplan: the fabric band ($band_width um) does not fit the east gap ($east_gap um)"
}

# INGEST
# West edge, between the SRAM stack and the north strip.
set spacing [expr {8 * $track_y}]
set ingest_pins {}
for {set bit 0} {$bit < 48} {incr bit} {
  lappend ingest_pins ingest_data\[$bit\]
}
lappend ingest_pins ingest_valid ingest_ready
set y [snap [expr {($stack_top + $strip_y - [llength $ingest_pins] * $spacing) / 2}] $track_y]
foreach name $ingest_pins {
  pin_at $name Metal3 0 $y
  set y [expr {$y + $spacing}]
}

# INTERPOLATOR
# East edge, south part, next to the decision unit.
set y [snap [expr {$core_y0 + 60.0}] $track_y]
for {set bit 0} {$bit < 48} {incr bit} {
  pin_at res_data\[$bit\] Metal3 $die_x1 $y
  set y [expr {$y + $spacing}]
}
foreach name {res_valid req_strobe} {
  pin_at $name Metal3 $die_x1 $y
  set y [expr {$y + $spacing}]
}

# CORE CLOCK AND RESET
set middle [snap [expr {$die_y1 / 2}] $track_y]
pin_at clk_core Metal3 $die_x1 $middle
pin_at rst_core_n Metal3 $die_x1 [expr {$middle - 4 * $spacing}]

# TEST
# Chain 8 pins face the feedthrough registers at mid height, the rest sit in the
# north part of the east edge.
pin_at scan_in\[8\] Metal3 $die_x1 [expr {$middle + 4 * $spacing}]
pin_at scan_out\[8\] Metal3 $die_x1 [expr {$middle + 5 * $spacing}]
set y [snap [expr {$middle + 0.25 * $core_height}] $track_y]
set test_pins {scan_en test_mode}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend test_pins scan_in\[$bit\]
}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend test_pins scan_out\[$bit\]
}
foreach name $test_pins {
  pin_at $name Metal3 $die_x1 $y
  set y [expr {$y + $spacing}]
}
