source [file join [file dirname [info script]] views.tcl]
set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "3_5_scan.odb"}]
read_stage $check_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set failures 0

proc result {name ok detail} {
  puts [format "%-4s %-34s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc box_um {box} {
  set dbu $::dbu
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

proc centre_um {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set macros {}
set cell_area 0.0
set macro_area 0.0
set flops 0
set spare_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && [$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    set cell_area [expr {$cell_area + $area}]
    # plain spare flops are unused, with every input tied, and stay out of the chains; spare scan flops are chained
    if {[string match spare_* [$inst getName]] && [string match sg13g2_df* [$master getName]]} {
      incr spare_flops
    } elseif {[string match sg13g2_df* [$master getName]] || [string match sg13g2_sdf* [$master getName]]} {
      incr flops
      if {![string match sg13g2_sdf* [$master getName]]} {
        lappend plain_flops [$inst getName]
      }
    }
  }
}

# core and utilization
# the core was sized at RTL freeze for 52% with macros, and placement repair or RTL changes may move it by up to 2 points
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
result "core is square" [expr {abs($core_width - $core_height) < 4.0}] \
  [format "%.2f x %.2f um" $core_width $core_height]
if {[string match 6_* [file tail $check_db]]} {
  # the tree, scan buffers and timing repair add up to a fifth to the placed area
  result "final utilization at most 62%" [expr {$utilization <= 62.0}] \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2, fill and diodes left out)" $utilization $cell_area $macro_area]
} else {
  result "utilization 52% +- 2" [expr {abs($utilization - 52.0) <= 2.0}] \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]
}

