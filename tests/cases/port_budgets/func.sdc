set occ_mode func
source [file join [file dirname [info script]] .. .. .. eco occ_eco.sdc]

# The revision's request and result budgets fallen back to the base's.
set_input_delay {*}$core_outside -max [budget 3.4] [get_ports req_strobe]
set_output_delay {*}$core_outside -max [budget 3.0] $result_out
