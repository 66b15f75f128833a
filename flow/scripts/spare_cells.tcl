# spare cells
# Groups of unused gates and one flop, with every input tied low, for metal-only
# changes. A group goes into every other 150 um bin of the core that holds at
# least 150 placed logic cells, so the spares sit among the lanes, the
# estimator and the control logic, and the legalizer puts them in free sites.
# Settings, each off or as in release 1.x by default:
#   SPARE_MUXES       muxes a group (1)
#   SPARE_DIODES      antenna diodes a group, left unconnected for a change's long nets (0)
#   SPARE_EAST_GROUPS groups beside the LLR output registers in the east strip, whatever the bins hold (0)
#   SPARE_SCAN_FLOPS  the spare flop is a scan flop with its clock on the clk root, which the tree builder
#                     puts on a leaf, its reset tied high, its data tied low and its scan pins left to the
#                     chain stitching; without it the flop is a plain one with every input tied low (0)
proc spare_setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set spare_scan_flops [spare_setting SPARE_SCAN_FLOPS 0]
set spare_mix [list \
  sg13g2_nand2_2 2 \
  sg13g2_nor2_2 2 \
  sg13g2_inv_4 2 \
  sg13g2_buf_4 1 \
  sg13g2_and2_2 1 \
  sg13g2_mux2_2 [spare_setting SPARE_MUXES 1] \
  sg13g2_a21oi_2 1 \
  sg13g2_o21ai_1 1 \
  sg13g2_xor2_1 1 \
  sg13g2_antennanp [spare_setting SPARE_DIODES 0] \
  [expr {$spare_scan_flops ? "sg13g2_sdfrbp_1" : "sg13g2_dfrbp_1"}] 1]
set spare_bin 150.0
set spare_min_cells 150
set spare_tie_loads 8
set spare_east_groups [spare_setting SPARE_EAST_GROUPS 0]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bins [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$master getType] ne "CORE" || ![$inst isPlaced]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict incr bins [list [expr {int($x / $dbu / $spare_bin)}] [expr {int($y / $dbu / $spare_bin)}]]
}

set dense {}
dict for {bin count} $bins {
  if {$count >= $spare_min_cells} {
    lappend dense $bin
  }
}
set dense [lsort -integer -index 0 [lsort -integer -index 1 $dense]]

# group places: the dense bins, and with SPARE_EAST_GROUPS the east strip beside the LLR output registers, spread
# over their height
set places {}
foreach bin $dense {
  lassign $bin column row
  if {($column + $row) % 2 != 0} {
    continue
  }
  lappend places [list [expr {int(($column + 0.5) * $spare_bin * $dbu)}] [expr {int(($row + 0.5) * $spare_bin * $dbu)}]]
}
if {$spare_east_groups > 0} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_core\.u_llr_tx\.llr_(data|valid|last)} [$inst getName]] && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    error "spare: no LLR output registers for the east groups"
  }
  set east_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  for {set index 0} {$index < $spare_east_groups} {incr index} {
    lappend places [list $east_x [expr {int($low + ($index + 0.5) * ($high - $low) / $spare_east_groups)}]]
  }
}

# With SPARE_REACH_UM, a further group goes beside the farthest register of any control unit that lies beyond that
# Manhattan distance of every group, one at a time until none does, so that a change to the control logic finds a
# spare mux within reach. The control units and the boundary-scan cells left out are those of the floorplan check
# (flow/scripts/check_floorplan.tcl).
if {[info exists ::env(SPARE_REACH_UM)]} {
  # 60 um under the reach, because a group's muxes stand up to 50 um from its corner before legalization
  set reach [expr {($::env(SPARE_REACH_UM) - 60.0) * $dbu}]
  set control_units {carrier_seq llr_tx spi_regs mbist clk_rst slot_writer smp_rx smp_fifo jtag_tap}
  set control_points {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_core\.u_([a-z_]+)\.} [$inst getName]] && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
      regexp {^u_core\.u_([a-z_]+)\.} [$inst getName] -> unit
      if {$unit ni $control_units} {
        continue
      }
      if {$unit eq "jtag_tap" && [regexp {\.(boundary|boundary_update|input_hold)(\\?\[|\$)} [$inst getName]]} {
        continue
      }
      set box [$inst getBBox]
      lappend control_points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set added 0
  while 1 {
    set farthest ""
    foreach point $control_points {
      lassign $point x y
      set nearest ""
      foreach place $places {
        lassign $place px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest ne "" && $nearest > $reach && ($farthest eq "" || $nearest > [lindex $farthest 0])} {
        set farthest [list $nearest $x $y]
      }
    }
    if {$farthest eq "" || $added >= 20} {
      break
    }
    lappend places [lrange $farthest 1 2]
    incr added
  }
  puts "spare: $added groups added within [expr {$reach / $dbu}] um of the control units' registers"
}

# the clk root and a tie-high net for the scan flops' resets
if {$spare_scan_flops} {
  set clock_root [[[$block findInst u_pad_clk] findITerm p2c] getNet]
  set tie_high_master [[ord::get_db] findMaster sg13g2_tiehi]
}

set tie_master [[ord::get_db] findMaster sg13g2_tielo]
set group 0
foreach place $places {
  lassign $place x y
  set tie_net NULL
  set tie_loads $spare_tie_loads
  set member 0
  foreach {master_name count} $spare_mix {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare: no cell $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master spare_${group}_$member]
      set scan_flop [string match sg13g2_sdf* $master_name]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        # a diode stays unconnected; a scan flop's clock joins the root, its reset is held off and its scan pins
        # are left to the stitching
        if {[string match sg13g2_antenna* $master_name] || ($scan_flop && [$mterm getName] in {SCD SCE})} {
          continue
        }
        if {$scan_flop && [$mterm getName] eq "CLK"} {
          [$inst findITerm CLK] connect $clock_root
          continue
        }
        if {$scan_flop && [$mterm getName] eq "RESET_B"} {
          set tie [odb::dbInst_create $block $tie_high_master spare_${group}_tie_${member}RESET_B]
          set high_net [odb::dbNet_create $block spare_${group}_hi_${member}RESET_B]
          [$tie findITerm L_HI] connect $high_net
          $tie setLocation $x $y
          $tie setPlacementStatus PLACED
          [$inst findITerm RESET_B] connect $high_net
          continue
        }
        if {$tie_loads == $spare_tie_loads} {
          set tie [odb::dbInst_create $block $tie_master spare_${group}_tie_$member[$mterm getName]]
          set tie_net [odb::dbNet_create $block spare_${group}_lo_$member[$mterm getName]]
          [$tie findITerm L_LO] connect $tie_net
          $tie setLocation $x $y
          $tie setPlacementStatus PLACED
          set tie_loads 0
        }
        [$inst findITerm [$mterm getName]] connect $tie_net
        incr tie_loads
      }
      $inst setLocation [expr {$x + $member * 4 * $dbu}] $y
      $inst setPlacementStatus PLACED
      # the tree builder stops on a flop that cannot be touched, so only the gates and diodes are held
      if {![string match *dfrbp* $master_name]} {
        $inst setDoNotTouch 1
      }
      incr member
    }
  }
  incr group
}
global_connect
puts "spare: $group groups of [expr {[llength $spare_mix] > 0 ? [tcl::mathop::+ {*}[lmap {name count} $spare_mix {set count}]] : 0}] cells"
