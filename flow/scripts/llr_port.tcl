# one corner a session, because with both loaded the forwarded clock takes the slow corner's latency
set corner $::env(PORT_CORNER)
set lib_variable [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]
define_corners $corner
foreach lib $::env($lib_variable) {
  read_liberty -corner $corner $lib
}
set database [expr {[info exists ::env(PORT_DB)] ? $::env(PORT_DB) : "4_cts.odb"}]
read_db [file join $::env(FLOW_DIR) $database]
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set spef [file join $::env(FLOW_DIR) [file rootname $database].spef]
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

set outputs [get_ports {llr_valid llr_last llr_data[*]}]
set report [file join $::env(FLOW_DIR) reports llr_port_[file rootname $database]_$corner.rpt]
report_checks -path_delay min -to $outputs -format full_clock_expanded > $report
report_checks -path_delay max -to $outputs -format full_clock_expanded >> $report
report_checks -path_delay min_max -to $outputs -format end -group_path_count 40 >> $report
set hold {}
set setup {}
foreach port $outputs {
  lappend hold [get_property $port slack_min]
  lappend setup [get_property $port slack_max]
}
puts [format "llr port, %s corner: hold %.3f ns, setup %.3f ns" $corner \
  [tcl::mathfunc::min {*}$hold] [tcl::mathfunc::min {*}$setup]]
