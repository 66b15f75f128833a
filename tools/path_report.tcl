# Worst paths by kind on a stage database, at the slow corner for setup and the fast corner for hold:
# the LLR pins, the boundary register, each SRAM's read path (A_DOUT to its wrapper register), input setup and
# input hold at each SRAM, and the worst register-to-register paths that neither start nor end at a macro or a port.
# Clocks are ideal before the tree and propagated from it on (REPORT_DB 4_cts.odb or later), with the clock stage's
# wire estimate, or the stage's SPEF where one lies beside the database. The LLR pins are judged one corner at a
# time by flow/scripts/llr_port.tcl; here they only rank against the rest.
source [file join [file dirname [info script]] .. flow scripts views.tcl]
set database $::env(REPORT_DB)
read_stage $database
set clocked [expr {![string match {[0-3]_*} $database]}]
if {$clocked} {
  set_wire_rc -clock -layers {Metal4 Metal5}
  set_wire_rc -signal -layers {Metal2 Metal3}
  set ::clock_tree_built 1
}
read_constraints constraints/flow.sdc
if {$clocked} {
  read_constraints constraints/flow_clocked.sdc
}
set spef [file join $::env(FLOW_DIR) [file rootname $database].spef]
set slow_spef [file join $::env(FLOW_DIR) [file rootname $database]_slow.spef]
set fast_spef [file join $::env(FLOW_DIR) [file rootname $database]_fast.spef]
if {[file exists $slow_spef] && [file exists $fast_spef]} {
  read_spef -corner slow $slow_spef
  read_spef -corner fast $fast_spef
  set parasitics "extracted at sign-off's slow and fast factors ([file tail $slow_spef], [file tail $fast_spef])"
} elseif {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
set out [open [file join $::env(FLOW_DIR) reports paths_[file rootname $database].txt] w]
proc say {text} {
  puts $::out $text
  puts $text
}
say "paths of $database, [expr {$clocked ? "propagated" : "ideal"}] clocks, $parasitics, period [get_property [get_clocks clk] period] ns"

proc worst_to {side corner pins} {
  set worst ""
  foreach pin $pins {
    foreach path [find_timing_paths -path_delay $side -corner $corner -to $pin -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.3f $worst]}]
}

# kinds, from the slow corner's worst paths of every group, in order of slack
set found {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1] {
  lappend found [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
set shown [dict create]
foreach entry [lsort -real -index 0 $found] {
  lassign $entry slack start end
  if {[string match */RESET_B $end]} {
    set kind "recovery"
  } elseif {[string match *u_macro/A_DOUT* $start] || [string match *u_ram*.dout* $end]} {
    set kind "SRAM read"
  } elseif {[string match llr_* $end]} {
    set kind "LLR pin"
  } elseif {[string match *jtag_tap.boundary* $end]} {
    set kind "boundary register"
  } elseif {[string match */* $start] && [string match */* $end] && ![string match *u_macro* $end]} {
    set kind "register to register"
  } else {
    set kind "other"
  }
  if {[dict exists $shown $kind] && [dict get $shown $kind] >= 5} {
    continue
  }
  dict incr shown $kind
  say [format "setup %-22s %7.3f  %s -> %s" $kind $slack $start $end]
}

# SRAMs
foreach macro [get_cells -hierarchical *u_macro] {
  set name [get_full_name $macro]
  set read ""
  foreach pin [get_pins $name/A_DOUT*] {
    foreach path [find_timing_paths -path_delay max -corner slow -through $pin -group_path_count 1] {
      set slack [get_property $path slack]
      if {$read eq "" || $slack < $read} {
        set read $slack
      }
    }
  }
  set inputs [get_pins -quiet [list $name/A_ADDR* $name/A_DIN* $name/A_BM* $name/A_MEN $name/A_WEN $name/A_REN]]
  set read_registers [get_pins -quiet [string range $name 0 end-[string length .u_macro]].dout*/D]
  say [format "sram %-58s read %7s  read hold (fast) %7s  input setup %7s  input hold (fast) %7s%s" $name \
    [expr {$read eq "" ? "none" : [format %.3f $read]}] [worst_to min fast $read_registers] \
    [worst_to max slow $inputs] [worst_to min fast $inputs] \
    [expr {$clocked ? [format "  A_CLK at %.3f ns" [get_property [get_pins $name/A_CLK] arrival_max_rise]] : ""}]]
}

# hold
set found {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 5000 -endpoint_path_count 1] {
  lappend found [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
foreach entry [lrange [lsort -real -index 0 $found] 0 4] {
  say [format "hold %7.3f  %s -> %s" {*}$entry]
}
# clk register arrivals at the slow corner (clock gates and SRAM clock pins left out): the spread, the earliest and the latest
if {$clocked} {
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    if {[string match *RM_IHPSG13* $cell] || [string match *lgcp* $cell]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend arrivals [list $arrival [get_full_name $pin]]
    }
  }
  set arrivals [lsort -real -index 0 $arrivals]
  say [format "clk registers %d, slow-corner arrival %.3f to %.3f ns" [llength $arrivals] [lindex $arrivals 0 0] [lindex $arrivals end 0]]
  foreach entry [concat [lrange $arrivals 0 2] [lrange $arrivals end-4 end]] {
    say [format "arrival %.3f  %s" {*}$entry]
  }
}
close $out
