source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] views_corners.tcl]

set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
file mkdir $views_dir/lib

# ONE CORNER
# With several corners loaded every view would get the slow corner's
# clock-to-output, so each corner is written in a session of its own.
read_db $::env(VIEWS_DB)
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_spef $views_dir/spef/occ_$corner.spef
read_sdc $views_dir/work/$mode.model.sdc

# TIMING MODEL
report_clock_latency -digits 3
set view $views_dir/lib/occ_$corner.lib
write_timing_model -library_name occ_$corner -cell_name occ $view.partial

# SUPPLY PINS
# The model writes the supply ports as plain inputs. They become pg_pin groups
# at the corner's voltage, as in the kit's SRAM views.
set text [read_text $view.partial]
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "views: no nom_voltage in $view.partial"
}
set supplies [dict create VDD [list primary_power $voltage] VSS [list primary_ground 0.0]]
set maps {}
dict for {supply setting} $supplies {
  lassign $setting type level
  set pattern "pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : 0.0000;\\s*\\}"
  set group "pg_pin(\"$supply\") \{\n      pg_type : $type;\n      voltage_name : $supply;\n    \}"
  if {[regsub -all $pattern $text $group text] != 1} {
    error "views: supply pin $supply not found once in $view.partial"
  }
  append maps "  voltage_map ($supply, $level);\n"
}
regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $text "\\1$maps" text

# The cell's area attribute comes without its semicolon, which stricter
# readers reject.
if {[regsub {(\n\s*area : [0-9.]+) *\n} $text "\\1;\n" text] != 1} {
  error "views: no area attribute to close in $view.partial"
}
set channel [open $view.partial w]
puts -nonewline $channel $text
close $channel
file rename -force $view.partial $view
puts "views: $view written from mode $mode"
