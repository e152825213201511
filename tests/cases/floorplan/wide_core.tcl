read_db $::env(CASE_IN)
set block [ord::get_db_block]
# The die and core grow by a fifth to the east.
set die [$block getDieArea]
set core [$block getCoreArea]
set extra [expr {([$core xMax] - [$core xMin]) / 5}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $extra}] [$die yMax]]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + $extra}] [$core yMax]]
write_db $::env(CASE_OUT)
