set scan_shift 0
source constraints/clocks.sdc

# test and bist controls
set test_controls [get_pins {u_core.u_clk_rst.u_test_mode_buf/X u_core.u_clk_rst.u_scan_enable/X u_core.u_mbist.u_bist_enable/X}]
# test_mode, the scan enable and the BIST enable are constant in every sign-off mode and change only when a test starts. The flow leaves them free, so that placement repair buffers their nets, and bounds them to one shift period.
set_max_delay -ignore_clock_latency -through $test_controls 40.0
# they settle before the test's first clock, so hold does not apply
set_false_path -hold -through $test_controls

source constraints/ports.sdc
source constraints/data_ports.sdc

# scan tails
# With the scan enable free, the sample clock's chain reaches llr_data through its output mux. That path exists only while shifting, so the flow bounds it as the shift mode does.
set_max_delay -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks llr_clk] 20.0
# the tester strobes the chain outputs late in the shift period, so hold does not apply
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks llr_clk]
source constraints/ocv.sdc
