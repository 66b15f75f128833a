# ECO 1 on release 1.0's final database: the reserved-carrier marker, the new ID and IDCODE
# The change is made on the placed spare gates and by rewiring, so that only Metal1 to Metal5 and their vias change.
# The patch is the difference between release 1.0's netlist and a synthesis of the patched RTL, written
# as gates on nets that keep their names: register pins, and the named test-mode net.
source [file join [file dirname [info script]] .. flow scripts views.tcl]
read_db $::env(ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports [file join $::env(FLOW_DIR) reports]
file mkdir $reports
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
read_constraints constraints/flow_clocked.sdc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.1
global_route -start_incremental

# fill cells
# Release 1.0's closing rounds routed with the fill cells taken out. Routed here with them in place, the router
# found no access point on pins of nets to be routed again (run eco1-2: a scan input and a spare's input, DRT-1231,
# with over 3,000 violations in its first pass). The fill cells are therefore taken out for the router and put back
# after it under their own names and places, but for those under a new cell.
set fill_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fill_cells [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
}
foreach entry $fill_cells {
  odb::dbInst_destroy [$block findInst [lindex $entry 0]]
}
puts "eco1: [llength $fill_cells] fill cells taken out for routing"

# cells and nets by name
# Yosys names a register after its RTL signal and appends its cell type after a dollar sign, and the database escapes bus brackets.
proc register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {"\\" ""} [$inst getName]]
    if {[string first "$name\$" $plain] == 0 && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco1: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco1: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc q {name} {
  return [pin_net [register $name] Q]
}

proc d_pin {name} {
  return [[register $name] findITerm D]
}

proc named_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco1: no net $name"
  }
  return $net
}

proc location {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [[$iterm getInst] getLocation] x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc fanout {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    incr loads [$iterm isInputSignal]
  }
  return $loads
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco1: net [$net getName] has no driver"
}

# spare gates
# A spare is free while every input is on a spare tie net and its output drives nothing.
# The router found no access point on spare_0_8/A1 once its tie net was to be routed again (run eco1-1, DRT-1231),
# so group 0 is not used.
set avoided_groups {0}

proc spare_free {inst} {
  global avoided_groups
  if {![regexp {^spare_(\d+)_\d+$} [$inst getName] -> group] || [[$inst getMaster] isSequential]} {
    return 0
  }
  if {$group in $avoided_groups} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_lo_* [$net getName]])} {
      return 0
    }
  }
  return 1
}

set taken [dict create]
proc take_spare {master x y {reach 1e12}} {
  global taken
  set best ""
  set best_distance $reach
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master || [dict exists $taken [$inst getName]] || ![spare_free $inst]} {
      continue
    }
    lassign [location [$inst getFirstOutput]] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    if {$reach < 1e12} {
      return ""
    }
    error "eco1: no free spare $master"
  }
  dict set taken [$best getName] 1
  return $best
}

# gate LABEL MASTER {PIN NET ...} ?LOADS?
# Takes the free spare of MASTER nearest to the drivers of its input nets and to LOADS, connects its inputs,
# and gives its output a new net that drives LOADS, which leave their old nets.
set patch {}
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}

# new cells, placed later by the legalizer
set new_cells {}
proc new_cell {name master x y} {
  global new_cells
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
  return $inst
}

# room for a load
# The kit's cells allow eight loads. A net that already has eight (antenna diodes aside) gets a new buffer beside
# its driver, which takes over one scan input or, if there is none, one other load, and the new load goes on the
# buffer (run eco1-2: three register outputs at nine).
set fanout_buffers 0
proc gate_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc room {net} {
  global fanout_buffers
  set loads [gate_loads $net]
  if {[llength $loads] < 8} {
    return $net
  }
  set moved [lindex $loads end]
  foreach iterm $loads {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set moved $iterm
    }
  }
  lassign [location [driver $net]] x y
  set buffer [new_cell eco1_fanout_buf_$fanout_buffers sg13g2_buf_2 $x $y]
  set output [odb::dbNet_create [ord::get_db_block] eco1_fanout_$fanout_buffers]
  [$buffer findITerm A] connect $net
  [$buffer getFirstOutput] connect $output
  touch [$moved getNet]
  $moved disconnect
  $moved connect $output
  touch $output
  incr fanout_buffers
  puts "eco1: [$net getName] has [llength $loads] loads: [$buffer getName] takes [[$moved getInst] getName]/[[$moved getMTerm] getName] and the new load"
  return $output
}