# macros
set slot_columns {0 {110.0 895.0} 1 {2165.0 2950.0}}
set stack_steps {160.0 72.0 160.0}
set halo 10.0
set legal 1
foreach inst $macros {
  set box [box_um [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  set name [$inst getName]
  set orientation [$inst getOrient]
  result "orientation $name" [expr {$orientation in {R0 MX}}] $orientation
  set inside [expr {$x0 >= $core_x && $y0 >= $core_y && $x1 <= $core_x + $core_width && $y1 <= $core_y + $core_height}]
  set on_grid [expr {[lindex [$inst getLocation] 0] % 5 == 0 && [lindex [$inst getLocation] 1] % 5 == 0}]
  set placed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  foreach other $macros {
    if {$other ne $inst && [overlaps $box [box_um [$other getBBox]]]} {
      set inside 0
    }
  }
  result "legal $name" [expr {$inside && $on_grid && $placed}] \
    [format "(%.2f %.2f) %s" [expr {$x0 - $core_x}] [expr {$y0 - $core_y}] [$inst getPlacementStatus]]

  # keep-out: no row within the halo
  set keepout [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  set intruders 0
  foreach row [$block getRows] {
    if {[overlaps $keepout [box_um [$row getBBox]]]} {
      incr intruders
    }
  }
  result "keep-out $name" [expr {$intruders == 0}] "$intruders rows inside the ${halo} um halo"
}

foreach inst $macros {
  set name [$inst getName]
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set bare_name [string map {\\ ""} $name]
  if {[regexp {u_slot_buffer\.u_ram_b([01])_m([0-3])\.} $bare_name -> bank position]
      || [regexp {u_slot_buffer\.g_bank\[([01])\]\.g_macro\[([0-3])\]\.} $bare_name -> bank position]} {
    lassign [dict get $slot_columns $bank] left right
    set expected [expr {$position % 2 == 0 ? "MX" : "R0"}]
    result "bank $bank column $name" \
      [expr {$x0 >= $core_x + $left && $x1 <= $core_x + $right && [$inst getOrient] eq $expected}] \
      [format "x %.2f to %.2f, %s" [expr {$x0 - $core_x}] [expr {$x1 - $core_x}] [$inst getOrient]]
    set stack($bank,$position) [list $y0 $y1]
  } elseif {[regexp {u_est_buffer\.u_ram_(even|odd)} $name -> half]} {
    set expected [expr {$half eq "even" ? "MX" : "R0"}]
    result "centre $name" \
      [expr {$x0 >= $core_x + 955.0 && $x1 <= $core_x + 2105.0 && [$inst getOrient] eq $expected}] \
      [format "x %.2f to %.2f, %s" [expr {$x0 - $core_x}] [expr {$x1 - $core_x}] [$inst getOrient]]
    set estimate($half) [list $y0 $y1]
  } else {
    result "known macro $name" 0 "not in the floorplan"
  }
}

# channel and gap heights may differ from the plan by the row snap of both macros (2 x 1.89 um)
foreach bank {0 1} {
  for {set position 1} {$position < 4} {incr position} {
    set gap [expr {[lindex $stack($bank,$position) 0] - [lindex $stack($bank,[expr {$position - 1}]) 1]}]
    set planned [lindex $stack_steps [expr {$position - 1}]]
    result "bank $bank step $position" [expr {abs($gap - $planned) <= 3.8}] [format "%.2f um, planned %.0f" $gap $planned]
  }
}
result "estimate macros face the lanes" \
  [expr {[lindex $estimate(even) 1] < [lindex $estimate(odd) 0]}] \
  [format "lane gap %.2f um" [expr {[lindex $estimate(odd) 0] - [lindex $estimate(even) 1]}]]

# pads
proc pad_side {inst} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set die [box_um [$::block getDieArea]]
  set middle_x [expr {([lindex $die 0] + [lindex $die 2]) / 2.0}]
  set middle_y [expr {([lindex $die 1] + [lindex $die 3]) / 2.0}]
  set centre_x [expr {($x0 + $x1) / 2.0 - $middle_x}]
  set centre_y [expr {($y0 + $y1) / 2.0 - $middle_y}]
  if {abs($centre_x) > abs($centre_y)} {
    return [expr {$centre_x < 0 ? "west" : "east"}]
  }
  return [expr {$centre_y < 0 ? "south" : "north"}]
}

proc port_pad {port} {
  set net [[$::block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} {
      return [$iterm getInst]
    }
  }
  return ""
}

set planned_sides [dict create]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  switch -glob -- $port {
    smp_clk {set side south}
    smp_* {set side west}
    llr_* {set side east}
    default {set side south}
  }
  dict set planned_sides $port $side
}
set misplaced {}
dict for {port side} $planned_sides {
  set pad [port_pad $port]
  if {$pad eq "" || [pad_side $pad] ne $side} {
    lappend misplaced $port
  }
}
result "signal pad sides" [expr {[llength $misplaced] == 0 && [dict size $planned_sides] == 69}] \
  "[dict size $planned_sides] signal pads, misplaced: [expr {[llength $misplaced] ? $misplaced : "none"}]"

set planned_supplies {
  north {sg13g2_IOPadVdd 2 sg13g2_IOPadVss 2 sg13g2_IOPadIOVdd 0 sg13g2_IOPadIOVss 0}
  west {sg13g2_IOPadVdd 2 sg13g2_IOPadVss 2 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1}
  south {sg13g2_IOPadVdd 1 sg13g2_IOPadVss 1 sg13g2_IOPadIOVdd 1 sg13g2_IOPadIOVss 1}
  east {sg13g2_IOPadVdd 1 sg13g2_IOPadVss 1 sg13g2_IOPadIOVdd 2 sg13g2_IOPadIOVss 2}
}
set supply_count [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in {sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}} {
    dict incr supply_count "[pad_side $inst] $master"
  }
}
dict for {side counts} $planned_supplies {
  set found {}
  set match 1
  dict for {master count} $counts {
    set actual [expr {[dict exists $supply_count "$side $master"] ? [dict get $supply_count "$side $master"] : 0}]
    lappend found [string range $master 12 end]=$actual
    if {$actual != $count} {
      set match 0
    }
  }
  result "supply pads $side" $match [join $found " "]
}

proc along {inst side} {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  return [expr {$side in {east west} ? ($y0 + $y1) / 2.0 : ($x0 + $x1) / 2.0}]
}
set llr_positions {}
foreach port [dict keys $planned_sides llr_*] {
  lappend llr_positions [list $port [along [port_pad $port] east]]
}
set llr_positions [lsort -real -index 1 $llr_positions]
set llr_clk_index [lsearch -index 0 $llr_positions llr_clk]
result "llr_clk mid-group" [expr {abs($llr_clk_index - ([llength $llr_positions] - 1) / 2.0) <= 1}] \
  "position $llr_clk_index of [llength $llr_positions]"
set south_positions {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && [pad_side $inst] eq "south"} {
    lappend south_positions [along $inst south]
  }
}
set south_positions [lsort -real $south_positions]
set clk_x [along [port_pad clk] south]
set smp_clk_x [along [port_pad smp_clk] south]
set die_middle [expr {([lindex [box_um [$block getDieArea]] 2]) / 2.0}]
result "smp_clk at the west end" [expr {$smp_clk_x == [lindex $south_positions 0]}] [format "x %.0f um" $smp_clk_x]
result "clk at the south centre" [expr {abs($clk_x - $die_middle) <= 250.0}] [format "x %.0f um, die centre %.0f um" $clk_x $die_middle]

