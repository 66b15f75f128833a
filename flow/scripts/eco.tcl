source [file join [file dirname [info script]] views.tcl]
source [file join [file dirname [info script]] antenna_rounds.tcl]
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set stem [file rootname $output]
read_stage $input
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
set spef [file join $::env(FLOW_DIR) [file rootname $input].spef]
read_spef -corner slow $spef
read_spef -corner fast $spef
set setup_before [worst_slack -corner slow -max]
set hold_before [worst_slack -corner fast -min]
set slew_before [sta::max_slew_violation_count]
set load_before [sta::max_capacitance_violation_count]
report_checks -corner slow -path_delay max -format end -group_path_count 10 > [file join $reports ${stem}_setup_before.rpt]
report_checks -corner fast -path_delay min -format end -group_path_count 10 > [file join $reports ${stem}_hold_before.rpt]
puts [format "eco: %s, slow corner WNS %.3f ns, fast corner hold %.3f ns, %d slew and %d load violations" \
  $input $setup_before $hold_before $slew_before $load_before]

# open nets
# Extraction leaves a load without parasitics where the wire does not reach its pin. The post-route antenna rounds can leave such a pin behind without a router error, so the net is routed again.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set opens [dict create]
set in_partial 0
foreach line [split $annotation "\n"] {
  if {[regexp {partially unannotated drivers} $line]} {
    set in_partial 1
    continue
  }
  if {$in_partial && [regexp {^ (\S+)$} $line -> driver]} {
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $driver]]]
    dict set opens [$net getName] $net
  }
}
puts "eco: [dict size $opens] nets with a pin that the wire does not reach: [dict keys $opens]"

# early clk registers
# The tree builder hangs a few registers directly on level-6 buffers near the root, up to 0.65 ns ahead of most leaves. A delay cell goes in front of each register that arrives more than 0.55 ns ahead of the latest 0.5% of registers, which brings the clk skew within the specification's 0.6 ns. This is done in the last round (ECO_SKEW), once the first has buffered the slow clock leaves, and a round that finds more than 64 such registers leaves them.
set balance_skew [expr {[info exists ::env(ECO_SKEW)] && $::env(ECO_SKEW)}]
proc early_clk_pins {} {
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    if {[string match *slgcp* $cell] || [string match *RM_IHPSG13* $cell]} {
      continue
    }
    lappend arrivals [list [get_property $pin arrival_max_rise] $pin]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set reference [lindex $arrivals [expr {int(0.995 * ([llength $arrivals] - 1))}] 0]
  set early {}
  foreach arrival $arrivals {
    if {[lindex $arrival 0] < $reference - 0.55} {
      lappend early [lindex $arrival 1]
    }
  }
  puts [format "eco: clk arrival %.3f ns at the latest 0.5%%, %d registers more than 0.55 ns ahead" $reference [llength $early]]
  return $early
}


# late clk registers (ECO_LATE_WINDOW, last round): the clock nets of registers later than the earliest register by
# more than the window, with the earliest arrival and the limit; empty without the setting or outside the last round
proc late_clk_groups {} {
  if {!$::balance_skew || ![info exists ::env(ECO_LATE_WINDOW)]} {
    return {}
  }
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    if {[string match *slgcp* $cell] || [string match *RM_IHPSG13* $cell]} {
      continue
    }
    lappend arrivals [list [get_property $pin arrival_max_rise] $pin]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set limit [expr {[lindex $arrivals 0 0] + $::env(ECO_LATE_WINDOW)}]
  set groups [dict create]
  foreach entry $arrivals {
    lassign $entry arrival pin
    if {$arrival > $limit} {
      dict lappend groups [get_full_name [get_nets -of_objects $pin]] $entry
    }
  }
  if {[dict size $groups] == 0} {
    return {}
  }
  return [list $groups [lindex $arrivals 0 0] $limit]
}
set late_groups [late_clk_groups]