proc gate {label master inputs {loads {}}} {
  global patch
  set points {}
  foreach {pin net} $inputs {
    lappend points [location [driver $net]]
  }
  foreach iterm $loads {
    lappend points [location $iterm]
  }
  set x [tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]]
  set y [tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]
  set x [expr {$x / [llength $points]}]
  set y [expr {$y / [llength $points]}]
  set inst [take_spare sg13g2_$master $x $y]

  foreach {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    set net [room $net]
    $iterm connect $net
    touch $net
  }
  set output [odb::dbNet_create [ord::get_db_block] eco1_$label]
  [$inst getFirstOutput] connect $output
  foreach iterm $loads {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $output
  }
  touch $output

  lassign [location [$inst getFirstOutput]] sx sy
  set reach [expr {max(0.0, [tcl::mathfunc::max {*}[lmap point $points {expr {abs([lindex $point 0] - $sx) + abs([lindex $point 1] - $sy)}}]])}]
  lappend patch [list $label [$inst getName] $master $sx $sy $reach]
  return $output
}

# skip of a reserved carrier
# The registered skip's D net is release 1.0's skip decision. The synthesized logic shares its terms with the issue
# of a carrier with LLRs, so the patch works on register inputs only. While the skip is held back (a reserved carrier
# with credit in use), every register that the skip moves keeps its value, through a mux in front of its D pin, and
# the registered skip stays low. credit[0] is constant 0 and was removed by synthesis.
set skip [pin_net [register u_core.u_carrier_seq.status_reserved] D]
set skip_pin [d_pin u_core.u_carrier_seq.status_reserved]
set credit_low [gate credit_zero_1_2 nor2_2 [list A [q u_core.u_carrier_seq.credit\[1\]] B [q u_core.u_carrier_seq.credit\[2\]]]]
set credit_mid [gate credit_zero_3_4 nor2_2 [list A [q u_core.u_carrier_seq.credit\[3\]] B [q u_core.u_carrier_seq.credit\[4\]]]]
set credit_high [gate credit_zero_5_6 nor2_2 [list A [q u_core.u_carrier_seq.credit\[5\]] B [q u_core.u_carrier_seq.credit\[6\]]]]
set credit_top [gate credit_zero_7_8 nor2_2 [list A [q u_core.u_carrier_seq.credit\[7\]] B [q u_core.u_carrier_seq.credit\[8\]]]]
set credit_any_low [gate credit_any_1_4 nand2_2 [list A $credit_low B $credit_mid]]
set credit_any_high [gate credit_any_5_8 nand2_2 [list A $credit_high B $credit_top]]
set credit_zero [gate credit_zero nor2_2 [list A $credit_any_low B $credit_any_high]]
set skip_old_n [gate skip_old_n inv_4 [list A $skip]]
set held [gate skip_held nor2_2 [list A $skip_old_n B $credit_zero]]
set skip_new_n [gate skip_n nand2_2 [list A $skip B $credit_zero]]
set skip_new [gate skip inv_4 [list A $skip_new_n] [list $skip_pin]]

