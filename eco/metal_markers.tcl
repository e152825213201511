source [file join [file dirname [info script]] spare_antenna.tcl]

# NO NEW CELLS
# The session starts from the round's database, where the nets of the diodes
# that the round took still have their old wires, and the flow's antenna repair
# after the edits would insert new diode cells for them (two in the 133 MHz
# base). The spare diodes serve those nets once they are routed.
rename repair_antennas markers_repair_antennas
proc repair_antennas {args} {
  puts "metal markers: no antenna diode is inserted"
}
