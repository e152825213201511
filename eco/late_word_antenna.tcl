# ANTENNA ROUND
# The fix round routes with no antenna round of its own: in the grade, the
# repair after its route left ten nets without wire, three of them with guides
# that miss their pins, and the next route stopped (DRT-0218). This round opens
# the fix round's database in a session of its own, where the round's standard
# repair finds antenna violations on the routed wires, and the held route takes
# the diodes' nets alone.
source [file join [file dirname [info script]] held_route.tcl]
