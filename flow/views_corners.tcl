# CORNERS
# Names follow the kit's Liberty files. The SRAM has no view at -40C, so the
# fast corner takes its -55C view, as the flow does.
set view_corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set view_libs [dict create \
  slow_1p08V_125C [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib] \
  typ_1p20V_25C [list \
    $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib] \
  fast_1p32V_m40C [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]]
set view_modes {func shift}
# Capacitance of each corner against the extracted value, as sign-off takes it.
set view_capacitance {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88}

proc corner_libs {corner} {
  global view_libs
  if {![dict exists $view_libs $corner]} {
    error "views: unknown corner $corner, expected one of [dict keys $view_libs]"
  }
  foreach lib [dict get $view_libs $corner] {
    if {![file readable $lib]} {
      error "views: missing Liberty file $lib"
    }
  }
  return [dict get $view_libs $corner]
}

# Evaluates an SDC file command by command at global level and leaves out the
# commands named in skip. Returns the number of commands left out.
proc source_sdc_without {path skip} {
  set text [read_text $path]
  set left_out 0
  foreach command [sdc_commands $text] {
    regexp {^(\S+)} $command -> name
    if {$name in $skip} {
      incr left_out
      continue
    }
    uplevel #0 $command
  }
  return $left_out
}

proc read_text {path} {
  if {![file readable $path]} {
    error "views: missing file $path"
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# Whole commands of an SDC text, with continued lines joined and comments dropped.
proc sdc_commands {text} {
  set commands {}
  set pending ""
  foreach line [split $text \n] {
    if {$pending eq "" && [regexp {^\s*(#|$)} $line]} {
      continue
    }
    append pending $line \n
    if {[info complete $pending] && ![regexp {\\\n$} $pending]} {
      lappend commands [string trim $pending]
      set pending ""
    }
  }
  if {$pending ne ""} {
    error "views: incomplete command at the end of the SDC: [string range $pending 0 80]"
  }
  return $commands
}
