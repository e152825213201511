source constraints/occ.sdc
# The result bus loses its output delay.
unset_output_delay -clock clk_core [get_ports {res_data[*]}]
