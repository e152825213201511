source [file join [file dirname [info script]] open.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_verilog $build_dir/synth/occ.synth.v
link_design occ
read_constraints
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# NETLIST CLEAN-UP
# Ties get their own cell at each load, then the buffers that ABC added are removed,
# because the resizer buffers again from placement.
repair_tie_fanout -separation 0 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 0 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI
remove_buffers
puts "cells after buffer removal: [expr {[llength [[ord::get_db_block] getInsts]] - 9}] and 9 SRAMs"

# SCAN FLOPS
# Every clk_core register and the feedthrough registers become scan flops. The
# other clk_fab registers (the fabric reset synchronizer) are kept out of every
# chain, because chain 8 holds only the feedthrough.
set unscanned {}
foreach register [all_registers -clock clk_fab -edge_triggered] {
  if {![string match u_fab/* [get_full_name $register]]} {
    lappend unscanned $register
  }
}
set_dont_touch $unscanned
set_dft_config -max_chains 9 -clock_mixing no_mix
scan_replace
unset_dont_touch $unscanned

# Scan enables are tied to the port now. Scan data is stitched after placement.
set scan_enable [$block findNet scan_en]
set scan_flops 0
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    continue
  }
  if {[$enable getNet] eq "NULL"} {
    $enable connect $scan_enable
  }
  incr scan_flops
}
puts "scan flops: $scan_flops, left unscanned: [llength $unscanned]"

# CORE SIZE
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend srams $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $srams] != 9} {
  error "floorplan: found [llength $srams] SRAMs, expected 9"
}
if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
} else {
  set core_area [expr {($cell_area * $growth_allowance + $macro_area) / $target_utilization}]
  set core_height [expr {sqrt($core_area / $aspect_ratio)}]
  set core_width [expr {$core_height * $aspect_ratio}]
}
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "AREA cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%.3f mm2), utilization %.1f%% now and %.1f%% with %.0f%% growth, ratio %.3f" \
  $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height / 1e6}] \
  [expr {100 * $utilization}] [expr {100 * ($cell_area * $growth_allowance + $macro_area) / ($core_width * $core_height)}] \
  [expr {100 * ($growth_allowance - 1)}] [expr {$core_width / $core_height}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-Metal5

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# SRAM PLACEMENT
set sram_width [expr {[[[lindex $srams 0] getMaster] getWidth] / double($dbu)}]
set sram_height [expr {[[[lindex $srams 0] getMaster] getHeight] / double($dbu)}]
proc place_sram {name x y orientation} {
  set inst [[ord::get_db_block] findInst $name/u_sram]
  if {$inst eq "NULL"} {
    error "floorplan: no SRAM $name/u_sram"
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Previous field along the north edge, pins facing south.
set strip_y [expr {$core_y1 - $sram_height}]
foreach index {0 1 2} {
  place_sram u_fbuf_prev_$index [expr {$core_x0 + $index * ($sram_width + $strip_gap)}] $strip_y R0
}
set strip_east [expr {$core_x0 + 3 * $sram_width + 2 * $strip_gap}]

# Next and current fields stacked on the west edge, each pair facing a shared channel.
set pair_pitch [expr {2 * $sram_height + $pair_channel + $pair_gap}]
set pairs {{u_fbuf_next_2 u_fbuf_next_1} {u_fbuf_next_0 u_fbuf_cur_2} {u_fbuf_cur_1 u_fbuf_cur_0}}
set channels {}
foreach pair $pairs {
  set base [expr {$core_y0 + [lsearch $pairs $pair] * $pair_pitch}]
  lassign $pair lower upper
  place_sram $lower $core_x0 $base MX
  place_sram $upper $core_x0 [expr {$base + $sram_height + $pair_channel}] R0
  lappend channels [list $pair [expr {$base + $sram_height}] [expr {$base + $sram_height + $pair_channel}]]
}
set stack_top [expr {$core_y0 + 3 * $pair_pitch - $pair_gap}]

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# SRAM WRAPPER REGIONS
# The read registers of each wrapper must sit under their SRAM pins, because the
# SRAM clock-to-output leaves little of the cycle. Each pair channel and the band
# under the north strip is a fence for its wrappers alone.
proc fence {name x0 y0 x1 y1 prefixes} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach prefix $prefixes {
      if {[string match $prefix/* [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "fence $name: $members cells"
  return $members
}
# PINS
source [file join [file dirname [info script]] pins.tcl]

# FEEDTHROUGH REGISTERS
# Each feedthrough flop is placed at mid height of the fabric band, directly
# below its own fab_in pin, so that every bit runs straight from north to south.
# Consecutive bits go to consecutive rows, because a flop is wider than the pin
# pitch. The flops are fixed, since a placement region this small did not converge.
set fab_flops {}
foreach inst [$block getInsts] {
  if {[string match u_fab/* [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
    set bit [regexp -inline {\\?\[([0-9]+)\\?\]} [$inst getName]]
    dict set fab_flops [lindex $bit 1] $inst
  }
}
if {[dict size $fab_flops] != 136} {
  error "floorplan: found [dict size $fab_flops] feedthrough scan flops, expected 136"
}
set flop_width [expr {[[[dict get $fab_flops 0] getMaster] getWidth] / double($dbu)}]
set fab_rows [expr {int(ceil($flop_width / $pitch))}]
set fab_row0 [expr {$core_y0 + round((($core_y1 - $core_y0) / 2 - $fab_rows * $row_height / 2) / $row_height) * $row_height}]
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
dict for {bit inst} $fab_flops {
  set x [expr {floor(($fab_west + $bit * $pitch - $flop_width / 2 - $core_x0) / $site_width) * $site_width + $core_x0}]
  set y [expr {$fab_row0 + ($bit % $fab_rows) * $row_height}]
  set y_dbu [expr {round($y * $dbu)}]
  $inst setOrient [dict get $row_orient $y_dbu]
  $inst setLocation [expr {round($x * $dbu)}] $y_dbu
  $inst setPlacementStatus FIRM
}
puts [format "feedthrough flops: %d rows from y %.2f um" $fab_rows $fab_row0]

# DECISION REGION
# The decision unit holds the result register, so it sits in the south-east next
# to the result pins and west of the fabric band. The region is sized for half
# occupancy, which leaves free area there for the later pin ECO.
set decide_area 0.0
foreach inst [$block getInsts] {
  if {[string match u_decide/* [$inst getName]]} {
    set master [$inst getMaster]
    set decide_area [expr {$decide_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set decide_x1 [expr {$fab_west - 8 * $fab_pitch - $decide_band_gap}]
set decide_height [expr {$decide_area / $decide_occupancy / $decide_width}]
fence decision_south_east [expr {$decide_x1 - $decide_width}] [expr {$core_y0 + $macro_halo}] \
  $decide_x1 [expr {$core_y0 + $macro_halo + $decide_height}] u_decide

# POWER GRID
source [file join [file dirname [info script]] pdn.tcl]

report_stage floorplan
write_db $build_dir/floorplan.odb
