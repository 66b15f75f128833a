if {![info exists scan_shift]} {
  set scan_shift 0
}

# core period
# Release 1.x runs clk at 87.5 MHz. A speed grade names its own period in CORE_PERIOD_NS: its make targets pass it to the
# flow, and its sign-off configuration gives it to each mode as a variable. Every bound of one core period reads it here.
if {[info exists ::env(CORE_PERIOD_NS)]} {
  set core_period $::env(CORE_PERIOD_NS)
} else {
  set core_period 11.428
}

# core clock
if {$scan_shift} {
  set clk_period 40.0
} else {
  set clk_period $core_period
}
create_clock -name clk -period $clk_period [get_ports clk]

# sample clock
if {$scan_shift} {
  set smp_clk_period 40.0
} else {
  set smp_clk_period 20.0
}
create_clock -name smp_clk -period $smp_clk_period [get_ports smp_clk]

# tap clock
create_clock -name tck -period 100.0 [get_ports tck]

# forwarded llr clock
create_generated_clock -name llr_clk -source [get_ports clk] -divide_by 1 [get_ports llr_clk]

# clocks are propagated once the flow has built the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# crossings
set crossing_bound [expr {min($clk_period, $smp_clk_period)}]
# the sample FIFO's Gray pointers and reset handshake cross here into synchronizers, so one period of the faster clock bounds the skew between pointer bits
set_max_delay -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks clk] $crossing_bound
# the synchronizers take care of hold
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks clk]
# the read pointer returns to the write side through synchronizers, bounded as in the other direction
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks smp_clk] $crossing_bound
# the synchronizers take care of hold
set_false_path -hold -from [get_clocks clk] -to [get_clocks smp_clk]
# test_mode, the MBIST request and the EXTEST input hold leave the TAP for the clk domain, where each is synchronized or static while the core runs, so one core period bounds them
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] $clk_period
# synchronized or static, so hold does not apply
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# the boundary register captures core outputs and BIST results only while they are static, so one core period bounds them
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] $clk_period
# the captured bits are static, so hold does not apply
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
# the EXTEST input hold reaches the sample receiver, which samples it while it is static
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks smp_clk] $smp_clk_period
# static while sampled, so hold does not apply
set_false_path -hold -from [get_clocks tck] -to [get_clocks smp_clk]
# the boundary register captures the sample port pins while the board holds them, so one sample period bounds them
set_max_delay -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks tck] $smp_clk_period
# the pins are held while captured, so hold does not apply
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks tck]
# in EXTEST the boundary register drives the LLR pins, which the board reads a TCK period later, so half a TCK period bounds them
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks llr_clk] 50.0
# read a TCK period later, so hold does not apply
set_false_path -hold -from [get_clocks tck] -to [get_clocks llr_clk]
