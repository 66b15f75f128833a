# forwarded clock after the tree
# With both corners loaded, the timer gives llr_clk the slow corner's latency up to its pad while the data paths take each corner's own, so setup and hold at the LLR pins read up to 2 ns wrong, and the flow's repair would chase misses that are not there. The offset is built by hand in the clock tree stage, flow/scripts/llr_port.tcl reports these pins one corner at a time, and sign-off judges them the same way.
set_false_path -to [get_ports {llr_valid llr_last llr_data[*]}]