# scan
result "full scan" [expr {$flops > 0 && [llength $plain_flops] == 0}] \
  "$flops flops, [llength $plain_flops] without scan[expr {[llength $plain_flops] ? ": [lrange $plain_flops 0 4]" : ""}], $spare_flops spare flops left out"

# chains
# each chain is traced from its sample pad through SCD pins to an output mux, across any buffers and delay cells that repair added
proc through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate|dlyb)} $master] && ![string match u_* [$inst getName]]} {
      lappend found {*}[through_buffers [[$inst getFirstOutput] getNet]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc scan_enable_loads {net} {
  set found {}
  foreach iterm [through_buffers $net] {
    lappend found [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return $found
}

set scan_enable_net [[[$block findInst u_core.u_clk_rst.u_scan_enable] findITerm X] getNet]
set enabled [dict create]
foreach pin [scan_enable_loads $scan_enable_net] {
  dict set enabled $pin 1
}
set chained [dict create]
set chain_lengths {}
set chain_clocks {}
set chain_faults {}
foreach bus {smp_i smp_q} {
  for {set bit 0} {$bit < 10} {incr bit} {
    set net [[[$block findInst u_pad_${bus}_$bit] findITerm p2c] getNet]
    set length 0
    set last ""
    set clock_root ""
    while 1 {
      set next ""
      set tail ""
      foreach iterm [through_buffers $net] {
        set pin [[$iterm getMTerm] getName]
        set name [[$iterm getInst] getName]
        if {$pin eq "SCD"} {
          set next [$iterm getInst]
        } elseif {$pin eq "A1" && [string match u_core.u_scan_out_mux_* $name]} {
          set tail $name
        }
      }
      if {$next eq "" || $tail ne ""} {
        break
      }
      incr length
      set last [$next getName]
      dict incr chained $last
      if {![dict exists $enabled $last/SCE]} {
        lappend chain_faults "$last/SCE not on the scan enable"
      }
      set net [[$next findITerm Q] getNet]
    }
    if {$tail eq "" || $length == 0} {
      lappend chain_faults "${bus}\[$bit\] reaches no output mux"
    }
    if {[string match {*_sync.stage*} $last]} {
      lappend chain_faults "${bus}\[$bit\] ends on the synchronizer stage $last"
    }
    lappend chain_lengths $length
  }
}
set tied 0
foreach inst [$block getInsts] {
  set sce [$inst findITerm SCE]
  if {$sce eq "NULL" || [$sce getNet] eq "NULL"} {
    continue
  }
  set driver [[$sce getNet] getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"} {
    incr tied
  }
}
set repeated [llength [lmap {name count} $chained {expr {$count > 1 ? $name : [continue]}}]]
result "twenty scan chains" [expr {[llength $chain_faults] == 0 && $repeated == 0}] \
  "lengths $chain_lengths, $repeated flops in two chains[expr {[llength $chain_faults] ? ", [lrange $chain_faults 0 3]" : ""}]"
result "every flop chained or tied" [expr {[dict size $chained] + $tied == $flops}] \
  "[dict size $chained] chained, $tied with scan pins tied (TAP), $flops flops"

# spare cells
# The groups and what they hold, and for each control unit the farthest of its registers from the nearest spare mux
# (Manhattan distance between cell centres). With SPARE_REACH_UM set, every control unit must lie within it, and
# SPARE_MUXES_NEAR_SEQUENCER spare muxes must lie within it of the sequencer's register centre (the muxes that ECO 1
# used there); without it the figures are reported alone.
set spare_groups [dict create]
set spare_kinds [dict create]
set spare_muxes {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_\d+$} [$inst getName]]} {
    continue
  }
  regexp {^spare_(\d+)_} [$inst getName] -> group
  dict incr spare_groups $group
  set master [[$inst getMaster] getName]
  dict incr spare_kinds $master
  if {[string match sg13g2_mux2* $master]} {
    lappend spare_muxes [centre_um $inst]
  }
}
# The TAP's boundary-scan cells (boundary, boundary_update, input_hold) stand beside their pads round the whole ring;
# they are a unit of their own here, reported and not held to the reach, since a change there is a change of the
# pad ring's test logic.
set control_units {carrier_seq llr_tx spi_regs mbist clk_rst slot_writer smp_rx smp_fifo jtag_tap}
set unit_registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_core\.u_([a-z_]+)\.} [$inst getName]] && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
    regexp {^u_core\.u_([a-z_]+)\.} [$inst getName] -> unit
    if {$unit eq "jtag_tap" && [regexp {\.(boundary|boundary_update|input_hold)(\\?\[|\$)} [$inst getName]]} {
      dict lappend unit_registers boundary_cells [centre_um $inst]
    } elseif {$unit in $control_units} {
      dict lappend unit_registers $unit [centre_um $inst]
    }
  }
}
set reach [expr {[info exists ::env(SPARE_REACH_UM)] ? $::env(SPARE_REACH_UM) : ""}]
# the farthest of a unit's registers from its nearest spare mux
proc farthest_from_muxes {points muxes} {
  set farthest 0.0
  foreach point $points {
    lassign $point x y
    set nearest 1e9
    foreach mux $muxes {
      lassign $mux mx my
      set nearest [expr {min($nearest, abs($mx - $x) + abs($my - $y))}]
    }
    set farthest [expr {max($farthest, $nearest)}]
  }
  return $farthest
}
proc unit_points {unit} {
  return [expr {[dict exists $::unit_registers $unit] ? [dict get $::unit_registers $unit] : {}}]
}
set farthest_all 0.0
set unit_figures {}
foreach unit $control_units {
  set farthest [farthest_from_muxes [unit_points $unit] $spare_muxes]
  set farthest_all [expr {max($farthest_all, $farthest)}]
  lappend unit_figures [format "%s %.0f" $unit $farthest]
}
set farthest_boundary [farthest_from_muxes [unit_points boundary_cells] $spare_muxes]
lappend unit_figures [format "boundary-scan cells %.0f, not held" $farthest_boundary]
set sequencer_points [unit_points carrier_seq]
set near_sequencer 0
if {[llength $sequencer_points] > 0} {
  set sx [expr {[tcl::mathop::+ {*}[lmap point $sequencer_points {lindex $point 0}]] / [llength $sequencer_points]}]
  set sy [expr {[tcl::mathop::+ {*}[lmap point $sequencer_points {lindex $point 1}]] / [llength $sequencer_points]}]
  set limit [expr {$reach ne "" ? $reach : 300.0}]
  foreach mux $spare_muxes {
    lassign $mux mx my
    if {abs($mx - $sx) + abs($my - $sy) <= $limit} {
      incr near_sequencer
    }
  }
}
set kinds [join [lmap {master count} [lsort -stride 2 $spare_kinds] {format "%s %d" [string range $master 7 end] $count}] ", "]
set spare_detail [format "%d groups, %d cells (%s); farthest control register from a spare mux %.0f um (%s); %d spare muxes within %s um of the sequencer" \
  [dict size $spare_groups] [tcl::mathop::+ 0 {*}[dict values $spare_groups]] $kinds $farthest_all [join $unit_figures ", "] \
  $near_sequencer [expr {$reach ne "" ? $reach : 300}]]