# the registers that a skip moves, from the comparison of release 1.0's netlist with the patched synthesis
set moved {}
foreach {name bits} {state {1 2 3} carrier {0 1 2 3} lane_done {0 1 2 3} symbol {0 1 2 3 4 5} step {0 1 2 3 4}
                     step_phase {0 1} word {0 1 2 3}} {
  foreach bit $bits {
    lappend moved u_core.u_carrier_seq.$name\[$bit\]
  }
}
set holds {}
foreach name $moved {
  set pin [d_pin $name]
  lappend holds [list $name $pin [$pin getNet] [q $name]]
}

# state[3] is DRAIN, which release 1.0 computes in an a21o as state[3] and not drained, or the move into DRAIN.
# Held back, the register takes the first term alone, as the synthesis of the patched RTL does in every state.
set drain_pin [d_pin u_core.u_carrier_seq.state\[3\]]
set drain_gate [[driver [$drain_pin getNet]] getInst]
if {![string match sg13g2_a21o_* [[$drain_gate getMaster] getName]] || [pin_net $drain_gate A1] ne [q u_core.u_carrier_seq.state\[3\]]} {
  error "eco1: state\[3\] is not computed by an a21o on its own output"
}
set drain_stay [gate drain_stay and2_2 [list A [q u_core.u_carrier_seq.state\[3\]] B [pin_net $drain_gate A2]]]
set holds [lmap entry $holds {expr {[lindex $entry 0] eq "u_core.u_carrier_seq.state\[3\]" ? [lreplace $entry 3 3 $drain_stay] : $entry}}]

# Each group holds one mux, so the 28 muxes would reach up to 1.2 mm from their registers, and the sequencer's
# next-state paths have little slack (run eco1-2: word[2] -0.451 ns at the slow corner through a spare 1,164 um
# away). A register whose nearest free spare mux lies farther than hold_reach gets a new mux in a free site beside
# it instead. The hold select reaches the muxes through buffers, one for each quarter of them around their centre.
set hold_reach 300.0

