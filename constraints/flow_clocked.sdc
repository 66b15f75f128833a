# forwarded clock after the tree
# With both corners loaded, the timer gives llr_clk the slow corner's latency while the data paths take the fast corner's, so the flow's hold repair would chase a false miss on the LLR pins. Their offset is built by hand in the clock tree stage, and sign-off judges hold there one corner at a time.
set_false_path -hold -to [get_ports {llr_valid llr_last llr_data[*]}]