if {$reach ne ""} {
  set wanted [expr {[info exists ::env(SPARE_MUXES_NEAR_SEQUENCER)] ? $::env(SPARE_MUXES_NEAR_SEQUENCER) : 0}]
  result "spare cells within reach" [expr {[llength $spare_muxes] > 0 && $farthest_all <= $reach && $near_sequencer >= $wanted}] $spare_detail
} else {
  puts "info spare cells                        $spare_detail"
}

# routing layers
set tech [ord::get_db_tech]
set min_layer [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set max_layer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
result "signal layers Metal1 to Metal5" \
  [expr {$min_layer >= [[$tech findLayer Metal1] getRoutingLevel] && $max_layer <= [[$tech findLayer Metal5] getRoutingLevel]}] \
  "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set tracks {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  if {[$block findTrackGrid [$tech findLayer $layer]] eq "NULL"} {
    lappend tracks $layer
  }
}
result "tracks on Metal1 to Metal5" [expr {[llength $tracks] == 0}] "missing: [expr {[llength $tracks] ? $tracks : "none"}]"

# pinout document
set pinout_procs_only 1
source [file join [file dirname [info script]] .. .. tools pinout.tcl]
set differences [pinout_differences doc/pinout.rst]
result "pinout document" [expr {[llength $differences] == 0}] \
  "lines that differ from doc/pinout.rst: [llength $differences][expr {[llength $differences] ? ", [lindex $differences 0]" : ""}]"

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
