source [file join [file dirname [info script]] views.tcl]
read_stage 3_5_scan.odb
set block [ord::get_db_block]
set reports [file join $::env(FLOW_DIR) reports]
read_constraints constraints/flow.sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# clock wires
# the trunk and branches are routed on Metal4 and Metal5, so the tree is sized with their resistance
set_wire_rc -clock -layers {Metal4 Metal5}
set_wire_rc -signal -layers {Metal2 Metal3}

# buffers left on the clock roots by placement repair
# the tree builder skips a root net that already has a buffer, so these go first
foreach port {clk smp_clk tck} {
  set root [[[$block findInst u_pad_$port] findITerm p2c] getNet]
  set stray {}
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match u_* [$inst getName]]} {
      lappend stray [$inst getName]
    }
  }
  if {[llength $stray] > 0} {
    remove_buffers {*}$stray
  }
  puts "cts: [llength $stray] buffers removed from the $port root"
}

# forwarded clock
# The llr_clk pad buffer is taken off the root while the tree is built, so that it is not left on the long root wire. It is hung on the tree afterwards.
set llr_clk_buffer [$block findInst u_core.u_llr_tx.u_llr_clk_buf]
set clk_root [[[$block findInst u_pad_clk] findITerm p2c] getNet]
[$llr_clk_buffer findITerm A] disconnect

# tree
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take eight sinks at most. A buf_16 every 300 um keeps the slew sharp at the fewest stages, and each stage costs about 0.12 ns at the slow corner. Levels are balanced across the clock gates, so that the gated SRAM output registers are not a stage later than the free-running leaves.
set cluster_diameter [expr {[info exists ::env(CTS_CLUSTER_DIAMETER)] ? $::env(CTS_CLUSTER_DIAMETER) : 100}]
set balance_levels [expr {[info exists ::env(CTS_BALANCE_LEVELS)] ? $::env(CTS_BALANCE_LEVELS) : 1}]
repair_clock_inverters
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter $cluster_diameter \
  -distance_between_buffers 300 \
  {*}[expr {$balance_levels ? "-balance_levels" : ""}] \
  -repair_clock_nets

# clock fanout
# The builder can give the root of a gated subtree more than eight loads. Such a net is split here, before the tree is measured, into groups of eight behind one buf_16 each, so that every register of the subtree gets the same added stage and no later stage has to split a clock net.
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
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$net getName]] \
      -load_pins [lrange $loads $first [expr {$first + $size - 1}]] -buffer_name [$inst getName]_split
  }
  incr split
}
puts "cts: $split clock nets over eight loads split"

# trunks
# The tree builder roots each tree at its sinks' centre, up to 1.5 mm from the clock pad, and leaves the pad to drive that wire. A buf_16 is placed at the pad, and repeaters at most 400 um apart on the wire from it to each tree root.
proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc build_trunk {port spacing} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set pad [$block findInst u_pad_$port]
  lassign [centre_of $pad] x y
  set x0 [expr {max([$core xMin] + 5 * $dbu, min([$core xMax] - 10 * $dbu, $x))}]
  set y0 [expr {max([$core yMin] + 5 * $dbu, min([$core yMax] - 10 * $dbu, $y))}]
  insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [[[$pad findITerm p2c] getNet] getName]] \
    -location [list [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]] -buffer_name ${port}_pad_buffer
  set pad_buffer ""
  foreach iterm [[[$pad findITerm p2c] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pad_buffer [$iterm getInst]
    }
  }
  set count 0
  foreach iterm [[[$pad_buffer getFirstOutput] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [centre_of [$iterm getInst]] x1 y1
    set repeaters [expr {int((abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu) / $spacing)}]
    set load $iterm
    for {set index $repeaters} {$index >= 1} {incr index -1} {
      set fraction [expr {double($index) / ($repeaters + 1)}]
      set x [expr {($x0 + $fraction * ($x1 - $x0)) / double($dbu)}]
      set y [expr {($y0 + $fraction * ($y1 - $y0)) / double($dbu)}]
      set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets -of_objects $pin] -load_pins $pin \
        -location [list $x $y] -buffer_name ${port}_trunk
      set load [[[[$load getNet] getFirstOutput] getInst] findITerm A]
      incr count
    }
  }
  puts "cts: $port pad buffer and $count trunk repeaters"
}

