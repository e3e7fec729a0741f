# Slew of every signal net at its driver and at its worst load, one corner, from a SPEF (RXV_SPEF) or,
# with RXV_SPEF empty, from the flow's placement estimates. Written as a table for
# flow/scripts/net_slews_compare.py, which sets one source against the other.
# RXV_ODB: database; RXV_MACROS: the flow's macros.mk; RXV_SDC: constraints; RXV_CORNER: SS, TT or FF;
# RXV_OUT: the table (net, loads, driver cell, driver slew ps, worst load slew ps, worst load pin).
set corner $::env(RXV_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach path [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*] {
    if {![string match *FAKE* $path]} { read_liberty $path }
  }
}
set macro_libs {}
set macro_list [open $::env(RXV_MACROS)]
foreach line [split [read $macro_list] \n] {
  if {[regexp {^MACRO_LIBS\s*=\s*(.*)$} $line -> macro_libs]} break
}
close $macro_list
if {![llength $macro_libs]} { error "no MACRO_LIBS in $::env(RXV_MACROS)" }
foreach path $macro_libs { read_liberty $path }

read_db $::env(RXV_ODB)
set ::clock_tree_built 1
read_sdc $::env(RXV_SDC)
if {$::env(RXV_SPEF) ne ""} {
  read_spef $::env(RXV_SPEF)
  set source "spef $::env(RXV_SPEF)"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set source "placement estimates"
}
set_propagated_clock [all_clocks]

set out [open $::env(RXV_OUT) w]
puts $out "# net_slews corner $corner, $source, database $::env(RXV_ODB)"
set written 0
foreach net [get_nets *] {
  set driver ""
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} { set driver $pin } else { lappend loads $pin }
  }
  if {$driver eq "" || ![llength $loads]} continue
  set worst 0.0
  set worst_pin ""
  foreach pin $loads {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
  }
  set cell [get_property [get_cells -of_objects $driver] ref_name]
  puts $out [join [list [get_full_name $net] [llength $loads] $cell [get_property $driver slew_max] $worst $worst_pin] \t]
  incr written
}
close $out
if {!$written} { error "net_slews: no net with a driver and a load" }
puts "net_slews $written nets written to $::env(RXV_OUT)"