# slow clock edges
# A leaf that reaches its registers over a long wire, as at the LLR output registers in the east strip, gives them edges over the 150 ps that sign-off allows at the typical corner. Those registers get a buf_16 at their centre once their slow-corner edge passes 0.22 ns.
set slow_sinks [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max_rise] > 0.22} {
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend slow_sinks $net $pin
  }
}
if {$setup_before >= 0.0 && $hold_before >= 0.0 && $slew_before == 0 && $load_before == 0 \
    && [dict size $opens] == 0 && [dict size $slow_sinks] == 0 && !($balance_skew && [llength [early_clk_pins]] > 0) \
    && [llength $late_groups] == 0} {
  puts "eco: no violations, database unchanged"
  write_stage $output
  return
}

# record placement
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# clock fanout
# The tree stage splits every tree net over the kit's fanout limit of 8 and balances the tree after it. The ECO only counts such nets, because a split here would add a stage to one subtree with nothing to balance it.
set crowded {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set loads 0
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    incr loads [$iterm isInputSignal]
  }
  if {$loads > 8} {
    lappend crowded [$inst getName]
  }
}
puts "eco: [llength $crowded] clock nets over eight loads, left to the tree stage: $crowded"

# slow clock edges
# Sinks more than 100 um apart, such as two SRAM clock pins on one net, each get a buffer of their own.
proc pin_centre {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
dict for {net pins} $slow_sinks {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [pin_centre $pin] x y
    lappend xs $x
    lappend ys $y
  }
  set spread [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  if {$spread > 100.0} {
    foreach pin $pins {
      insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets $net] -load_pins $pin -location [pin_centre $pin] -buffer_name clock_local
    }
  } else {
    set x 0.0
    set y 0.0
    foreach px $xs py $ys {
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    set count [llength $pins]
    set centre [list [expr {$x / $count}] [expr {$y / $count}]]
    insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets $net] -load_pins $pins -location $centre -buffer_name clock_local
  }
}
puts "eco: [dict size $slow_sinks] clock leaves with slow edges get a local buffer"

set early_pins {}
if {$balance_skew} {
  set early_pins [early_clk_pins]
}
if {[llength $early_pins] > 64} {
  puts "eco: [llength $early_pins] early registers are too many for delay cells, left as they are"
  set early_pins {}
}
foreach pin $early_pins {
  set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [lmap coordinate $location {expr {double($coordinate) / $dbu}}] -buffer_name clock_delay
}
puts "eco: [llength $early_pins] early clk registers get a delay cell"