build_trunk clk 400
build_trunk smp_clk 400
build_trunk tck 400

# forwarded clock
# The llr_clk pad buffer is tapped LLR_TAP_LEVELS levels above the leaf that clocks the LLR output registers (release 1.x: five), and a buf_16 drives the pad from the boundary-scan gate. The data pads each get LLR_DELAY_CELLS delay cells (release 1.x: three), so the data change after llr_clk at the pins at both corners. A tap one level up puts the llr_clk buffer at the leaf's own depth, so that the tree's delay is common to clock and data. Hold at these pins is judged one corner at a time in sign-off.
# With LLR_TAP_NEAR_PAD the tap follows the output register nearest the llr_clk pad in place of llr_valid's, and the
# llr_clk buffer stands beside the driver that it parallels, so that its input wire is as short as that driver's and
# its output runs only to the pad.
set llr_tap_levels [expr {[info exists ::env(LLR_TAP_LEVELS)] ? $::env(LLR_TAP_LEVELS) : 5}]
set llr_delay_cells [expr {[info exists ::env(LLR_DELAY_CELLS)] ? $::env(LLR_DELAY_CELLS) : 3}]
set llr_tap_near_pad [expr {[info exists ::env(LLR_TAP_NEAR_PAD)] && $::env(LLR_TAP_NEAR_PAD)}]
set output_register [$block findInst {u_core.u_llr_tx.llr_valid$_DFF_PN0_}]
if {$output_register eq "NULL"} {
  error "cts: no llr_valid output register"
}
if {$llr_tap_near_pad} {
  lassign [centre_of [$block findInst u_pad_llr_clk]] pad_x pad_y
  set nearest ""
  foreach inst [$block getInsts] {
    if {![regexp {^u_core\.u_llr_tx\.llr_(data\\?\[\d+\\?\]|valid|last)\$} [$inst getName]]} {
      continue
    }
    # a tap on the leaf itself needs a free place on it, within the kit's fanout limit of eight
    if {$llr_tap_levels == 0} {
      set sinks 0
      foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        incr sinks [$iterm isInputSignal]
      }
      if {$sinks >= 8} {
        continue
      }
    }
    lassign [centre_of $inst] x y
    set distance [expr {abs($x - $pad_x) + abs($y - $pad_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $inst]
    }
  }
  set output_register [lindex $nearest 1]
}
set tap [[$output_register findITerm CLK] getNet]
set paralleled NULL
for {set level 0} {$level < $llr_tap_levels} {incr level} {
  set driver [[$tap getFirstOutput] getInst]
  if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    break
  }
  set paralleled $driver
  set tap [[$driver findITerm A] getNet]
}
[$llr_clk_buffer findITerm A] connect $tap
# beside the driver that it parallels, or on a leaf tap beside the leaf's driver
if {$llr_tap_near_pad} {
  set beside [expr {$paralleled ne "NULL" ? $paralleled : [[$tap getFirstOutput] getInst]}]
  lassign [$beside getLocation] x y
  $llr_clk_buffer setLocation $x $y
  $llr_clk_buffer setPlacementStatus PLACED
}
puts "cts: llr_clk buffer tapped $level levels up from [$output_register getName], on [$tap getName]"

set clock_pad_net [[[$block findInst u_pad_llr_clk] findITerm c2p] getNet]
insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$clock_pad_net getName]] -load_pins [get_pins u_pad_llr_clk/c2p] -buffer_name llr_clk_pad_driver

