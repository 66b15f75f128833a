source [file join [file dirname [info script]] views.tcl]
read_stage 3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports [file join $::env(FLOW_DIR) reports]
read_constraints constraints/flow.sdc

proc net_of {block inst_name pin_name} {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "scan: no instance $inst_name"
  }
  set net [[$inst findITerm $pin_name] getNet]
  if {$net eq "NULL"} {
    error "scan: $inst_name/$pin_name is not connected"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# spare cells
# With SPARE_SCAN_FLOPS the spare flops are scan flops on the clk root, so the spares go in before the chains are
# ordered and those flops join them; otherwise they go in after stitching, out of the chains.
set spares_chained [expr {[info exists ::env(SPARE_SCAN_FLOPS)] && $::env(SPARE_SCAN_FLOPS)}]
if {$spares_chained} {
  source [file join [file dirname [info script]] spare_cells.tcl]
}

# flops by clock
# clock gates count as registers in the timer and are left out
# the TAP's flops stay out of the chains, because they hold test_mode while the chains shift
set domain_flops [dict create]
foreach clock {clk smp_clk tck} {
  set names {}
  foreach inst [all_registers -clock $clock -edge_triggered] {
    set db_inst [sta::sta_to_db_inst $inst]
    if {[string match sg13g2_sdf* [[$db_inst getMaster] getName]]} {
      lappend names [$db_inst getName]
    }
  }
  dict set domain_flops $clock $names
}
set seen [dict create]
dict for {clock names} $domain_flops {
  foreach name $names {
    if {[dict exists $seen $name]} {
      error "scan: $name is clocked by [dict get $seen $name] and $clock"
    }
    dict set seen $name $clock
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master] && ![dict exists $seen [$inst getName]]} {
    error "scan: [$inst getName] has no clock"
  }
}

# chain order
# The clk flops are cut into nineteen bands of equal count from south to north, and each band is walked west to east in 40 um columns, up one column and down the next. Scan data then enters from the west pads and leaves at the east output muxes.
set clk_chains 19
set column_width [expr {40 * $dbu}]

# lsort is stable, so sorting by the second key first keeps it inside equal columns
proc walk {block names} {
  set keyed {}
  foreach name $names {
    lassign [centre [$block findInst $name]] x y
    set column [expr {$x / $::column_width}]
    set along [expr {$column % 2 == 0 ? $y : -$y}]
    lappend keyed [list $column $along $name]
  }
  set sorted [lsort -index 0 -integer [lsort -index 1 -integer $keyed]]
  return [lmap item $sorted {lindex $item 2}]
}

set by_height {}
foreach name [dict get $domain_flops clk] {
  lassign [centre [$block findInst $name]] x y
  lappend by_height [list $y $name]
}
set by_height [lmap item [lsort -index 0 -integer $by_height] {lindex $item 1}]
set total [llength $by_height]
set chains {}
for {set band 0} {$band < $clk_chains} {incr band} {
  set first [expr {$band * $total / $clk_chains}]
  set last [expr {($band + 1) * $total / $clk_chains - 1}]
  lappend chains [walk $block [lrange $by_height $first $last]]
}
lappend chains [walk $block [dict get $domain_flops smp_clk]]

# A chain must not end on a synchronizer's first stage, because the crossing check then sees that stage drive a second register. The last flop of such a chain trades places with the one before it.
set first_stage_pattern {*_sync.stage*}
set ordered {}
foreach chain $chains {
  set end [expr {[llength $chain] - 1}]
  while {$end > 0 && [string match $first_stage_pattern [lindex $chain end]]} {
    set chain [concat [lrange $chain 0 end-2] [list [lindex $chain end] [lindex $chain end-1]]]
    if {[string match $first_stage_pattern [lindex $chain end]]} {
      error "scan: two synchronizer first stages at the end of a chain"
    }
  }
  lappend ordered $chain
}
set chains $ordered

