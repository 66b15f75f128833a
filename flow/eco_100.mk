# the 100 MHz grade's settings of the rounds on the routed database (ECO rounds, reopened nets, closing rounds, final
# stage); release 1.x runs each script with its default, and only these stages' stamps hash this file

# clk registers that the extraction clocks later than the earliest register by more than this (ns) leave the delay
# cells that the clock tree stage put in front of them, in the last ECO round (run g100-route-2: the LLR port
# registers' balancing cells made them 0.76 ns later than the earliest register on the extraction, against the
# clock specification's 0.6 ns skew)
export ECO_LATE_WINDOW = 0.45
