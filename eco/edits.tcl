# PINS
source [file join [file dirname [info script]] pins.tcl]

# PORT BUFFERS
# Each moved port's input or output buffer follows its pin to the rows at the
# south edge. The decision fence covers the core there, so the buffers join it.
set fence [$block findGroup decision_south_east]
if {$fence eq "NULL"} {
  error "eco edits: the decision fence decision_south_east is missing"
}
set buffer_y [expr {round(([[$block getCoreArea] yMin] / double($dbu) + 2 * $row_height) * $dbu)}]
foreach name $eco_ports {
  set bterm [$block findBTerm $name]
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    error "eco edits: port $name drives or is driven by [llength $iterms] pins, expected its buffer alone"
  }
  set inst [[lindex $iterms 0] getInst]
  set box [$bterm getBBox]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2 - $width / 2}] $buffer_y
  $inst setPlacementStatus PLACED
  if {[$inst getGroup] eq "NULL"} {
    $fence addInst $inst
  }
}

# PORT PATHS
# The budgets leave 3.4 ns of the period to the request input and 3.6 ns to the
# result outputs. The usual repairs buffer and size the paths on the new wires.
eco_repair

# ROUTE
# The round's routes hold every kept wire (held_route.tcl).
source [file join [file dirname [info script]] held_route.tcl]
