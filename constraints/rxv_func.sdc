# CLOCKS
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_pt -period 1250 [get_ports clk_pt]
create_clock -name clk_reg -period 5000 [get_ports clk_reg]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_pt]
set_clock_uncertainty -setup 150 [get_clocks clk_reg]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_pt clk_reg}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DRIVERS AND LOADS
# The hand-off timing views are written without the driver, since the model would count it into every arc.
if {![info exists ::env(RXV_VIEW)]} { set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs] }
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have only a typical view, so they carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# PORT BUDGETS
# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl

# clk_core: receive stream
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 400 [get_ports {rx_valid rx_data[*] rx_seg_start[*] rx_seg_end[*] rx_seg_bytes[*]}]
set_input_delay {*}$core -min 0 [get_ports {rx_valid rx_data[*] rx_seg_start[*] rx_seg_end[*] rx_seg_bytes[*]}]

# clk_core: validated stream
set_output_delay {*}$core -max 450 [get_ports {tx_valid tx_data[*] tx_seg_start[*] tx_seg_end[*] tx_seg_bytes[*] tx_seg_verdict[*]}]
set_output_delay {*}$core -min 0 [get_ports {tx_valid tx_data[*] tx_seg_start[*] tx_seg_end[*] tx_seg_bytes[*] tx_seg_verdict[*]}]

# clk_core: descriptor queue
set_input_delay {*}$core -max 500 [get_ports desc_ready]
set_input_delay {*}$core -min 0 [get_ports desc_ready]
set_output_delay {*}$core -max 500 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {desc_valid desc_data[*]}]

# clk_core: context load
set_input_delay {*}$core -max 500 [get_ports {ctx_valid ctx_index[*] ctx_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {ctx_valid ctx_index[*] ctx_data[*]}]
set_output_delay {*}$core -max 500 [get_ports ctx_ready]
set_output_delay {*}$core -min 0 [get_ports ctx_ready]

# clk_pt: pass-through bus
set pt [at_mean_arrival clk_pt]
set_input_delay {*}$pt -max 625 [get_ports {pt_in[*]}]
set_input_delay {*}$pt -min 0 [get_ports {pt_in[*]}]
set_output_delay {*}$pt -max 625 [get_ports {pt_out[*]}]
set_output_delay {*}$pt -min 0 [get_ports {pt_out[*]}]

# clk_reg: register port
set reg [at_mean_arrival clk_reg]
set_input_delay {*}$reg -max 2500 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg -max 2500 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg -min 0 [get_ports {reg_ack reg_rdata[*]}]

# test: each scan port against the clock of its own chain, half a period
if {[info exists ::env(RXV_SDC)]} {
  source [file join [file dirname $::env(RXV_SDC)] scan_ports.tcl]
} else {
  source constraints/scan_ports.tcl
}
foreach {port clock} [scan_port_clocks] {
  set half [expr {[get_property [get_clocks $clock] period] / 2}]
  if {[get_property [get_ports $port] direction] eq "input"} {
    set_input_delay {*}[at_mean_arrival $clock] -max $half [get_ports $port]
    set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports $port]
  } else {
    set_output_delay {*}[at_mean_arrival $clock] -max $half [get_ports $port]
    set_output_delay {*}[at_mean_arrival $clock] -min 0 [get_ports $port]
  }
}

# ASYNCHRONOUS INPUTS
# Each reset pin enters only two-flop reset_sync instances: rst_core_n those of clk_core and, in the
# register bridge, clk_reg. Bounded to one period of the faster clock it reaches.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
# rst_pt_n: into the clk_pt reset_sync only, one clk_pt period
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_pt_n]
set_false_path -hold -from [get_ports rst_pt_n]
# rst_reg_n: into the clk_reg reset_sync and, in the register bridge, a clk_core one; one clk_core period
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]

# scan_en and scan_mode stay low in this mode and reach registers of every domain, so they are
# bounded to the fastest period instead of being timed against one clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {scan_en scan_mode}]
# scan_en, scan_mode: static in this mode, no hold requirement
set_false_path -hold -from [get_ports {scan_en scan_mode}]

# CLOCK CROSSINGS
# Register bridge, clk_reg to clk_core: the request level (into u_req_sync) and the operation and
# counter index, which stay stable while the request is in flight. Bounded to one clk_core period.
set_max_delay 1000 -ignore_clock_latency -from [get_pins {u_reg_bridge.request_q*/CLK u_reg_bridge.operation_q*/CLK u_reg_bridge.index_q*/CLK}] -to [get_clocks clk_core]
# request, operation, index: qualified crossing, hold is not a requirement
set_false_path -hold -from [get_pins {u_reg_bridge.request_q*/CLK u_reg_bridge.operation_q*/CLK u_reg_bridge.index_q*/CLK}] -to [get_clocks clk_core]
# Register bridge, clk_core to clk_reg: the acknowledge level (into u_ack_sync) and the read data,
# held until the request drops. Bounded to one clk_core period.
set_max_delay 1000 -ignore_clock_latency -from [get_pins {u_reg_bridge.acknowledge_q*/CLK u_reg_bridge.read_data_q*/CLK}] -to [get_clocks clk_reg]
# acknowledge, read data: qualified crossing, hold is not a requirement
set_false_path -hold -from [get_pins {u_reg_bridge.acknowledge_q*/CLK u_reg_bridge.read_data_q*/CLK}] -to [get_clocks clk_reg]
