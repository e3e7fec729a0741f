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
read_sdc $::env(RXV_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# PARASITICS
# Before routing the wires are estimated from placement.
if {[llength [get_nets -quiet *]] > 0} {
  estimate_parasitics -placement
}

set report [open $::env(RXV_REPORT) w]
puts $report "database $::env(RXV_ODB)"
puts $report "corner $corner"
puts $report "wns [sta::worst_slack -max]"
puts $report "tns [sta::total_negative_slack -max]"
puts $report "hold_wns [sta::worst_slack -min]"
close $report

report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 1 -format end
report_checks -path_delay min -fields {slew cap fanout} -digits 1
