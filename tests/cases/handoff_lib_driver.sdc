current_design rxv_top
create_clock -name clk_core -period 1000.0000 [get_ports {clk_core}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin {Y} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {clk_core}]
set_load -pin_load 5.0000 [get_ports {data[1]}]
