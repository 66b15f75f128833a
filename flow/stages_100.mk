# the 100 MHz grade's settings of the shared stage scripts; release 1.x runs each script with its default

# forwarded clock (clock tree stage): llr_clk is tapped one level above the leaf that clocks the LLR output register
# nearest its pad, with its buffer beside that leaf's driver, so that the buffer stands at the leaf's depth and the
# tree's delay is common to clock and data up to there; delay cells in front of each data pad set the offset of the
# data after llr_clk at the pins
export LLR_TAP_LEVELS = 1
export LLR_TAP_NEAR_PAD = 1
export LLR_DELAY_CELLS = 2

# SRAM read (clock tree stage): each macro's read registers are clocked at least this much after its A_CLK at the slow
# corner, since A_DOUT comes 9.05 ns after A_CLK there and the read path has no logic to pipeline
export SRAM_LEAD_MIN = 0.6

# spare cells (scan stage): more muxes and one antenna diode a group, groups in the east strip beside the LLR output
# registers too, and the spare flops as scan flops on the chains, clocked from the tree and with their reset held off
export SPARE_MUXES = 6
export SPARE_DIODES = 1
export SPARE_EAST_GROUPS = 2
export SPARE_SCAN_FLOPS = 1

# the floorplan check holds every control unit's registers within this distance of a spare mux (Manhattan, um), and
# asks for as many spare muxes within it of the sequencer as ECO 1 used there (22); release 1.x only reports both
export SPARE_REACH_UM = 300
export SPARE_MUXES_NEAR_SEQUENCER = 22
