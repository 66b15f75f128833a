source [file join [file dirname [info script]] views.tcl]
read_stage 5_7_close.odb
set reports [file join $::env(FLOW_DIR) reports]
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
read_constraints constraints/flow_clocked.sdc

# long runs of fill cells
# Fill cells carry little Activ or GatPoly, and device fill may not overlap a cell, so rows left mostly empty would keep both layers under their density floors. Fill cells are taken out where both rows that share an NWell band are free of other cells for more than 10 um, and the GDS stage tiles those gaps with device fill. Taking out one row's run alone would leave the NWell of a cell diagonally across from its neighbour's in the next row, less than 0.62 um apart (NW.b).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# NWell partner of each row: an R0 row shares its upper edge with the MX row above it
# The ends of each row segment count as taken, so that fill next to a macro or the core's edge stays.
set partner [dict create]
set taken [dict create]
set first_row [tcl::mathfunc::min {*}[lmap row [$block getRows] {lindex [$row getOrigin] 1}]]
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  dict set partner $y [expr {[$row getOrient] eq "R0" ? $y + $row_height : $y - $row_height}]
  set box [$row getBBox]
  dict lappend taken $y [list [expr {[$box xMin] - 1}] [$box xMin]] [list [$box xMax] [expr {[$box xMax] + 1}]]
}

# x extents of the cells other than fill in each row, and the fill cells themselves
set fillers [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
    continue
  }
  set y [expr {$first_row + ([$box yMin] - $first_row) / $row_height * $row_height}]
  for {} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}
proc extents_of {table y} {
  return [expr {[dict exists $table $y] ? [dict get $table $y] : {}}]
}
proc cell_gaps {extents} {
  set gaps {}
  set end -1
  foreach extent [lsort -integer -index 0 $extents] {
    lassign $extent x0 x1
    if {$end >= 0 && $x0 > $end} {
      lappend gaps [list $end $x0]
    }
    set end [expr {max($end, $x1)}]
  }
  return $gaps
}

set removed 0
set removed_width 0
dict for {y cells} $fillers {
  set extents [concat [extents_of $taken $y] [extents_of $taken [dict get $partner $y]]]
  set gaps {}
  foreach gap [cell_gaps $extents] {
    if {[lindex $gap 1] - [lindex $gap 0] > 10 * $dbu} {
      lappend gaps $gap
    }
  }
  foreach cell $cells {
    lassign $cell x0 x1 inst
    foreach gap $gaps {
      if {$x0 >= [lindex $gap 0] && $x1 <= [lindex $gap 1]} {
        odb::dbInst_destroy $inst
        incr removed
        incr removed_width [expr {$x1 - $x0}]
        break
      }
    }
  }
}
puts [format "final: %d fill cells taken out of gaps over 10 um in both rows of an NWell band, %.0f um of rows" \
  $removed [expr {double($removed_width) / $dbu}]]

# the LLR delay cells were kept from repair by dont_touch, which global_connect also skips
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
global_connect
write_stage 6_final.odb

# views for the merge and the hand-off
set results $::env(RESULTS_DIR)
file mkdir $results
write_def [file join $results 6_final.def]
write_verilog [file join $::env(FLOW_DIR) 6_final.v]
write_verilog [file join $::env(FLOW_DIR) 6_final_physical.v] -include_pwr_gnd

# extracted timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef [file join $::env(FLOW_DIR) 6_final.spef]
read_spef -corner slow [file join $::env(FLOW_DIR) 6_final.spef]
read_spef -corner fast [file join $::env(FLOW_DIR) 6_final.spef]

# loads that the extraction could not reach, that is open pins
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set partial [string range $annotation [string first "partially" $annotation] end]
set report [open [file join $reports 6_final_annotation.rpt] w]
puts $report $annotation
close $report
puts "final: [llength [regexp -all -inline -line {^  \S+$} $partial]] loads without parasitics"
report_checks -corner slow -path_delay max -format end -group_path_count 10 > [file join $reports 6_final_setup_summary.rpt]
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > [file join $reports 6_final_setup.rpt]
report_checks -corner fast -path_delay min -format end -group_path_count 10 > [file join $reports 6_final_hold_summary.rpt]
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 > [file join $reports 6_final_hold.rpt]
report_clock_skew -corner slow > [file join $reports 6_final_skew.rpt]
puts [format "final: slow corner WNS %.3f ns, TNS %.3f ns, fast corner hold %.3f ns, TNS %.3f ns" \
  [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
  [worst_slack -corner fast -min] [total_negative_slack -corner fast -min]]
report_design_area
