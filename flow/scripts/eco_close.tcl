# closing ECO round on the routed database
# The earlier rounds ran repair_design and repair_timing, which judge the nets that they change from placement and read the slow corner's extraction at the fast corner too. On signoff-5's layout that left hold -0.014 ns at one SRAM data pin, 20 slew and load misses on long routed nets, and four LLR output registers behind repeater chains of their own, up to 0.5 ns later than the other port registers. This round judges every net on the routed layout's own extraction at sign-off's slow and fast factors and makes only the changes named below, each with its margin, so that each is seen in its log line.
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
set input_stem [file join $::env(FLOW_DIR) [file rootname $input]]
read_spef -corner slow ${input_stem}_slow.spef
read_spef -corner fast ${input_stem}_fast.spef

# margins
# Slew and load are judged at 90% of their limits and hold at 0.03 ns, so that the new wires of this round, which no later round sees, stay inside the limits.
set slew_limit_factor 0.9
set cap_limit_factor 0.9
set hold_margin 0.03
# a hold delay cell goes only where setup has this much to spare at the slow corner
set hold_setup_reserve 1.0
# LLR port registers later than the port registers' median by more than this move to a neighbour's clock net
# (signoff-5's groups stood 0.03 and 0.16 ns above the median, its four outliers 0.16 to 0.45 ns)
set port_band 0.15
# and only to a net that clocks them at least this much earlier, so that a group just over the band is not spread over other nets for nothing
set port_gain 0.1
# and within this distance, so that the new clock wire adds little delay and edge
set port_reach 200.0

proc location_of_pin {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# the timer's names carry bus brackets that a pattern would read as a character class
# (the instance part only: a bus pin such as A_DIN[49] is matched by its own name)
proc pin_named {name} {
  set cut [string last / $name]
  set instance [string range $name 0 [expr {$cut - 1}]]
  return [get_pins -quiet [string map {"\[" "\\\[" "\]" "\\\]"} $instance][string range $name $cut end]]
}

proc sink_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  return $loads
}

set setup_before [worst_slack -corner slow -max]
set hold_before [worst_slack -corner fast -min]
puts [format "eco_close: %s, slow corner WNS %.3f ns, fast corner hold %.3f ns, on its own extraction" $input $setup_before $hold_before]

# record placement
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}

# a clock net that no clock gate feeds, found by walking up the tree from its driver
proc ungated {net} {
  for {set level 0} {$level < 40} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 1
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} {
      return 0
    }
    if {[string match u_pad_* [$inst getName]]} {
      return 1
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
      return 1
    }
    set net [$input getNet]
  }
  error "eco_close: no clock root above [$net getName]"
}

# LLR port registers
# The tree stage gave some LLR output registers a chain of repeaters of their own from a leaf up to 900 um away, so that they are clocked up to 0.5 ns after the other port registers (signoff-5: llr_data[18] 0.522 ns from the port registers' mean, and the latest clk register on the die). Such a register's clock pin moves to the clock net of the nearest port register inside the band, where that net is within 200 um, clocks it at least 0.1 ns earlier, and has fewer than eight sinks and no clock gate above it, and the repeaters left without a load are removed.
set port_registers {}
foreach pad_pin [get_pins u_pad_llr_*/c2p] {
  foreach cell [get_fanin -to $pad_pin -only_cells -startpoints_only] {
    set clock_pin [get_pins -quiet [string map {"\[" "\\\[" "\]" "\\\]"} [get_full_name $cell]]/CLK]
    if {$clock_pin eq "" || [lsearch -exact [get_full_name [get_property $clock_pin clocks]] clk] < 0} {
      continue
    }
    lappend port_registers [list [get_property $clock_pin arrival_max_rise] [get_full_name $clock_pin]]
  }
}
set port_registers [lsort -unique -real -index 0 $port_registers]
set median [lindex $port_registers [expr {[llength $port_registers] / 2}] 0]
puts [format "eco_close: %d LLR port registers on clk, from %.3f to %.3f ns, median %.3f ns" [llength $port_registers] \
  [lindex $port_registers 0 0] [lindex $port_registers end 0] $median]