set hold_muxes {}
foreach entry $holds {
  lassign $entry name pin old hold
  lassign [location $pin] x y
  set inst [take_spare sg13g2_mux2_2 $x $y $hold_reach]
  if {$inst eq ""} {
    set inst [new_cell eco1_mux_[string map {"u_core.u_carrier_seq." "" "[" "_" "]" ""} $name] sg13g2_mux2_2 $x $y]
  }
  lappend hold_muxes [list $name $pin $old $hold $inst]
}
set by_x [lsort -real -index 0 [lmap entry $hold_muxes {concat [location [[lindex $entry 4] getFirstOutput]] [list $entry]}]]
set half [expr {[llength $by_x] / 2}]
set quarters {}
foreach side [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] {
  set by_y [lsort -real -index 1 $side]
  set cut [expr {[llength $by_y] / 2}]
  lappend quarters [lrange $by_y 0 [expr {$cut - 1}]] [lrange $by_y $cut end]
}
set quarter 0
foreach members $quarters {
  set sx [tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]]
  set sy [tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]]
  set buffer [take_spare sg13g2_buf_4 [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
  set select [odb::dbNet_create $block eco1_skip_held_$quarter]
  touch [[$buffer findITerm A] getNet]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $held
  [$buffer getFirstOutput] connect $select
  touch $held
  lassign [location [$buffer getFirstOutput]] bx by
  lappend patch [list skip_held_$quarter [$buffer getName] buf_4 $bx $by 0.0]
  foreach member $members {
    lassign [lindex $member 2] name pin old hold inst
    set label hold_[string map {"u_core.u_carrier_seq." "" "\[" "_" "\]" ""} $name]
    foreach {input net} [list A0 $old A1 $hold S $select] {
      set iterm [$inst findITerm $input]
      touch [$iterm getNet]
      $iterm disconnect
      set net [room $net]
      $iterm connect $net
      touch $net
    }
    set output [odb::dbNet_create $block eco1_$label]
    [$inst getFirstOutput] connect $output
    $pin disconnect
    $pin connect $output
    touch $output
    touch $old
    lassign [location [$inst getFirstOutput]] mx my
    lassign [location $pin] rx ry
    lappend patch [list $label [$inst getName] mux2_2 $mx $my [expr {abs($mx - $rx) + abs($my - $ry)}]]
  }
  touch $select
  incr quarter
}

# credit of the marker
# At a skip the count is zero and no step issues, so release 1.0's next count is 0 or -8 with word_sent.
# The marker's 8 LLRs make it 8 or 0: bit 3 is inverted and bits 4 to 8 are cleared.
gate credit_next_3 xor2_1 [list A [[d_pin u_core.u_carrier_seq.credit\[3\]] getNet] B $skip_new] [list [d_pin u_core.u_carrier_seq.credit\[3\]]]
foreach bit {4 5 6 7 8} {
  set pin [d_pin u_core.u_carrier_seq.credit\[$bit\]]
  gate credit_next_$bit and2_2 [list A [$pin getNet] B $skip_new_n] [list $pin]
}

# marker on the LLR port
# The registered skip sends one transfer with llr_valid and llr_last, unless a core-side reset has begun
# (port_clear, which is clear_pending outside test mode). A word popped from the FIFO keeps priority.
set test_mode_n [gate test_mode_n inv_4 [list A [named_net u_core.u_clk_rst.test_mode]]]
set port_open [gate port_open nand2_2 [list A [q u_core.u_clk_rst.clear_pending] B $test_mode_n]]
set marker [gate marker and2_2 [list A [q u_core.u_carrier_seq.status_reserved] B $port_open]]
set valid_pin [d_pin u_core.u_llr_tx.llr_valid]
set last_pin [d_pin u_core.u_llr_tx.llr_last]
set pop [$valid_pin getNet]
set pop_last [$last_pin getNet]
gate llr_last_next mux2_2 [list S $pop A0 $marker A1 $pop_last] [list $last_pin]
gate llr_valid_next mux2_2 [list S $marker A0 $pop A1 $marker] [list $valid_pin]

# SPI ID register, 0xCD01 to 0xCD02
# When the header of a read of address 0 completes, release 1.0 loads 01 into read_data[1:0], so both bits are
# inverted then. header_done is sclk_rise with bit_count 7, and address 0 is frame[6:0] (shift[5:0], mosi) all low.
set sclk [q u_core.u_spi_regs.u_pin_sync.q\[2\]]
set cs_n [q u_core.u_spi_regs.u_pin_sync.q\[1\]]
set mosi [q u_core.u_spi_regs.u_pin_sync.q\[0\]]
set idle_low [gate id_sclk_low nor2_2 [list A [q u_core.u_spi_regs.sclk_prev] B $cs_n]]
set count_high_low [gate id_count_4_3 nor2_2 [list A [q u_core.u_spi_regs.bit_count\[4\]] B [q u_core.u_spi_regs.bit_count\[3\]]]]
set rise_count_n [gate id_rise_count nand2_2 [list A $sclk B [q u_core.u_spi_regs.bit_count\[0\]]]]
set count_mid_n [gate id_count_2_1 nand2_2 [list A [q u_core.u_spi_regs.bit_count\[2\]] B [q u_core.u_spi_regs.bit_count\[1\]]]]
set count_seven [gate id_count_seven nor2_2 [list A $rise_count_n B $count_mid_n]]
set address_0 [gate id_address_0 nor2_2 [list A $mosi B [q u_core.u_spi_regs.shift\[0\]]]]
set address_2_1 [gate id_address_2_1 nor2_2 [list A [q u_core.u_spi_regs.shift\[1\]] B [q u_core.u_spi_regs.shift\[2\]]]]
set address_4_3 [gate id_address_4_3 nor2_2 [list A [q u_core.u_spi_regs.shift\[3\]] B [q u_core.u_spi_regs.shift\[4\]]]]
set header_n [gate id_header_n nand2_2 [list A $idle_low B $count_high_low]]
set address_low_n [gate id_address_low_n nand2_2 [list A $address_0 B $address_2_1]]
set address_high_n [gate id_address_high_n nand2_2 [list A $address_4_3 B $count_seven]]
set header_address [gate id_header_address nor2_2 [list A $header_n B $address_low_n]]
set address_top [gate id_address_top nor2_2 [list A $address_high_n B [q u_core.u_spi_regs.shift\[5\]]]]
set id_read [gate id_read and2_2 [list A $header_address B $address_top]]
foreach bit {0 1} {
  set pin [d_pin u_core.u_spi_regs.read_data\[$bit\]]
  gate id_data_$bit xor2_1 [list A [$pin getNet] B $id_read] [list $pin]
}

# TAP IDCODE, version 1 to 2
# Capture-DR loads bit 28 with 1 and bit 29 with 0 in release 1.0, and the reverse in release 1.1. Bit 29's
# cone is bit 28's with its inputs one bit up, so the two cones change places: each moves to the other register
# and its idcode inputs shift by one bit. Only gates that feed nothing else are in a cone.
proc cone {pin stop} {
  set cells {}
  set queue [list [$pin getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net in $stop} {
      continue
    }
    set source [driver $net]
    set inst [$source getInst]
    if {[[$inst getMaster] isSequential] || [fanout $net] != 1} {
      continue
    }
    lappend cells $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend queue [$iterm getNet]
      }
    }
  }
  return $cells
}

