# The clock tree was built for M5 wires (pre_cts.tcl), so it is routed on M5 to M7.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-M7
