# the 100 MHz grade's settings of the shared stage scripts; release 1.x runs each script with its default

# forwarded clock (clock tree stage): llr_clk is tapped from the leaf that clocks the LLR output register nearest its
# pad (one with a free place on its leaf), with its buffer beside that leaf's driver, so that the tree's delay is
# common to clock and data up to the leaf; a buf_16 drives every pad of the port, and three delay cells in front of
# each data pad's driver set the offset of the data after llr_clk at the pins (trials on the grade's tree:
# runs/g100-cts-1.rst)
export LLR_TAP_LEVELS = 0
export LLR_TAP_NEAR_PAD = 1
export LLR_DELAY_CELLS = 3
export LLR_PAD_DRIVER = sg13g2_buf_16
# the output registers are clocked within this window of the latest of them (slow corner, ns), so that the offset
# holds for every pin and the port's registers stay within sign-off's 300 ps of their mean
export LLR_PORT_BALANCE = 0.1

# SRAM read (clock tree stage): A_DOUT comes 9.05 ns after A_CLK at the slow corner and the read path has no logic to
# pipeline. A macro that the tree clocks later than SRAM_CLOCK_TAP (slow corner, ns) is clocked from a tree buffer
# nearer the pad through its own buf_16 repeaters (run g100-eco-1: the tree clocked two bank 0 macros at 2.26 ns
# through a leaf 1 mm away, while the registers' mass arrives at about 2.2 to 2.5 ns). The read registers are then
# clocked at least SRAM_LEAD_MIN after A_CLK, never past the latest other register (g100-eco-1's 1.0 ns lead of
# stacked delay cells closed the reads but put clk skew at 1.72 ns).
export SRAM_CLOCK_TAP = 1.5
export SRAM_LEAD_MIN = 0.5

# clock skew (clock tree stage): a delay cell for a whole leaf goes in front of the leaf's buf_16, not between it and
# the registers (g100-eco-1: a buf_2 driving a leaf gave 0.41 ns edges, and the ECO's added buffer made those
# registers the latest of the port)
export CTS_DELAY_AT_DRIVER = 1

# spare cells (scan stage): more muxes and one antenna diode a group, groups in the east strip beside the LLR output
# registers too, and the spare flops as scan flops on the chains, clocked from the tree and with their reset held off
export SPARE_MUXES = 6
export SPARE_DIODES = 1
export SPARE_EAST_GROUPS = 5
export SPARE_SCAN_FLOPS = 1

# the floorplan check holds every control unit's registers within this distance of a spare mux (Manhattan, um), and
# asks for as many spare muxes within it of the sequencer as ECO 1 used there (22); release 1.x only reports both
export SPARE_REACH_UM = 300
export SPARE_MUXES_NEAR_SEQUENCER = 22