proc shift_inputs {cells map} {
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && [dict exists $map [$net getName]]} {
        touch $net
        $iterm disconnect
        $iterm connect [dict get $map [$net getName]]
        touch [dict get $map [$net getName]]
      }
    }
  }
}

set idcode {}
foreach bit {28 29 30} {
  dict set idcode $bit [q u_core.u_jtag_tap.idcode\[$bit\]]
}
set pin_28 [d_pin u_core.u_jtag_tap.idcode\[28\]]
set pin_29 [d_pin u_core.u_jtag_tap.idcode\[29\]]
set stop [dict values $idcode]
set cone_28 [cone $pin_28 $stop]
set cone_29 [cone $pin_29 $stop]
if {[llength $cone_28] == 0 || [llength $cone_29] == 0} {
  error "eco1: IDCODE cones of [llength $cone_28] and [llength $cone_29] cells"
}
set net_28 [$pin_28 getNet]
set net_29 [$pin_29 getNet]
shift_inputs $cone_28 [dict create [[dict get $idcode 29] getName] [dict get $idcode 30] [[dict get $idcode 28] getName] [dict get $idcode 29]]
shift_inputs $cone_29 [dict create [[dict get $idcode 29] getName] [dict get $idcode 28] [[dict get $idcode 30] getName] [dict get $idcode 29]]
$pin_28 disconnect
$pin_29 disconnect
$pin_28 connect $net_29
$pin_29 connect $net_28
touch $net_28
touch $net_29
puts "eco1: IDCODE bits 28 and 29 exchange cones of [llength $cone_28] and [llength $cone_29] cells"

# new cells
# Every other cell is locked while the legalizer places the new ones in free sites, and placed again after it.
if {[llength $new_cells] > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set index [lsearch -all -index 1 $patch eco1_mux_*]
  foreach position $index {
    lassign [lindex $patch $position] label name master x0 y0 reach
    lassign [[$block findInst $name] getLocation] x y
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    set reach [expr {$reach + abs($x - $x0) + abs($y - $y0)}]
    set patch [lreplace $patch $position $position [list $label $name $master $x $y $reach]]
  }
  puts "eco1: [llength $new_cells] new cells placed in free sites"
}

