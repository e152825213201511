read_db $::env(CASE_IN)
# u_fbuf_prev_1 turned so that its pins face north.
set inst [[ord::get_db_block] findInst u_fbuf_prev_1/u_sram]
$inst setPlacementStatus PLACED
$inst setOrient MX
$inst setPlacementStatus FIRM
write_db $::env(CASE_OUT)
