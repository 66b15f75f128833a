source [file join [file dirname [info script]] views.tcl]
read_stage 5_2_route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports [file join $::env(FLOW_DIR) reports]
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
read_constraints constraints/flow_clocked.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.1

# the resizer estimates the nets that it changes from placement
estimate_parasitics -placement

# extracted parasitics
# the extraction rules have one corner, so both timing corners read the same SPEF
read_spef -corner slow [file join $::env(FLOW_DIR) 5_2_route.spef]
read_spef -corner fast [file join $::env(FLOW_DIR) 5_2_route.spef]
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

# clock fanout
# The tree builder gave the roots of the SRAM output registers' gated clocks sixteen loads, over the kit's limit of 8. Each half of such a net gets a buffer of its own.
set split 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst getFirstOutput] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set half [expr {[llength $loads] / 2}]
  insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$net getName]] -load_pins [lrange $loads 0 [expr {$half - 1}]] -buffer_name [$inst getName]_split
  insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$net getName]] -load_pins [lrange $loads $half end] -buffer_name [$inst getName]_split
  incr split
}
puts "eco: $split clock nets split"

# slow clock edges
# A leaf that reaches its registers over a long wire, as at the LLR output registers in the east strip, gives them edges over the 150 ps that sign-off allows at the typical corner. Those registers get a buf_16 at their centre.
set slow_sinks [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max_rise] > 0.25} {
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend slow_sinks $net $pin
  }
}
dict for {net pins} $slow_sinks {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set count [llength $pins]
  insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets $net] -load_pins $pins \
    -location [list [expr {$x / $count}] [expr {$y / $count}]] -buffer_name clock_local
}
puts "eco: [dict size $slow_sinks] clock leaves with slow edges get a local buffer"

# repair
# The resizer estimates the nets that it changes from placement and keeps the extracted parasitics of the rest. Global routing is not in incremental mode while it works, because its rebuffering then builds trees from guides that the antenna rounds left short (RSZ-0074).
remove_fillers
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.1 -skip_last_gasp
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
global_route -congestion_report_file [file join $reports 5_3_eco_congestion.rpt]
# a net that the router cannot read from the database loses its wires and is routed again
for {set attempt 0} {$attempt < 5} {incr attempt} {
  if {![catch {detailed_route -output_drc [file join $reports 5_3_eco_drc.rpt] -droute_end_iter 64 -verbose 1} message]} {
    break
  }
  if {![regexp {on net (\S+)} $message -> bad_net] || [set net [$block findNet $bad_net]] eq "NULL" || [$net getWire] eq "NULL"} {
    error $message
  }
  puts "eco: rerouting $bad_net after: $message"
  odb::dbWire_destroy [$net getWire]
  global_route -start_incremental
  global_route -end_incremental
}

# antennas on the rerouted nets
set rounds 0
while {[check_antennas] > 0 && $rounds < 3} {
  repair_antennas -ratio_margin 10
  detailed_route -output_drc [file join $reports 5_3_eco_drc.rpt] -droute_end_iter 64 -verbose 1
  incr rounds
}
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_antennas -report_file [file join $reports 5_3_eco_antennas.rpt]
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

write_stage 5_3_eco.odb
estimate_parasitics -placement
report_checks -corner slow -path_delay max -format end -group_path_count 10 > [file join $reports 5_3_eco_setup_after_estimate.rpt]
puts [format "eco: after repair, wires estimated from placement, slow corner WNS %.3f ns, fast corner hold %.3f ns" \
  [worst_slack -corner slow -max] [worst_slack -corner fast -min]]