# tie cells left without a load
# A tie net whose every input went to the patch would be a net with a driver alone, which the router rejects,
# so it is removed and its tie cell left with an open output, as the spares' outputs are.
set open_ties 0
foreach inst [$block getInsts] {
  if {![string match spare_*_tie_* [$inst getName]]} {
    continue
  }
  set net [[$inst getFirstOutput] getNet]
  if {$net ne "NULL" && [fanout $net] == 0} {
    dict unset touched [$net getName]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
    incr open_ties
  }
}
puts "eco1: $open_ties tie cells left without a load"

# patch list
set list_file [open [file join $reports eco1_patch.txt] w]
puts $list_file [format "%-22s %-14s %-10s %9s %9s %9s" gate spare cell x_um y_um reach_um]
foreach entry $patch {
  puts $list_file [format "%-22s %-14s %-10s %9.1f %9.1f %9.1f" {*}$entry]
}
close $list_file
puts "eco1: [llength $patch] gates in the patch, [llength $new_cells] of the cells new, [dict size $touched] nets touched"

# routing
# The routed nets keep their wires; every touched net is routed again from its global route.
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file [file join $reports eco1_congestion.rpt]
if {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN)} {
  puts "eco1: dry run, nothing written"
  exit 0
}

detailed_route -output_drc [file join $reports eco1_drc.rpt] -droute_end_iter 64 -verbose 1

# antennas
# The new nets run up to 1.8 mm, and the router takes their long runs on Metal2 and Metal3, which left up to six
# times the antenna ratio at gate inputs (run eco1-1). No spare group holds a diode, so each net over the ratio is
# routed again with its Metal2 and Metal3 guides moved two layers up, the same direction, except in the gcells of
# its pins, which keep every layer for the via stack: a hop to a higher layer beside each gate input.
proc antenna_violators {file} {
  set nets {}
  set net ""
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      set net $name
    }
    if {[string match *VIOLATED* $line] && $net ne "" && $net ni $nets} {
      lappend nets $net
    }
  }
  close $stream
  return $nets
}

proc lift_guides {violators input output} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set xs [lsort -integer [$grid getGridX]]
  set ys [lsort -integer [$grid getGridY]]
  set pin_cells [dict create]
  foreach name $violators {
    set cells {}
    foreach iterm [[$block findNet $name] getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set i [lsearch -bisect -integer $xs $x]
      set j [lsearch -bisect -integer $ys $y]
      lappend cells [list [lindex $xs $i] [lindex $ys $j] [lindex $xs [expr {$i + 1}]] [lindex $ys [expr {$j + 1}]]]
    }
    dict set pin_cells $name $cells
  }
  set lift {Metal2 Metal4 Metal3 Metal5}
  set in [open $input]
  set out [open $output w]
  set net ""
  set lifted 0
  while {[gets $in line] >= 0} {
    if {$line eq "("} {
      puts $out $line
    } elseif {$line eq ")"} {
      if {[dict exists $pin_cells $net]} {
        foreach cell [dict get $pin_cells $net] {
          foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
            puts $out "$cell $layer"
          }
        }
      }
      set net ""
      puts $out $line
    } elseif {$net eq ""} {
      set net $line
      puts $out $line
    } elseif {[dict exists $pin_cells $net] && [dict exists $lift [lindex $line 4]]} {
      puts $out "[lrange $line 0 3] [dict get $lift [lindex $line 4]]"
      incr lifted
    } else {
      puts $out $line
    }
  }
  close $in
  close $out
  return $lifted
}