set moved_clock_pins 0
foreach entry $port_registers {
  lassign $entry arrival pin_name
  if {$arrival <= $median + $port_band} {
    continue
  }
  set pin [pin_named $pin_name]
  lassign [location_of_pin $pin] x y
  set best ""
  set best_distance 1e9
  foreach other $port_registers {
    lassign $other other_arrival other_name
    if {$other_arrival > $median + $port_band || $other_arrival > $arrival - $port_gain} {
      continue
    }
    set other_net [[sta::sta_to_db_pin [pin_named $other_name]] getNet]
    if {[sink_count $other_net] >= 8 || ![ungated $other_net]} {
      continue
    }
    lassign [location_of_pin [pin_named $other_name]] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance <= $port_reach && $distance < $best_distance} {
      set best_distance $distance
      set best [list $other_name $other_net $other_arrival]
    }
  }
  if {$best eq ""} {
    puts [format "eco_close: %s at %.3f ns stays, no clock net within %.0f um clocks it %.2f ns earlier inside the band" \
      $pin_name $arrival $port_reach $port_gain]
    continue
  }
  lassign $best other_name new_net other_arrival
  set iterm [sta::sta_to_db_pin $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $new_net
  touch $old_net
  touch $new_net
  incr moved_clock_pins
  puts [format "eco_close: %s at %.3f ns moves to %s, the clock net of %s at %.3f ns, %.0f um away" \
    $pin_name $arrival [$new_net getName] $other_name $other_arrival $best_distance]
}
# clock buffers left without a load, up the chain
set removed_buffers 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    # the tree's buffers and the clock stage's and ECO rounds' own (edge repeaters, skew, SRAM lead and port cells, local buffers and delays)
    if {![regexp {^(clock_edge|clkbuf_|clock_skew|clock_local|clock_delay|sram_lead|llr_port_skew)} [$inst getName]]} {
      continue
    }
    set out_net [[$inst getFirstOutput] getNet]
    if {$out_net ne "NULL" && [sink_count $out_net] > 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        touch [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    if {$out_net ne "NULL"} {
      dict unset touched [$out_net getName]
      odb::dbNet_destroy $out_net
    }
    incr removed_buffers
    set found 1
  }
}
puts "eco_close: $moved_clock_pins LLR port registers move to a neighbour's clock net, $removed_buffers repeaters without a load removed"

