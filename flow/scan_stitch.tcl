# Chains 0 to 7 take the clk_core scan flops in a serpentine over the core, cut
# into near-equal lengths. Chain 8 takes the feedthrough flops alone.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set stripe_height [expr {40.0 * $dbu}]

proc scan_flop {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL" && [$inst findITerm GATE] eq "NULL"}]
}

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# SYNCHRONIZER FIRST STAGES
# The synthesized netlist keeps each occ_sync and occ_rstsync instance as its own
# module, named after its instance path.
set sync_paths {}
set netlist [open $build_dir/synth/occ.synth.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^module\s+\\?(occ_sync|occ_rstsync)\$occ\.(\S+)} $line -> module path]} {
    lappend sync_paths [plain_name $path]
  }
}
close $netlist

set first_stages {}
foreach inst [$block getInsts] {
  if {![scan_flop $inst]} {
    continue
  }
  set name [plain_name [$inst getName]]
  set parent [string map {/ .} [file dirname $name]]
  if {$parent ni $sync_paths} {
    continue
  }
  set driver_inst ""
  set data_net [[$inst findITerm D] getNet]
  if {$data_net ne "NULL"} {
    foreach iterm [$data_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_inst [$iterm getInst]
      }
    }
  }
  set driven_locally [expr {$driver_inst ne "" && [scan_flop $driver_inst] && \
    [file dirname [plain_name [$driver_inst getName]]] eq [file dirname $name]}]
  if {!$driven_locally} {
    lappend first_stages [$inst getName]
  }
}
puts "synchronizers: [llength $sync_paths], first stages: [llength $first_stages]"

# FLOP ORDER
set core_flops {}
set fabric_flops {}
foreach register [all_registers -clock clk_core -edge_triggered] {
  set inst [sta::sta_to_db_inst $register]
  if {[scan_flop $inst]} {
    lappend core_flops $inst
  }
}
foreach register [all_registers -clock clk_fab -edge_triggered] {
  set inst [sta::sta_to_db_inst $register]
  if {[scan_flop $inst] && [string match u_fab/* [$inst getName]]} {
    lappend fabric_flops $inst
  }
}

proc serpentine {insts stripe_height} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set stripe [expr {int($y / $stripe_height)}]
    set key [expr {$stripe % 2 ? -$x : $x}]
    lappend keyed [list $stripe $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set core_order [serpentine $core_flops $stripe_height]
set chains {}
set total [llength $core_order]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  lappend chains [lrange $core_order $first $last]
}
lappend chains [serpentine $fabric_flops [expr {10.0 * $dbu}]]

# A chain that would end on a synchronizer first stage ends one flop earlier.
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set members [lindex $chains $chain]
  if {[[lindex $members end] getName] in $first_stages} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    lset chains $chain $members
  }
}

# STITCHING
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
    $q connect $net
  }
  return $net
}

set lengths {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set members [lindex $chains $chain]
  set previous [port_net $block scan_in\[$chain\]]
  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }

  # scan_out is tied low in the RTL, so its tie cell goes and the last Q drives the port.
  set out [$block findBTerm scan_out\[$chain\]]
  set tied [$out getNet]
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      } else {
        error "scan: scan_out\[$chain\] is already driven by [$driver getName]"
      }
    }
    $out disconnect
    if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $out connect $previous
  lappend lengths [llength $members]
}
puts "scan chains: [join $lengths { }]"

set chain_file [open $report_dir/scan_chains.txt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  foreach inst [lindex $chains $chain] {
    puts $chain_file "$chain [$inst getName]"
  }
}
close $chain_file
