# insertion delay and skew of clk and smp_clk at the slow corner, pad to register

set flow_dir $::env(FLOW_DIR)
set database [file join $flow_dir [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "6_final.odb"}]]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? [file join $flow_dir $::env(CHECK_SPEF)] : ""}]
set insertion_limit 3.5
set skew_limit 0.6

# one corner only, so that every arrival is the slow corner's
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
if {$spef ne ""} {
  read_spef $spef
} else {
  puts "clock_insertion: no SPEF given, wires are estimated from placement"
  estimate_parasitics -placement
}

set failures 0
set report [open [file join $flow_dir reports clock_insertion.txt] w]
foreach clock {clk smp_clk} {
  set late {}
  set early {}
  set macros {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    # clock gates are part of the tree, not its sinks
    if {[string match *slgcp* $cell]} {
      continue
    }
    set rise [get_property $pin arrival_max_rise]
    set rise_early [get_property $pin arrival_min_rise]
    if {$rise eq "" || $rise_early eq ""} {
      puts "clock_insertion: no arrival at [get_full_name $pin]"
      incr failures
      continue
    }
    if {[string match *RM_IHPSG13* $cell]} {
      lappend macros [list $rise [get_full_name $pin]]
      continue
    }
    lappend late [list $rise [get_full_name $pin]]
    lappend early $rise_early
  }
  if {[llength $late] == 0} {
    puts "clock_insertion: $clock reaches no register"
    incr failures
    continue
  }
  set late [lsort -real -index 0 $late]
  lassign [lindex $late end] longest longest_pin
  lassign [lindex $late 0] shortest shortest_pin
  set skew [expr {$longest - $shortest}]
  set early_min [tcl::mathfunc::min {*}$early]
  set verdict [expr {$longest <= $insertion_limit && $skew <= $skew_limit ? "ok" : "FAIL"}]
  if {$verdict ne "ok"} {
    incr failures
  }
  set line [format "%-4s %-7s registers %5d  insertion %.3f ns (limit %.1f)  skew %.3f ns (limit %.1f)  earliest %.3f ns" \
    $verdict $clock [llength $late] $longest $insertion_limit $skew $skew_limit $early_min]
  puts $line
  puts $report $line
  puts $report "  latest   $longest_pin"
  puts $report "  earliest $shortest_pin"
  foreach macro [lsort -real -index 0 $macros] {
    lassign $macro time pin
    puts $report [format "  macro %.3f ns %s" $time $pin]
  }
  if {[llength $macros] > 0} {
    set macro_times [lmap macro $macros {lindex $macro 0}]
    puts [format "     %-7s SRAM clock pins %d, from %.3f to %.3f ns" $clock [llength $macros] \
      [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
  }
}
close $report

if {$failures > 0} {
  puts "CLOCK_INSERTION FAIL"
  exit 1
}
puts "CLOCK_INSERTION PASS"
