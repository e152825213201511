read_db $::env(CASE_IN)
set block [ord::get_db_block]
# u_fbuf_cur_0 moved onto u_fbuf_cur_1.
set moved [$block findInst u_fbuf_cur_0/u_sram]
set below [$block findInst u_fbuf_cur_1/u_sram]
$moved setPlacementStatus PLACED
$moved setLocation [[$below getBBox] xMin] [expr {[[$below getBBox] yMin] + 50000}]
$moved setPlacementStatus FIRM
write_db $::env(CASE_OUT)
