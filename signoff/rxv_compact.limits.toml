kind = "block"
kit = "asap7"
cells = 100000                  # ceiling, twice the planned 50,000 instances

[limits]
ir_drop_pct = 3                 # static drop per rail

[routing]
top_layer = "M7"                # signals on M1 to M7
top_supply_layer = "M9"         # M8 and M9 for power

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeregfile_128x64 = 2.5 }

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_pt"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

# CLOCKS, SCAN SHIFT
[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk_pt"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["clk_reg"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.150]

# PORT BUDGETS, FUNCTIONAL MODE
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["tx_*"]
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["ctx_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["pt_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# PORT BUDGETS, SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# DRIVERS AND LOADS, EVERY MODE
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# THROUGHPUT AND LATENCY, FROM THE BENCH'S FIGURE LINES
[[goal]]
figure = "bench_bytes_per_cycle"
min = 64

[[goal]]
figure = "bench_descriptors_per_cycle"
min = 1

[[goal]]
figure = "bench_max_latency_cycles"
max = 9

# OUTLINE OF THE COMPACT DERIVATIVE
# Release 1.1's core is 57% used (7,244 um2 of cells and 3,933 um2 of macros in 19,619 um2, run
# ecn_signoff_2), with its edge bands nearly empty. 15% less die area, H = 1.25 W, leaves about 67%.
[[goal]]
figure = "die_area_um2"
max = 17700

# POWER, NO MORE THAN RELEASE 1.1 ON THE SAME WORKLOAD (92.25 mW, run ecn_signoff_2)
[[goal]]
figure = "power_mw"
max = 92.25