# With LLR_PAD_DRIVER, each data pad also gets that buffer between its delay cells and the pad, as the llr_clk pad has,
# so that every pad of the port sees the same sharp edge.
set llr_pad_driver [expr {[info exists ::env(LLR_PAD_DRIVER)] ? $::env(LLR_PAD_DRIVER) : ""}]
set delay_cells {}
foreach inst [$block getInsts] {
  if {![regexp {^u_pad_llr_(data_\d+|valid|last)$} [$inst getName]]} {
    continue
  }
  for {set index 0} {$index < $llr_delay_cells} {incr index} {
    set pin [get_pins [$inst getName]/c2p]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net [get_nets -of_objects $pin] -load_pins $pin -buffer_name [$inst getName]_delay
    lappend delay_cells [[[[$inst findITerm c2p] getNet] getFirstOutput] getInst]
  }
  if {$llr_pad_driver ne ""} {
    set pin [get_pins [$inst getName]/c2p]
    insert_buffer -buffer_cell $llr_pad_driver -net [get_nets -of_objects $pin] -load_pins $pin -buffer_name [$inst getName]_driver
    lappend delay_cells [[[[$inst findITerm c2p] getNet] getFirstOutput] getInst]
  }
}
foreach cell $delay_cells {
  $cell setDoNotTouch 1
}
if {$llr_pad_driver eq ""} {
  puts "cts: [llength $delay_cells] delay cells on the LLR pads"
} else {
  puts "cts: [llength $delay_cells] delay cells and pad drivers on the LLR pads"
}
detailed_placement

# constraints after the tree
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
read_constraints constraints/flow_clocked.sdc
estimate_parasitics -placement

# slow clock edges
# A leaf that reaches its sinks over a long wire gives them edges over the 150 ps that sign-off allows at the typical corner, as at the LLR output registers in the east strip and at SRAM clock pins that the builder feeds from a leaf up to 2 mm away. Once a sink's slow-corner edge passes 0.22 ns, a tight group of registers gets a buf_16 at its centre. A lone sink or a spread group gets a buf_16 beside each pin, with buf_16 repeaters at most 400 um apart on the wire from the leaf, so that an SRAM clock is not made late by the wire. This is done here rather than after routing, so that the skew step below sees the added stages.
proc pin_location {pin} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# buf_16 repeaters at most spacing apart on the wire from the pins' driver to the pins, the last one beside the pins,
# which sit together (one cell's clock pins); returns the number of buffers
proc repeat_to_pins {pins spacing name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [pin_location [lindex $pins 0]] x1 y1
  set driver [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput]
  lassign [$driver getAvgXY] found x0 y0
  set x0 [expr {$x0 / double($dbu)}]
  set y0 [expr {$y0 / double($dbu)}]
  set repeaters [expr {int((abs($x1 - $x0) + abs($y1 - $y0)) / $spacing)}]
  set load $pins
  for {set index 0} {$index <= $repeaters} {incr index} {
    set fraction [expr {double($index) / ($repeaters + 1)}]
    set location [list [expr {$x1 + $fraction * ($x0 - $x1)}] [expr {$y1 + $fraction * ($y0 - $y1)}]]
    insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets -of_objects [lindex $load 0]] -load_pins $load \
      -location $location -buffer_name $name
    set buffer [[[[sta::sta_to_db_pin [lindex $load 0]] getNet] getFirstOutput] getInst]
    set load [get_pins [$buffer getName]/A]
  }
  return [expr {$repeaters + 1}]
}

proc repeat_to_pin {pin spacing} {
  return [repeat_to_pins [list $pin] $spacing clock_edge]
}

