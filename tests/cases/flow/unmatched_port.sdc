source constraints/occ.sdc
# A budget on a port that the design does not have.
set_input_delay -clock clk_core -max 3.0 [get_ports ingest_strobe]
