current_design rxv_top
create_clock -name clk_core -period 1000.0000 [get_ports {clk_core}]
create_clock -name clk_pt -period 1250.0000 [get_ports {clk_pt}]
create_clock -name clk_reg -period 5000.0000 [get_ports {clk_reg}]
source constraints/scan_ports.tcl
set arrival_script /opt/signoff/sdc.tcl
set_input_delay 400.0000 -clock [get_clocks {clk_core}] -max [get_ports {data[0]}]
set_output_delay 450.0000 -clock [get_clocks {clk_core}] -max [get_ports {data[1]}]
proc at_mean_arrival {clock} { return [list -clock $clock] }