check_antennas -report_file [file join $reports eco1_antennas_routed.rpt]
set violators [antenna_violators [file join $reports eco1_antennas_routed.rpt]]
puts "eco1: [llength $violators] nets over the antenna ratio after routing: $violators"
for {set round 1} {$round <= 2 && [llength $violators] > 0} {incr round} {
  global_route -start_incremental
  foreach name $violators {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set guides [file join $reports eco1_guides_$round.txt]
  write_guides $guides
  set lifted [lift_guides $violators $guides ${guides}.lifted]
  read_guides ${guides}.lifted
  detailed_route -output_drc [file join $reports eco1_drc_$round.rpt] -droute_end_iter 64 -verbose 1
  check_antennas -report_file [file join $reports eco1_antennas_$round.rpt]
  set violators [antenna_violators [file join $reports eco1_antennas_$round.rpt]]
  puts "eco1: antenna round $round, $lifted guides lifted, [llength $violators] nets over the ratio: $violators"
}

# A net still over the ratio gets a diode beside its gate input, a new cell (run eco1-2: the two marker nets on
# Metal4 after both rounds). Every other cell is locked, so that the diode takes a free site and nothing moves.
if {[llength $violators] > 0} {
  set before [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_antennas -ratio_margin 10
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set diodes {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend diodes [$inst getName]
      lappend new_cells $inst
    }
  }
  global_route -start_incremental
  foreach name $violators {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc [file join $reports eco1_drc_diodes.rpt] -droute_end_iter 64 -verbose 1
  check_antennas -report_file [file join $reports eco1_antennas_diodes.rpt]
  set violators [antenna_violators [file join $reports eco1_antennas_diodes.rpt]]
  puts "eco1: [llength $diodes] diodes added: $diodes; [llength $violators] nets over the ratio: $violators"
}

set covered {}
foreach entry $fill_cells {
  lassign $entry name master_name location orient status
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  set box [$inst getBBox]
  foreach cell $new_cells {
    set other [$cell getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      lappend covered $name
      odb::dbInst_destroy $inst
      set inst ""
      break
    }
  }
  if {$inst ne ""} {
    $inst setPlacementStatus $status
  }
}
puts "eco1: [expr {[llength $fill_cells] - [llength $covered]}] fill cells put back, [llength $covered] under new cells left out: $covered"

# gaps beside new cells
# A new cell narrower than the fill that it displaced leaves empty sites beside it, and an empty site between two
# cells is a pSD notch under 0.31 um (pSD.b; run eco1-4 found one beside eco1_fanout_buf_0). Each gap gets fill cells.
# A run of more than eight empty sites is open space that release 1.0 left empty too, beside a macro's halo.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set new_rows {}
foreach cell $new_cells {
  dict lappend new_rows [[$cell getBBox] yMin] $cell
}
set gap_fill {}
dict for {y cells} $new_rows {
  set spans {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax]} {
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  foreach cell $cells {
    set box [$cell getBBox]
    set left [$box xMin]
    set right [$box xMax]
    set left_end ""
    set right_start ""
    foreach span $spans {
      lassign $span x0 x1
      if {$x1 <= $left && ($left_end eq "" || $x1 > $left_end)} {
        set left_end $x1
      }
      if {$x0 >= $right && ($right_start eq "" || $x0 < $right_start)} {
        set right_start $x0
      }
    }
    if {$left_end eq ""} {
      set left_end $left
    }
    if {$right_start eq ""} {
      set right_start $right
    }
    foreach {start end} [list $left_end $left $right $right_start] {
      set sites [expr {($end - $start) / $site_width}]
      if {$sites > 8} {
        puts "eco1: [$cell getName] faces $sites empty sites, left open as in release 1.0"
        continue
      }
      set x $start
      while {$sites > 0} {
        set master [expr {$sites >= 2 ? "sg13g2_fill_2" : "sg13g2_fill_1"}]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "eco1_fill_[llength $gap_fill]"]
        $inst setOrient [$cell getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend gap_fill [$inst getName]
        set width [[$inst getMaster] getWidth]
        lappend spans [list $x [expr {$x + $width}]]
        set x [expr {$x + $width}]
        set sites [expr {$sites - $width / $site_width}]
      }
    }
  }
}
puts "eco1: [llength $gap_fill] fill cells in gaps beside new cells: $gap_fill"
global_connect
if {![design_is_routed]} {
  error "eco1: the design has unrouted nets"
}
write_stage 6_eco.odb