set slow_nets [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max_rise] > 0.22} {
    dict lappend slow_nets [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set edge_buffers 0
dict for {net pins} $slow_nets {
  set xs {}
  set ys {}
  set macro 0
  foreach pin $pins {
    lassign [pin_location $pin] x y
    lappend xs $x
    lappend ys $y
    if {[string match *RM_IHPSG13* [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]} {
      set macro 1
    }
  }
  set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {!$macro && [llength $pins] > 1 && $spread <= 100.0} {
    set centre [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets $net] -load_pins $pins -location $centre -buffer_name clock_edge
    incr edge_buffers
  } else {
    foreach pin $pins {
      incr edge_buffers [repeat_to_pin $pin 400.0]
    }
  }
}
puts "cts: [dict size $slow_nets] clock leaves with slow edges, $edge_buffers buffers and repeaters"

# SRAM clock taps
# With SRAM_CLOCK_TAP (an arrival in ns at the slow corner), a macro whose clock the tree brings later than that is
# taken off its leaf: its A_CLK and A_BIST_CLK hang on a buf_16 beside the pins, with buf_16 repeaters at most 300 um
# apart back to a buffer of the clk tree above the clock gates whose net has room for one more load within the kit's
# fanout limit. Of those, the tap is the one whose arrival plus the chain's stages (0.14 ns each) comes latest within
# the target, or else earliest, so that the taps nearest the pad are left to the macros that need them; the latest
# macros choose first. The read path from A_CLK to the read registers has no logic and binds at 10.0 ns, so an early
# macro clock closes it without delaying the read registers beyond the other registers, which the clock
# specification's skew would not allow; the macro's inputs have over 4 ns to spare. Tree buffers left without a load
# are removed. This follows the slow-edge step, whose repeaters show how late a macro at the end of a long leaf
# wire really is (g100-cts-6: bank 0 macro 2 went from 1.76 to 2.05 ns there).
proc remove_loadless_clock_buffers {net} {
  set removed 0
  while {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![string match sg13g2_buf_* [[[sta::sta_to_db_inst $cell] getMaster] getName]]} {
      break
    }
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set input_net [get_nets -of_objects $input]
    disconnect_pin $input_net $input
    delete_instance $cell
    delete_net $net
    incr removed
    set net $input_net
  }
  return $removed
}

if {[info exists ::env(SRAM_CLOCK_TAP)]} {
  set tap_target $::env(SRAM_CLOCK_TAP)
  set tap_spacing 300.0
  set stage_delay 0.14
  set dbu [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  # the clk tree's buffers above the clock gates, from the pad
  set taps [dict create]
  set frontier [list [[[$block findInst u_pad_clk] findITerm p2c] getNet]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          continue
        }
        set output [$inst getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
          continue
        }
        set out [$output getNet]
        lappend next $out
        # the forwarded clock's leaf is left as it is
        set loads 0
        foreach load [$out getITerms] {
          incr loads [$load isInputSignal]
          if {[$load getInst] eq $llr_clk_buffer} {
            set loads 99
          }
        }
        if {[string match u_* [$inst getName]]} {
          continue
        }
        lassign [[$inst getFirstOutput] getAvgXY] found x y
        dict set taps [$inst getName] [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $loads]
      }
    }
    set frontier $next
  }
  set moved 0
  set macros {}
  foreach macro [get_cells -hierarchical *u_macro] {
    lappend macros [list [get_property [get_pins [get_full_name $macro]/A_CLK] arrival_max_rise] $macro]
  }
  foreach entry [lsort -real -decreasing -index 0 $macros] {
    lassign $entry arrival macro
    set name [get_full_name $macro]
    set clock_pin [get_pins $name/A_CLK]
    set arrival [get_property $clock_pin arrival_max_rise]
    if {$arrival <= $tap_target} {
      puts [format "cts: %s A_CLK at %.3f ns, left on its leaf" $name $arrival]
      continue
    }
    lassign [pin_location $clock_pin] px py
    set earliest {}
    set within {}
    dict for {tap figures} $taps {
      lassign $figures x y loads
      set inst [$block findInst $tap]
      if {$loads >= 7 || $inst eq "NULL"} {
        continue
      }
      set tap_arrival [get_property [get_pins $tap/X] arrival_max_rise]
      set stages [expr {int((abs($px - $x) + abs($py - $y)) / $tap_spacing) + 1}]
      set estimate [expr {$tap_arrival + $stages * $stage_delay}]
      if {$earliest eq "" || $estimate < [lindex $earliest 0]} {
        set earliest [list $estimate $inst]
      }
      if {$estimate <= $tap_target && ($within eq "" || $estimate > [lindex $within 0])} {
        set within [list $estimate $inst]
      }
    }
    set best [expr {$within ne "" ? $within : $earliest}]
    lassign $best estimate inst
    if {$best eq "" || $estimate > $arrival - 0.1} {
      puts [format "cts: %s A_CLK at %.3f ns, left on its leaf" $name $arrival]
      continue
    }
    set old_net [get_nets -of_objects $clock_pin]
    set tap_net [get_nets -of_objects [get_pins [$inst getName]/X]]
    set pins {}
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && [get_full_name $net] eq [get_full_name $old_net]} {
        disconnect_pin $old_net $pin
        connect_pin $tap_net $pin
        lappend pins $pin
      }
    }
    set removed [remove_loadless_clock_buffers $old_net]
    # the edits above leave the estimate stale, which the buffer insertion below refuses (EST-0104)
    estimate_parasitics -placement
    dict set taps [$inst getName] [lreplace [dict get $taps [$inst getName]] 2 2 [expr {[lindex [dict get $taps [$inst getName]] 2] + 1}]]
    set buffers [repeat_to_pins $pins $tap_spacing sram_clock]
    estimate_parasitics -placement
    puts [format "cts: %s A_CLK at %.3f ns, now from %s with %d buffers at %.3f ns (estimated %.3f ns), %d tree buffers removed" \
      $name $arrival [$inst getName] $buffers [get_property $clock_pin arrival_max_rise] $estimate $removed]
    incr moved
  }
  puts "cts: $moved SRAM clocks tapped nearer the root"
}

