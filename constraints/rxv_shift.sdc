# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_pt -period 10000 [get_ports clk_pt]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_pt]
set_clock_uncertainty -setup 150 [get_clocks clk_reg]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_pt clk_reg}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# CASE ANALYSIS
# The flow leaves scan_en and scan_mode free, so that it sees the clock gates pass edges and repairs
# hold behind them. Sign-off sets SCAN_CASE to 1, which holds both at 1.
set scan_case 0
if {[info exists ::SCAN_CASE]} {
  set scan_case $::SCAN_CASE
} elseif {[info exists ::env(SCAN_CASE)]} {
  set scan_case $::env(SCAN_CASE)
}
if {$scan_case} {
  # Shift as on the tester: scan flops take SI, and scan_mode holds the synchronized resets inactive.
  set_case_analysis 1 [get_ports scan_en]
  # scan_mode is 1 throughout the test
  set_case_analysis 1 [get_ports scan_mode]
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
# Every port has 5 ns outside the block in this mode, counted from the mean clock arrival.
source /opt/signoff/sdc.tcl

# clk_core: receive stream, validated stream, descriptor queue, context load
set core [at_mean_arrival clk_core]
set core_inputs [get_ports {rx_valid rx_data[*] rx_seg_start[*] rx_seg_end[*] rx_seg_bytes[*] desc_ready ctx_valid ctx_index[*] ctx_data[*]}]
set core_outputs [get_ports {tx_valid tx_data[*] tx_seg_start[*] tx_seg_end[*] tx_seg_bytes[*] tx_seg_verdict[*] desc_valid desc_data[*] ctx_ready}]
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# clk_pt: pass-through bus
set pt [at_mean_arrival clk_pt]
set_input_delay {*}$pt -max 5000 [get_ports {pt_in[*]}]
set_input_delay {*}$pt -min 0 [get_ports {pt_in[*]}]
set_output_delay {*}$pt -max 5000 [get_ports {pt_out[*]}]
set_output_delay {*}$pt -min 0 [get_ports {pt_out[*]}]

# clk_reg: register port
set reg [at_mean_arrival clk_reg]
set_input_delay {*}$reg -max 5000 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg -max 5000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg -min 0 [get_ports {reg_ack reg_rdata[*]}]

# test: scan_en and scan_mode reach every domain, so they are timed against each clock;
# each scan port against the clock of its own chain
if {!$scan_case} {
  foreach clock {clk_core clk_pt clk_reg} {
    set_input_delay {*}[at_mean_arrival $clock] -max 5000 -add_delay [get_ports {scan_en scan_mode}]
    set_input_delay {*}[at_mean_arrival $clock] -min 0 -add_delay [get_ports {scan_en scan_mode}]
  }
  # Each domain's budget counts from its own clock, so a launch against one clock is not timed into
  # the registers of another. Their trees differ by over 200 ps, which no tester edge relates.
  foreach launch {clk_core clk_pt clk_reg} {
    foreach capture {clk_core clk_pt clk_reg} {
      if {$launch ne $capture} {
        # scan_en, scan_mode: budget of the capturing domain only
        set_false_path -from [get_clocks $launch] -through [get_ports {scan_en scan_mode}] -to [get_clocks $capture]
      }
    }
  }
}
if {[info exists ::env(RXV_SDC)]} {
  source [file join [file dirname $::env(RXV_SDC)] scan_ports.tcl]
} else {
  source constraints/scan_ports.tcl
}
foreach {port clock} [scan_port_clocks] {
  if {[get_property [get_ports $port] direction] eq "input"} {
    set_input_delay {*}[at_mean_arrival $clock] -max 5000 [get_ports $port]
    set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports $port]
  } else {
    set_output_delay {*}[at_mean_arrival $clock] -max 5000 [get_ports $port]
    set_output_delay {*}[at_mean_arrival $clock] -min 0 [get_ports $port]
  }
}

# ASYNCHRONOUS INPUTS
# Each reset pin enters only two-flop reset_sync instances: rst_core_n those of clk_core and, in the
# register bridge, clk_reg. Bounded to one functional period of the faster clock it reaches.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
# rst_pt_n: into the clk_pt reset_sync only, one functional clk_pt period
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_pt_n]
set_false_path -hold -from [get_ports rst_pt_n]
# rst_reg_n: into the clk_reg reset_sync and, in the register bridge, a clk_core one; one clk_core period
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]

# CLOCK CROSSINGS
# The register bridge keeps its functional bounds, since shift changes no wire.
# clk_reg to clk_core: request level, operation and counter index, one clk_core period.
set_max_delay 1000 -ignore_clock_latency -from [get_pins {u_reg_bridge.request_q*/CLK u_reg_bridge.operation_q*/CLK u_reg_bridge.index_q*/CLK}] -to [get_clocks clk_core]
# request, operation, index: qualified crossing, hold is not a requirement
set_false_path -hold -from [get_pins {u_reg_bridge.request_q*/CLK u_reg_bridge.operation_q*/CLK u_reg_bridge.index_q*/CLK}] -to [get_clocks clk_core]
# clk_core to clk_reg: acknowledge level and read data, one clk_core period.
set_max_delay 1000 -ignore_clock_latency -from [get_pins {u_reg_bridge.acknowledge_q*/CLK u_reg_bridge.read_data_q*/CLK}] -to [get_clocks clk_reg]
# acknowledge, read data: qualified crossing, hold is not a requirement
set_false_path -hold -from [get_pins {u_reg_bridge.acknowledge_q*/CLK u_reg_bridge.read_data_q*/CLK}] -to [get_clocks clk_reg]
