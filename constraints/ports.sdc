# board
set_load 5.0 [all_outputs]
set_input_transition 1.0 [all_inputs]

# tap
set_input_delay -clock tck -max 40.0 [get_ports {tms tdi}]
set_input_delay -clock tck -min 0.0 [get_ports {tms tdi}]
set_output_delay -clock tck -max 40.0 [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]

# resets
# an asynchronous pin gets a zero delay on its synchronizer's clock, so that its set_max_delay has a start
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock tck 0.0 [get_ports trst_n]
# rst_n and trst_n assert asynchronously and are released through synchronizers, so only the wire to the clear pins is bounded, to one core period
set_max_delay -ignore_clock_latency -from [get_ports {rst_n trst_n}] $core_period
# release is synchronized, so hold does not apply
set_false_path -hold -from [get_ports {rst_n trst_n}]

# spi
set_input_delay -clock clk 0.0 [get_ports {spi_sclk spi_cs_n spi_mosi}]
# the SPI pins are oversampled through synchronizers in the clk domain, and 5 ns keeps the three within half a core period of each other
set_max_delay -ignore_clock_latency -from [get_ports {spi_sclk spi_cs_n spi_mosi}] 5.0
# the synchronizers take care of hold
set_false_path -hold -from [get_ports {spi_sclk spi_cs_n spi_mosi}]
# spi_miso is sampled on the SPI master's clock, which this chip never sees, so its register is bounded to one core period from the pin, far inside half an SPI period
set_max_delay -ignore_clock_latency -to [get_ports spi_miso] $core_period
# the master samples spi_miso half an SPI period after the register changes, so hold does not apply
set_false_path -hold -to [get_ports spi_miso]