# slew and load
# Each net with a pin over 90% of its slew limit, or a driver over 90% of its load limit, at the slow corner gets a buffer beside its driver that drives every load: a buf_8 for over 150 fF, a buf_4 otherwise. The pads' own pins carry the board's load, which sign-off judges by the pads' tables, so they are not counted. The load limits are read from the slow corner's Liberty files, each cell's tightest output, since the timer reports only the limit that binds.
set load_limits [dict create]
foreach lib $::env(SLOW_LIB_FILES) {
  set stream [open $lib]
  set cell ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
      set cell $name
    } elseif {$cell ne "" && [regexp {^\s*max_capacitance\s*:\s*"?([0-9.eE+-]+)"?} $line -> value]} {
      if {![dict exists $load_limits $cell] || $value < [dict get $load_limits $cell]} {
        dict set load_limits $cell $value
      }
    }
  }
  close $stream
}
if {[dict size $load_limits] < 50} {
  error "eco_close: only [dict size $load_limits] cells with a load limit read from the slow Liberty files"
}
set_max_transition [expr {$slew_limit_factor * 2.5074}] [current_design]
set_max_capacitance [expr {$cap_limit_factor * 0.3}] [current_design]
set electrical [dict create]
sta::with_output_to_variable check_report { report_check_types -max_slew -max_capacitance -corner slow -violators }
set section ""
set parsed 0
foreach line [split $check_report "\n"] {
  if {[regexp {^max (slew|capacitance)} $line -> kind]} {
    set section $kind
    continue
  }
  if {![regexp {^(\S+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+\(VIOLATED\)} $line -> pin_name limit value slack]} {
    continue
  }
  incr parsed
  if {[string match u_pad_* $pin_name]} {
    continue
  }
  set iterm [sta::sta_to_db_pin [pin_named $pin_name]]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set driver ""
  foreach net_iterm [$net getITerms] {
    if {[$net_iterm isOutputSignal]} {
      set driver $net_iterm
    }
  }
  if {$driver eq "" || [string match u_pad_* [[$driver getInst] getName]]} {
    continue
  }
  set master [[[$driver getInst] getMaster] getName]
  if {$section eq "capacitance"} {
    if {![dict exists $load_limits $master]} {
      error "eco_close: no load limit read for $master"
    }
    # the report gives the binding limit in its own unit, which fixes the scale
    set liberty_limit [dict get $load_limits $master]
    set value [expr {$value * min($liberty_limit, $cap_limit_factor * 0.3) / $limit}]
    if {$value <= $cap_limit_factor * $liberty_limit} {
      continue
    }
  }
  # clock nets belong to the tree, which is balanced apart
  if {[string match clk* [$net getName]] || [string match clkbuf_* [[$driver getInst] getName]] || [string match clock_* [[$driver getInst] getName]]} {
    puts "eco_close: clock net [$net getName] over 90% of a limit, left to the tree: $line"
    continue
  }
  dict set electrical [$net getName] [list $net $driver $section]
}
puts "eco_close: $parsed pins over 90% of a slew or load limit read, [dict size $electrical] nets to buffer"

dict for {name entry} $electrical {
  lassign $entry net driver section
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  set load [expr {[[get_nets $name] capacitance [sta::find_scene slow] max] * 1e12}]
  set cell [expr {$load > 0.15 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
  touch $net
  insert_buffer -buffer_cell $cell -net [get_nets $name] -load_pins $loads -location [location_of_pin $driver_pin] -buffer_name close_drive
  puts [format "eco_close: %s (%s) over 90%% of its %s limit, %d loads, %.1f fF: %s beside the driver" \
    $name [[$driver getInst] getName] $section [llength $loads] [expr {$load * 1000.0}] $cell]
}

# hold
# Each register or SRAM input with less than 0.03 ns of hold at the fast corner gets a delay cell beside the pin, where its setup slack at the slow corner is at least 1 ns. Ports are the port budgets' and are left to them.
# The endpoints are listed first, because a path object does not outlive a change to the netlist.
set hold_endpoints {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_margin] {
  lappend hold_endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
set hold_cells 0
foreach endpoint $hold_endpoints {
  lassign $endpoint name slack
  set pin [pin_named $name]
  if {[string first / $name] < 0 || $pin eq ""} {
    puts [format "eco_close: port %s at %.3f ns of hold left to the port budget" $name $slack]
    continue
  }
  set setup [get_property $pin slack_max]
  if {$setup eq "" || $setup < $hold_setup_reserve} {
    puts [format "eco_close: %s at %.3f ns of hold has %s ns of setup, no delay cell" $name $slack $setup]
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  touch $net
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [get_nets [$net getName]] -load_pins $pin \
    -location [location_of_pin $pin] -buffer_name close_hold
  incr hold_cells
  puts [format "eco_close: %s at %.3f ns of hold, %.3f ns of setup: a delay cell beside the pin" $name $slack $setup]
}
puts "eco_close: $hold_cells hold delay cells"

if {[dict size $touched] == 0} {
  puts "eco_close: nothing to change, database unchanged"
  write_stage $output
  exit 0
}

# ECO_DRY_RUN lists the changes above and writes nothing
if {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN)} {
  puts "eco_close: dry run, [dict size $touched] nets would be rerouted, nothing written"
  exit 0
}

# legalization
# Only the new cells move: every other cell is locked while the placer works, and placed again after it.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}

# the wires of every net on a new cell or a moved pin are routed again
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_close: [dict size $touched] nets rerouted"
global_route -congestion_report_file [file join $reports ${stem}_congestion.rpt]
# a net that the router cannot read from the database loses its wires and is routed again
for {set attempt 0} {$attempt < 5} {incr attempt} {
  if {![catch {detailed_route -output_drc [file join $reports ${stem}_drc.rpt] -droute_end_iter 64 -verbose 1} message]} {
    break
  }
  if {![regexp {on net (\S+)} $message -> bad_net] || [set net [$block findNet $bad_net]] eq "NULL" || [$net getWire] eq "NULL"} {
    error $message
  }
  puts "eco_close: rerouting $bad_net after: $message"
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
  error "eco_close: the design has unrouted nets"
}
write_stage $output