# skew
# The builder's far branches carry more repeaters than its near ones, so registers near the root arrive up to a nanosecond before the rest. The registers of a net that arrive more than 0.4 ns before the latest register get a delay cell in front of them, round by round until none is left. The window is under the 0.5 ns aimed at, because the extracted tree of an earlier layout spread 1.13 times wider than this stage's estimate on Metal4 and Metal5. SRAM clock pins are tapped early on purpose and clock gates belong to the tree, so neither counts.
proc register_arrivals {clock} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    if {[string match *RM_IHPSG13* $cell] || [string match *lgcp* $cell]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend arrivals [list $arrival $pin]
    }
  }
  return [lsort -real -index 0 $arrivals]
}

# One round of balancing: of the pins in arrivals (sorted by arrival), those more than window ahead of the latest get
# a delay cell in front of them, one for each clock net, sized by how far the earliest of the net is ahead. Returns
# the number of nets so delayed.
proc delay_early_pins {arrivals window name} {
  set latest [lindex $arrivals end 0]
  set groups [dict create]
  foreach entry $arrivals {
    lassign $entry arrival pin
    if {$latest - $arrival <= $window} {
      break
    }
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $entry
  }
  dict for {net entries} $groups {
    set excess [expr {$latest - [lindex $entries 0 0] - $window}]
    set cell [expr {$excess > 0.35 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
    insert_delay [lmap entry $entries {lindex $entry 1}] $cell $name
  }
  return [dict size $groups]
}

# One delay cell in front of the clock pins, which share a net. With CTS_DELAY_AT_DRIVER, where those pins are every
# load of a net that a buffer drives, the cell goes in front of that buffer instead, so that the registers keep the
# sharp edge of the tree's buf_16 and the delay cell drives one input over a short wire (a buf_2 in front of a whole
# leaf gave 0.41 ns edges on the extracted layout, which the ECO rounds then had to buffer again).
proc insert_delay {pins cell name} {
  set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
  if {[info exists ::env(CTS_DELAY_AT_DRIVER)] && $::env(CTS_DELAY_AT_DRIVER)} {
    set loads 0
    foreach iterm [$net getITerms] {
      incr loads [$iterm isInputSignal]
    }
    set driver [$net getFirstOutput]
    if {$loads == [llength $pins] && $driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      set buffer [$driver getInst]
      lassign [$buffer getLocation] x y
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set input [get_pins [$buffer getName]/A]
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects $input] -load_pins $input -buffer_name $name \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      return
    }
  }
  insert_buffer -buffer_cell $cell -net [get_nets [get_full_name [get_nets -of_objects [lindex $pins 0]]]] -load_pins $pins -buffer_name $name
}

set skew_window 0.4
set skew_cells 0
foreach clock {clk smp_clk} {
  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set arrivals [register_arrivals $clock]
    set nets [delay_early_pins $arrivals $skew_window clock_skew]
    puts [format "cts: %s round %d, latest register at %.3f ns, %d nets with registers more than %.2f ns ahead" \
      $clock $round [lindex $arrivals end 0] $nets $skew_window]
    if {$nets == 0} {
      break
    }
    incr skew_cells $nets
  }
}
puts "cts: $skew_cells delay cells on early clock leaves"

