source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] views_corners.tcl]

set views_dir $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
if {$mode ni $view_modes} {
  error "views: unknown mode $mode"
}
set mode_sdc $::env(VIEWS_SDC_DIR)/$mode.sdc
file mkdir $views_dir/sdc $views_dir/work

# ALL CORNERS
# The port budgets take their reference register from the clock arrivals, and
# with every corner loaded it is the one nearest the mean at all of them.
read_db $::env(VIEWS_DB)
define_corners {*}$view_corners
foreach corner $view_corners {
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
  read_spef -corner $corner $views_dir/spef/occ_$corner.spef
}

# MODE CONSTRAINTS
# Any warning while the mode's SDC is read stops the view, as in the flow.
set ::clock_tree_built 1
tee -variable sdc_messages -quiet [list read_sdc $mode_sdc]
puts $sdc_messages
set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $sdc_messages]
if {[llength $warnings]} {
  error "views: [llength $warnings] warnings while reading $mode_sdc"
}
write_sdc -no_timestamp $views_dir/sdc/$mode.sdc

# MODEL CONSTRAINTS
# write_timing_model counts the clock port's driving cell into every arc. It
# also keeps the SDC's port load inside each clock-to-output arc and then adds
# the top's load from the arc's table, so the load would count twice. The
# timing views are therefore written from a copy without either command.
set commands [sdc_commands [read_text $views_dir/sdc/$mode.sdc]]
set kept {}
set dropped [dict create set_driving_cell 0 set_load 0]
foreach command $commands {
  regexp {^(\S+)} $command -> name
  if {[dict exists $dropped $name]} {
    dict incr dropped $name
  } else {
    lappend kept $command
  }
}
set expected [dict create set_driving_cell [llength [all_inputs]] set_load [llength [all_outputs]]]
dict for {name count} $dropped {
  if {$count != [dict get $expected $name]} {
    error "views: $count $name commands in $mode_sdc, expected [dict get $expected $name]"
  }
}
set channel [open $views_dir/work/$mode.model.sdc w]
puts $channel [join $kept \n]
close $channel
puts "views: $mode SDC written, [dict get $dropped set_driving_cell] set_driving_cell and [dict get $dropped set_load] set_load commands left out of the model copy"
