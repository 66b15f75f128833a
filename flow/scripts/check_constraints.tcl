source [file join [file dirname [info script]] views.tcl]
read_stage 3_5_scan.odb
set mode $::env(MODE)

read_constraints constraints/$mode.sdc
estimate_parasitics -placement

set unconstrained [unconstrained_endpoints]
puts [format "%s: %d unconstrained endpoints, slow corner setup %.3f ns, fast corner hold %.3f ns" $mode $unconstrained \
  [worst_slack -corner slow -max] [worst_slack -corner fast -min]]
if {$unconstrained > 0} {
  exit 1
}
