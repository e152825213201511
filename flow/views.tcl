source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] views_corners.tcl]

set views_dir $::env(VIEWS_DIR)
set work_dir $views_dir/work
file mkdir $views_dir/spef $work_dir

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
if {[$block getName] ne "occ"} {
  error "views: the database holds [$block getName], not occ"
}

# NETLIST WITH SUPPLY PINS
write_verilog -include_pwr_gnd $views_dir/occ.pg.v

# PARASITICS
# The kit's OpenRCX deck holds a single model (DensityModel 0) and no minimum
# or maximum RC variant, so one extraction serves all three corners, each with
# the capacitance unit scaled as sign-off scales it (view_capacitance).
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $work_dir/occ.spef
foreach corner $view_corners {
  set factor [dict get $view_capacitance $corner]
  set source [open $work_dir/occ.spef]
  set copy [open $views_dir/spef/occ_$corner.spef w]
  set units 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $factor}] $unit"
      incr units
    }
    puts $copy $line
  }
  close $source
  close $copy
  if {$units != 1} {
    error "views: $units C_UNIT lines in $work_dir/occ.spef, expected one"
  }
}

# LEF ABSTRACT
# Metal1 to Metal5 are blocked over the whole outline. TopMetal1 holds only the
# supply stripes, which are the block's pins, so its obstruction is dropped to
# leave them open to the chip's TopVia2. Signals route no higher than Metal5,
# and every TopMetal1 shape of the supply nets, via tops included, must lie
# inside a pin, so that the dropped obstruction hides no metal.
set top_layer [[[ord::get_db] getTech] findLayer TopMetal1]
set shapes_checked 0
foreach supply {VDD VSS} {
  set pins {}
  foreach bpin [[$block findBTerm $supply] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      set rects {}
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] via_x via_y
        foreach via_box [$via getBoxes] {
          if {[$via_box getTechLayer] eq $top_layer} {
            lappend rects [list [expr {[$via_box xMin] + $via_x}] [expr {[$via_box yMin] + $via_y}] \
              [expr {[$via_box xMax] + $via_x}] [expr {[$via_box yMax] + $via_y}]]
          }
        }
      } elseif {[$box getTechLayer] eq $top_layer} {
        lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        incr shapes_checked
        set inside 0
        foreach pin $pins {
          lassign $pin px1 py1 px2 py2
          if {$x1 >= $px1 && $y1 >= $py1 && $x2 <= $px2 && $y2 <= $py2} {
            set inside 1
            break
          }
        }
        if {!$inside} {
          error "views: $supply has TopMetal1 metal at {$rect} outside its pins"
        }
      }
    }
  }
}

write_abstract_lef -bloat_occupied_layers $work_dir/occ.abstract.lef
set kept {}
set in_obs 0
set skipping 0
set dropped {}
foreach line [split [read_text $work_dir/occ.abstract.lef] \n] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    set skipping 0
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set skipping [expr {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}}]
    if {$skipping} {
      lappend dropped $layer
    }
  }
  if {!$skipping} {
    lappend kept $line
  }
}
if {$dropped ne "TopMetal1"} {
  error "views: expected to drop the TopMetal1 obstruction alone, dropped {$dropped}"
}
set channel [open $views_dir/occ.lef w]
puts -nonewline $channel [join $kept \n]
close $channel
puts "views: LEF abstract written, TopMetal1 obstruction dropped, $shapes_checked supply shapes on TopMetal1 inside the pins"
