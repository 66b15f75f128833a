# sample port
set sample_inputs [get_ports {smp_valid smp_start smp_i[*] smp_q[*]}]
set_input_delay -clock smp_clk -max 9.0 $sample_inputs
set_input_delay -clock smp_clk -min 2.0 $sample_inputs
# The sample pads also feed the scan inputs of the chain heads, which only load data with the scan enable high. This mode holds it low, so the chain heads are bounded to half a shift period and not to the crossing bound.
set_max_delay -ignore_clock_latency -from $sample_inputs -to [get_pins -hierarchical */SCD] 20.0

# llr port
set llr_outputs [get_ports {llr_valid llr_last llr_data[*]}]
set_output_delay -clock llr_clk -max 5.0 $llr_outputs
set_output_delay -clock llr_clk -min 0.0 $llr_outputs
