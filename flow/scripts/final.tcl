source [file join [file dirname [info script]] views.tcl]
read_stage 5_3_eco.odb
set reports [file join $::env(FLOW_DIR) reports]
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
read_constraints constraints/flow_clocked.sdc

# long runs of fill cells
# Fill cells carry little Activ or GatPoly, and device fill may not overlap a cell, so rows left mostly empty would keep both layers under their density floors. Runs of fill cells longer than 10 um are taken out, and the GDS stage tiles those gaps with device fill. Shorter runs stay, so that wells and implants between close cells stay joined.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
  }
}
set removed 0
set removed_width 0
dict for {y cells} $rows {
  set run {}
  set run_end -1
  foreach cell [concat [lsort -integer -index 0 $cells] [list {-1 -1 {}}]] {
    lassign $cell x0 x1 inst
    if {$x0 == $run_end} {
      lappend run $inst
      set run_end $x1
      continue
    }
    if {[llength $run] > 0} {
      set width [expr {$run_end - [lindex [[lindex $run 0] getLocation] 0]}]
      if {$width > 10 * $dbu} {
        foreach filler $run {
          odb::dbInst_destroy $filler
        }
        incr removed [llength $run]
        incr removed_width $width
      }
    }
    set run [list $inst]
    set run_end $x1
  }
}
puts [format "final: %d fill cells in runs over 10 um taken out, %.0f um of rows" $removed [expr {double($removed_width) / $dbu}]]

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
report_checks -corner slow -path_delay max -format end -group_path_count 10 > [file join $reports 6_final_setup_summary.rpt]
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > [file join $reports 6_final_setup.rpt]
report_checks -corner fast -path_delay min -format end -group_path_count 10 > [file join $reports 6_final_hold_summary.rpt]
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 > [file join $reports 6_final_hold.rpt]
report_clock_skew -corner slow > [file join $reports 6_final_skew.rpt]
puts [format "final: slow corner WNS %.3f ns, TNS %.3f ns, fast corner hold %.3f ns, TNS %.3f ns" \
  [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
  [worst_slack -corner fast -min] [total_negative_slack -corner fast -min]]
report_design_area
