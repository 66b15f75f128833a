source [file join [file dirname [info script]] views.tcl]
read_stage 5_2_route.odb
set block [ord::get_db_block]
set reports [file join $::env(FLOW_DIR) reports]
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
read_constraints constraints/flow_clocked.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.1

# extracted parasitics
# the extraction rules have one corner, so both timing corners read the same SPEF
proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef [file join $::env(FLOW_DIR) $name]
  read_spef -corner slow [file join $::env(FLOW_DIR) $name]
  read_spef -corner fast [file join $::env(FLOW_DIR) $name]
}
extract 5_3_eco_before.spef
set setup_before [worst_slack -corner slow -max]
set hold_before [worst_slack -corner fast -min]
report_checks -corner slow -path_delay max -format end -group_path_count 10 > [file join $reports 5_3_eco_setup_before.rpt]
report_checks -corner fast -path_delay min -format end -group_path_count 10 > [file join $reports 5_3_eco_hold_before.rpt]
puts [format "eco: routed, slow corner WNS %.3f ns, fast corner hold %.3f ns" $setup_before $hold_before]

if {$setup_before >= 0.0 && $hold_before >= 0.0} {
  puts "eco: no violations, database unchanged"
  write_stage 5_3_eco.odb
  return
}

# record placement
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# repair
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0.02 -skip_last_gasp
repair_timing -hold -hold_margin 0.02
detailed_placement

# the wires of every net on a new, moved or resized cell are rerouted
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file [file join $reports 5_3_eco_congestion.rpt]
detailed_route -output_drc [file join $reports 5_3_eco_drc.rpt] -droute_end_iter 64 -verbose 1
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_antennas -report_file [file join $reports 5_3_eco_antennas.rpt]
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

extract 5_3_eco_after.spef
report_checks -corner slow -path_delay max -format end -group_path_count 10 > [file join $reports 5_3_eco_setup_after.rpt]
report_checks -corner fast -path_delay min -format end -group_path_count 10 > [file join $reports 5_3_eco_hold_after.rpt]
puts [format "eco: after repair, slow corner WNS %.3f ns, fast corner hold %.3f ns" \
  [worst_slack -corner slow -max] [worst_slack -corner fast -min]]
write_stage 5_3_eco.odb
