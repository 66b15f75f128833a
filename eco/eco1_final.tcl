# final views of the ECO 1 database, as release 1.0's final stage writes them
source [file join [file dirname [info script]] .. flow scripts views.tcl]
read_stage 6_eco.odb
set reports [file join $::env(FLOW_DIR) reports]
set ::clock_tree_built 1
read_constraints constraints/flow.sdc
read_constraints constraints/flow_clocked.sdc
write_stage 6_final.odb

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
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set partial [string range $annotation [string first "partially" $annotation] end]
puts "eco1_final: [llength [regexp -all -inline -line {^  \S+$} $partial]] loads without parasitics"
report_checks -corner slow -path_delay max -format end -group_path_count 10 > [file join $reports 6_final_setup_summary.rpt]
report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > [file join $reports 6_final_setup.rpt]
report_checks -corner fast -path_delay min -format end -group_path_count 10 > [file join $reports 6_final_hold_summary.rpt]
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 > [file join $reports 6_final_hold.rpt]
puts [format "eco1_final: slow corner WNS %.3f ns, TNS %.3f ns, fast corner hold %.3f ns, TNS %.3f ns" \
  [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
  [worst_slack -corner fast -min] [total_negative_slack -corner fast -min]]
report_design_area
