# REQUEST AND RESULT PINS
# The revision moves them to the south edge, west of fab_out and clear of it by
# eco_pin_gap, on Metal2 tracks. From west to east: res_data[47] down to
# res_data[0], res_valid, then req_strobe nearest fab_out.
set eco_pin_gap 40.0
set eco_pin_spacing [expr {8 * $track_x}]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die_x1 [expr {[[$block getDieArea] xMax] / double($dbu)}]

set fab_out_west ""
foreach port [get_ports {fab_out[*]}] {
  set box [[$block findBTerm [get_name $port]] getBBox]
  set x [expr {[$box xMin] / double($dbu)}]
  if {$fab_out_west eq "" || $x < $fab_out_west} {
    set fab_out_west $x
  }
}
if {$fab_out_west eq ""} {
  error "eco pins: no fab_out port found"
}

set eco_ports {}
for {set bit 47} {$bit >= 0} {incr bit -1} {
  lappend eco_ports res_data\[$bit\]
}
lappend eco_ports res_valid req_strobe
set x_east [expr {floor(($fab_out_west - $eco_pin_gap) / $track_x) * $track_x}]
set x [expr {$x_east - ([llength $eco_ports] - 1) * $eco_pin_spacing}]
if {$x < $die_x1 / 2} {
  error "eco pins: the west end at $x um leaves the east half of the south edge"
}
set eco_pin_span [list $x $x_east]
foreach name $eco_ports {
  if {[llength [get_ports $name]] != 1} {
    error "eco pins: port $name not found"
  }
  place_pin -pin_name $name -layer Metal2 -location [list $x 0] -pin_size {0.2 0.8} \
    -force_to_die_boundary -placed_status
  set x [expr {$x + $eco_pin_spacing}]
}
puts [format "ECO PINS %d ports on the south edge from x %.2f to %.2f um, fab_out from %.2f um" \
  [llength $eco_ports] {*}$eco_pin_span $fab_out_west]
