# CLOCKS
# clk_reg is left out, so the register bridge's scan flops see no clock.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_pt -period 10000 [get_ports clk_pt]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_pt]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_pt}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
