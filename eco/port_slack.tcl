source [file join [file dirname [info script]] .. flow settings.tcl]

set design $::env(PORT_DB)
set spef_dir $::env(PORT_SPEF_DIR)

# CORNERS
set corner_libs [dict create \
  slow_1p08V_125C [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib] \
  typ_1p20V_25C [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib] \
  fast_1p32V_m40C [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]]
define_corners {*}[dict keys $corner_libs]
dict for {corner libs} $corner_libs {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db $design
set ::clock_tree_built 1
set occ_mode func
read_sdc [file join [file dirname [info script]] occ_eco.sdc]
set_propagated_clock [all_clocks]
dict for {corner libs} $corner_libs {
  set spef [file join $spef_dir $corner.spef]
  if {![file exists $spef]} {
    error "port_slack: missing $spef"
  }
  read_spef -corner $corner $spef
}

# PORT SLACK
# Worst setup and hold slack of the request input and the result outputs.
puts [format "%-16s %-10s %8s %8s" corner ports setup hold]
dict for {corner libs} $corner_libs {
  foreach {label ports direction} {req_strobe req_strobe -from res_* {res_valid res_data[*]} -to} {
    set slacks {}
    foreach delay {max min} {
      set paths [find_timing_paths $direction [get_ports $ports] -scenes $corner -path_delay $delay \
        -group_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        error "port_slack: no $delay path $direction $ports at $corner"
      }
      lappend slacks [format %.3f [get_property [lindex $paths 0] slack]]
    }
    puts [format "%-16s %-10s %8s %8s" $corner $label {*}$slacks]
  }
}
