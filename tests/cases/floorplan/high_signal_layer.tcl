read_db $::env(CASE_IN)
set block [ord::get_db_block]
# Signal routing is allowed up to TopMetal1.
$block setMaxRoutingLayer [[[ord::get_db_tech] findLayer TopMetal1] getRoutingLevel]
write_db $::env(CASE_OUT)
