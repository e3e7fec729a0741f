# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(RXV_CORNER)

foreach vt {LVT SLVT} {
  foreach path [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*] {
    if {![string match *FAKE* $path]} {
      read_liberty $path
    }
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

read_db $::env(RXV_ODB)
set routed [expr {[info exists ::env(RXV_SPEF)] && $::env(RXV_SPEF) ne ""}]
if {$routed} {
  set ::clock_tree_built 1
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# PARASITICS
# Routed wires come from extraction and are read ahead of the SDC, whose port budgets count from
# the clock's mean arrival. Earlier wires are estimated from placement.
if {$routed} {
  read_spef $::env(RXV_SPEF)
  read_sdc $::env(RXV_SDC)
  set_propagated_clock [all_clocks]
  # the SDC's port loads are timed only once the wires are read again
  read_spef $::env(RXV_SPEF)
} else {
  read_sdc $::env(RXV_SDC)
  if {[llength [get_nets -quiet *]] > 0} {
    estimate_parasitics -placement
  }
}

set report [open $::env(RXV_REPORT) w]
puts $report "database $::env(RXV_ODB)"
puts $report "corner $corner"
puts $report "wns [sta::worst_slack -max]"
puts $report "tns [sta::total_negative_slack -max]"
puts $report "hold_wns [sta::worst_slack -min]"
puts $report "hold_tns [sta::total_negative_slack -min]"
puts $report "setup_violations [sta::endpoint_violation_count max]"
puts $report "hold_violations [sta::endpoint_violation_count min]"
puts $report "slew_violations [sta::max_slew_violation_count]"
puts $report "capacitance_violations [sta::max_capacitance_violation_count]"
close $report

report_check_types -max_slew -max_capacitance -violators

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 1 -format end
report_checks -path_delay min -fields {slew cap fanout} -digits 1