# late clk registers
# With ECO_LATE_WINDOW (ns), in the last round, registers that the extraction clocks later than the earliest register
# by more than that are moved up the chain of delay cells that the clock tree stage put in front of them (skew, lead
# and LLR port cells), by as many cells as bring them within the window and no closer than 0.05 ns to the earliest
# register, so that no balancing cell makes a register the latest of the clock. A local buffer that the first round
# put in front of a register for its edge stays, and moves with it. A shared cell keeps its other loads; a cell left
# without a load is removed.
set late_nets {}
if {[llength $late_groups] > 0} {
  lassign $late_groups groups earliest limit
  set moved 0
  set removed 0
  dict for {net entries} $groups {
    set pins [lmap entry $entries {lindex $entry 1}]
    set group_arrivals [lmap entry $entries {lindex $entry 0}]
    set excess [expr {[tcl::mathfunc::max {*}$group_arrivals] - $limit}]
    # room: how far the group can move without a register coming within 0.05 ns of the earliest
    set room [expr {[tcl::mathfunc::min {*}$group_arrivals] - $earliest - 0.05}]
    # walk up the chain of balancing cells while they are needed and the next one leaves the group within its room
    set target ""
    set saved 0.0
    set moving $pins
    set driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]
    while {$saved < $excess && [llength $driver] == 1} {
      set cell [get_cells -of_objects $driver]
      set input [get_pins -of_objects $cell -filter "direction == input"]
      # a local buffer that the first round gave a spread leaf for its edge stays, and its input moves instead
      if {$target eq "" && [string match clock_local* [get_full_name $cell]]} {
        set moving [list $input]
        set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
        continue
      }
      if {![regexp {^(clock_skew|sram_lead|llr_port_skew|clock_delay)} [get_full_name $cell]]} {
        break
      }
      set step [expr {[get_property $driver arrival_max_rise] - [get_property $input arrival_max_rise]}]
      if {$saved + $step > $room} {
        break
      }
      set saved [expr {$saved + $step}]
      set target [get_nets -of_objects $input]
      set driver [get_pins -of_objects $target -filter "direction == output"]
    }
    if {$target eq ""} {
      puts [format "eco: %d late registers on %s (%.3f ns over the window) have no balancing cell to leave" [llength $pins] $net $excess]
      continue
    }
    set old [get_nets -of_objects [lindex $moving 0]]
    lappend late_nets [get_full_name $old] [get_full_name $target]
    foreach pin $moving {
      disconnect_pin $old $pin
      connect_pin $target $pin
    }
    # the cells now without a load, from the registers' old net up
    set net_left $old
    while {[llength [get_pins -quiet -of_objects $net_left -filter "direction == input"]] == 0} {
      set driver [get_pins -quiet -of_objects $net_left -filter "direction == output"]
      if {[llength $driver] != 1} {
        break
      }
      set cell [get_cells -of_objects $driver]
      set input [get_pins -of_objects $cell -filter "direction == input"]
      set up [get_nets -of_objects $input]
      disconnect_pin $up $input
      delete_instance $cell
      delete_net $net_left
      incr removed
      set net_left $up
    }
    incr moved [llength $pins]
    puts [format "eco: %d late registers (%.3f ns over the window) moved up %.3f ns of balancing cells to %s" \
      [llength $pins] $excess $saved [get_full_name $target]]
  }
  puts [format "eco: earliest clk register at %.3f ns, %d registers later than %.3f ns moved up their balancing cells, %d cells removed" \
    $earliest $moved $limit $removed]
  # the edits above leave the estimate stale, which the repairs below refuse (EST-0104), so it is made again and the
  # extraction read over it as at the start
  estimate_parasitics -placement
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# SRAM input edges
# The SRAMs' input slew limit is 0.595 ns at the slow corner and 0.476 ns at the typical one, which the flow does not load, so a pin that only meets the slow limit can miss the typical one. A buf_4 beside each SRAM input whose slow-corner edge passes 0.45 ns drives it over a short wire.
set sram_pins 0
foreach pin [get_pins -quiet *.u_macro/A_*] {
  if {[get_property $pin direction] ne "input" || [string match *CLK [get_property $pin lib_pin_name]]} {
    continue
  }
  if {[get_nets -quiet -of_objects $pin] eq ""} {
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew <= 0.45} {
    continue
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name sram_input
  incr sram_pins
}
puts "eco: $sram_pins SRAM inputs with slow edges get a buffer beside the pin"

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
dict for {name net} $opens {
  dict set touched $name $net
}
# the late registers' old and new clock nets, where they remain
foreach name $late_nets {
  set net [get_nets -quiet $name]
  if {$net ne ""} {
    set net [sta::sta_to_db_net $net]
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -congestion_report_file [file join $reports ${stem}_congestion.rpt]
# a net that the router cannot read from the database loses its wires and is routed again
for {set attempt 0} {$attempt < 5} {incr attempt} {
  if {![catch {detailed_route -output_drc [file join $reports ${stem}_drc.rpt] -droute_end_iter 64 -verbose 1} message]} {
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
antenna_rounds [list -output_drc [file join $reports ${stem}_drc.rpt] -droute_end_iter 64 -verbose 1]
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_antennas -report_file [file join $reports ${stem}_antennas.rpt]
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

write_stage $output
estimate_parasitics -placement
report_checks -corner slow -path_delay max -format end -group_path_count 10 > [file join $reports ${stem}_setup_after_estimate.rpt]
puts [format "eco: after repair, wires estimated from placement, slow corner WNS %.3f ns, fast corner hold %.3f ns" \
  [worst_slack -corner slow -max] [worst_slack -corner fast -min]]