# SRAM lead
# With SRAM_LEAD_MIN, each macro's read registers (its wrapper's dout registers) are clocked at least that much after
# the macro's A_CLK at the slow corner: where a macro's clock reaches it late, a delay cell goes in front of its read
# registers' leaf, round by round. The macro's own clock is left alone, so the lead that its input hold takes stays. No
# read register is delayed past the latest of the other registers, so that the lead never widens the clock's skew;
# a macro whose lead that ceiling stops is reported.
if {[info exists ::env(SRAM_LEAD_MIN)]} {
  set lead_min $::env(SRAM_LEAD_MIN)
  set lead_cells 0
  estimate_parasitics -placement
  set ceiling 0.0
  foreach entry [register_arrivals clk] {
    lassign $entry arrival pin
    if {![string match *.dout* [get_full_name $pin]]} {
      set ceiling [expr {max($ceiling, $arrival)}]
    }
  }
  puts [format "cts: SRAM read registers are delayed to at most %.3f ns, the latest other register" $ceiling]
  foreach macro [get_cells -hierarchical *u_macro] {
    set name [get_full_name $macro]
    set wrapper [string range $name 0 end-[string length .u_macro]]
    for {set round 0} {$round < 4} {incr round} {
      estimate_parasitics -placement
      set clock_arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
      set nets [dict create]
      set lead 99.0
      foreach pin [get_pins -quiet $wrapper.dout*/CLK] {
        set arrival [get_property $pin arrival_max_rise]
        set lead [expr {min($lead, $arrival - $clock_arrival)}]
        dict lappend nets [get_full_name [get_nets -of_objects $pin]] [list $arrival $pin]
      }
      set delayed 0
      set capped 0
      dict for {net entries} $nets {
        set arrivals [lmap entry $entries {lindex $entry 0}]
        set need [expr {$lead_min - ([tcl::mathfunc::min {*}$arrivals] - $clock_arrival)}]
        set room [expr {$ceiling - [tcl::mathfunc::max {*}$arrivals]}]
        if {$need <= 0} {
          continue
        }
        if {$room < 0.15} {
          incr capped
          continue
        }
        set cell [expr {$need > 0.25 && $room > 0.4 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
        insert_delay [lmap entry $entries {lindex $entry 1}] $cell sram_lead
        incr delayed
        incr lead_cells
      }
      puts [format "cts: %s round %d, A_CLK at %.3f ns, read registers at least %.3f ns later, %d nets delayed, %d held at the ceiling" \
        $name $round $clock_arrival $lead $delayed $capped]
      if {$delayed == 0} {
        break
      }
    }
  }
  puts "cts: $lead_cells delay cells in front of SRAM read registers"
}

# LLR port registers
# With LLR_PORT_BALANCE, the LLR output registers that the slow corner clocks more than that window before the latest
# of them get a delay cell in front of them, round by round, so that the port's data leave within the window of each
# other and the forwarded clock's offset holds for every pin. The latest port register is left alone.
if {[info exists ::env(LLR_PORT_BALANCE)]} {
  set port_window $::env(LLR_PORT_BALANCE)
  set port_cells 0
  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    set arrivals {}
    foreach pin [get_pins -quiet {u_core.u_llr_tx.llr_data*/CLK u_core.u_llr_tx.llr_valid*/CLK u_core.u_llr_tx.llr_last*/CLK}] {
      if {![string match {*$_DFF*} [get_full_name $pin]]} {
        continue
      }
      lappend arrivals [list [get_property $pin arrival_max_rise] $pin]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set nets [delay_early_pins $arrivals $port_window llr_port_skew]
    puts [format "cts: LLR port round %d, %d registers from %.3f to %.3f ns, %d nets more than %.2f ns ahead" \
      $round [llength $arrivals] [lindex $arrivals 0 0] [lindex $arrivals end 0] $nets $port_window]
    if {$nets == 0} {
      break
    }
    incr port_cells $nets
  }
  puts "cts: $port_cells delay cells in front of LLR port registers"
}
detailed_placement
estimate_parasitics -placement
report_clock_skew -corner slow > [file join $reports 4_cts_skew_before_repair.rpt]
report_checks -corner slow -path_delay max -format end -group_path_count 5 > [file join $reports 4_cts_setup_before_repair.rpt]
report_checks -corner fast -path_delay min -format end -group_path_count 5 > [file join $reports 4_cts_hold_before_repair.rpt]
puts [format "cts: before repair, slow corner WNS %.3f ns, fast corner hold %.3f ns" \
  [worst_slack -corner slow -max] [worst_slack -corner fast -min]]

# tree per branch
# levels and slow-corner latency of each clock's registers, grouped by the clock gate above them
proc branch_report {path} {
  set out [open $path w]
  foreach clock {clk smp_clk tck} {
    set branches [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
      set inst [get_cells -of_objects $pin]
      if {[string match *lgcp* [get_full_name [get_lib_cells -of_objects $inst]]]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq ""} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set levels 0
      set branch ungated
      set net [$iterm getNet]
      while {$net ne "NULL" && [$net getFirstOutput] ne "NULL" && $levels < 40} {
        set driver [[$net getFirstOutput] getInst]
        set master [[$driver getMaster] getName]
        if {[string match *lgcp* $master] && $branch eq "ungated"} {
          set branch [$driver getName]
        }
        incr levels
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
          set input [$driver findITerm CLK]
        }
        if {$input eq "NULL"} {
          break
        }
        set net [$input getNet]
      }
      if {![dict exists $branches $branch]} {
        dict set branches $branch [list 0 99 0 99.0 0.0]
      }
      lassign [dict get $branches $branch] count level_min level_max late_min late_max
      dict set branches $branch [list [incr count] [expr {min($level_min, $levels)}] [expr {max($level_max, $levels)}] \
        [expr {min($late_min, $arrival)}] [expr {max($late_max, $arrival)}]]
    }
    dict for {branch figures} $branches {
      lassign $figures count level_min level_max late_min late_max
      puts $out [format "%-8s %-60s registers %5d  levels %2d to %2d  latency %.3f to %.3f ns" \
        $clock $branch $count $level_min $level_max $late_min $late_max]
    }
  }
  close $out
}
branch_report [file join $reports 4_cts_branches.txt]
if {[info exists ::env(CTS_TRIAL)]} {
  write_db [file join $::env(FLOW_DIR) 4_cts_trial.odb]
  exit
}

# timing repair at both corners
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -skip_last_gasp
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
report_clock_skew -corner slow > [file join $reports 4_cts_skew.rpt]
report_checks -corner slow -path_delay max -format end -group_path_count 10 > [file join $reports 4_cts_setup_summary.rpt]
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > [file join $reports 4_cts_setup.rpt]
report_checks -corner fast -path_delay min -format end -group_path_count 10 > [file join $reports 4_cts_hold_summary.rpt]
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 > [file join $reports 4_cts_hold.rpt]
puts [format "cts: slow corner WNS %.3f ns, TNS %.3f ns, fast corner hold %.3f ns, TNS %.3f ns" \
  [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
  [worst_slack -corner fast -min] [total_negative_slack -corner fast -min]]
report_design_area

write_stage 4_cts.odb
