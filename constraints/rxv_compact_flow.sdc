# Release 1.2's flow constraints (flow/compact/config.mk): the functional constraints, with hold from
# scan_en and scan_mode timed as the shift constraints time it with both free. The flow repairs hold
# in one mode only, and in functional use both ports are static, so rxv_func.sdc makes their hold
# false. In shift, scan_en changes between shift and capture, and its paths to the scan flops' SE pins
# must hold against each domain's clock. Sign-off and the project's checks read rxv_func.sdc and
# rxv_shift.sdc themselves; only the flow reads this file.
if {[info exists ::env(RXV_SDC)]} {
  source [file join [file dirname $::env(RXV_SDC)] rxv_func.sdc]
} else {
  source constraints/rxv_func.sdc
}

# TEST PORTS
# Hold as in rxv_shift.sdc with scan_en free: no earlier than the mean clock arrival of the domain
# that captures, and each domain against its own clock only. Setup keeps rxv_func.sdc's bound of one
# clk_core period from time zero, which needs a maximum arrival without a clock: with the clocked
# minimum ones alone OpenSTA finds no setup path from either port, and the flow of compact_6b then
# chained the buffers of scan_en 22 deep (2.5 ns against that bound).
unset_path_exceptions -hold -from [get_ports {scan_en scan_mode}]
foreach clock {clk_core clk_pt clk_reg} {
  set_input_delay {*}[at_mean_arrival $clock] -min 0 -add_delay [get_ports {scan_en scan_mode}]
}
# scan_en, scan_mode: setup from time zero, as in rxv_func.sdc
set_input_delay -max 0 -add_delay [get_ports {scan_en scan_mode}]
foreach launch {clk_core clk_pt clk_reg} {
  foreach capture {clk_core clk_pt clk_reg} {
    if {$launch ne $capture} {
      # scan_en, scan_mode: hold against the capturing domain's clock only, as in shift
      set_false_path -hold -from [get_clocks $launch] -through [get_ports {scan_en scan_mode}] -to [get_clocks $capture]
    }
  }
}
