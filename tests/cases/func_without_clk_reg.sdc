# CLOCKS
# clk_reg is left out, so the register bridge's clk_reg flops see no clock.
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_pt -period 1250 [get_ports clk_pt]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_pt]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_pt}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