# scan ports
# inputs are the sample pads and outputs the LLR muxes, each matched to the chains by height
set inputs {}
foreach bus {smp_i smp_q} {
  for {set bit 0} {$bit < 10} {incr bit} {
    set pad [$block findInst u_pad_${bus}_$bit]
    lassign [centre $pad] x y
    lappend inputs [list $y [net_of $block u_pad_${bus}_$bit p2c] ${bus}\[$bit\]]
  }
}
set inputs [lsort -index 0 -integer $inputs]
set outputs {}
for {set bit 0} {$bit < 20} {incr bit} {
  set mux [$block findInst u_core.u_scan_out_mux_$bit]
  lassign [centre $mux] x y
  lappend outputs [list $y $bit]
}
set outputs [lsort -index 0 -integer $outputs]

set starts {}
set ends {}
for {set index 0} {$index < [llength $chains]} {incr index} {
  set chain [lindex $chains $index]
  lappend starts [list [lindex [centre [$block findInst [lindex $chain 0]]] 1] $index]
  lappend ends [list [lindex [centre [$block findInst [lindex $chain end]]] 1] $index]
}
set starts [lsort -index 0 -integer $starts]
set ends [lsort -index 0 -integer $ends]

# stitching
set scan_enable [net_of $block u_core.u_clk_rst.u_scan_enable X]
set chain_report {}
for {set rank 0} {$rank < [llength $chains]} {incr rank} {
  set index [lindex $starts $rank 1]
  set chain [lindex $chains $index]
  lassign [lindex $inputs $rank] y previous port
  foreach name $chain {
    set flop [$block findInst $name]
    [$flop findITerm SCD] connect $previous
    [$flop findITerm SCE] connect $scan_enable
    set previous [[$flop findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block ${name}_scan_q]
      [$flop findITerm Q] connect $previous
    }
  }
  dict set chain_report $index [list $port $chain]
}
for {set rank 0} {$rank < [llength $chains]} {incr rank} {
  set index [lindex $ends $rank 1]
  set bit [lindex $outputs $rank 1]
  set chain [lindex $chains $index]
  # repair_tie_fanout has given each mux input a tie cell of its own, which goes
  set mux [$block findInst u_core.u_scan_out_mux_$bit]
  set old [[$mux findITerm A1] getNet]
  foreach iterm [$old getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  [$mux findITerm A1] disconnect
  if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
  [$mux findITerm A1] connect [[[$block findInst [lindex $chain end]] findITerm Q] getNet]
  lassign [dict get $chain_report $index] port names
  dict set chain_report $index [list $port $names llr_data\[$bit\]]
}

# flops outside the chains
# the TAP's scan pins are tied low
set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set tie_count 0
foreach name [dict get $domain_flops tck] {
  set flop [$block findInst $name]
  set tie [odb::dbInst_create $block $tie_master ${name}_scan_tie]
  set net [odb::dbNet_create $block ${name}_scan_tie_lo]
  [$tie findITerm L_LO] connect $net
  [$flop findITerm SCD] connect $net
  [$flop findITerm SCE] connect $net
  lassign [centre $flop] x y
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  incr tie_count
}
global_connect

# every scan flop has its scan pins connected now
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    foreach pin {SCD SCE} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        error "scan: [$inst getName]/$pin is open"
      }
    }
  }
}

# chain list for the shift simulation and the floorplan check
set chain_file [open [file join $reports scan_chains.txt] w]
dict for {index entry} [lsort -stride 2 -integer -index 0 $chain_report] {
  lassign $entry port names output
  puts $chain_file "chain $index [dict get $seen [lindex $names 0]] $port $output [llength $names]"
  foreach name $names {
    puts $chain_file "  $name"
  }
}
close $chain_file
puts "scan: [llength $chains] chains, [llength [dict get $domain_flops clk]] clk flops, [llength [dict get $domain_flops smp_clk]] smp_clk flops, $tie_count TAP flops tied"

if {!$spares_chained} {
  source [file join [file dirname [info script]] spare_cells.tcl]
}

# repair
# the scan enable now fans out to every chain flop and clock gate
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_checks -corner slow -path_delay max -format end -group_path_count 5 > [file join $reports 3_5_scan_setup_summary.rpt]
puts [format "scan: slow corner WNS %.3f ns, fast corner hold %.3f ns" \
  [worst_slack -corner slow -max] [worst_slack -corner fast -min]]

write_stage 3_5_scan.odb
