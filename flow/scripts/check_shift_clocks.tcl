set folder $::env(CHECK_DIR)

set problems 0

proc problem {text} {
  incr ::problems
  puts "problem: rxv_top_shift.sdc: $text"
}

proc stop {text} {
  problem $text
  exit 1
}

# Each read ends the check with its first line of error.
proc checked {what script} {
  if {[catch {uplevel 1 $script} message]} {
    stop "$what: [lindex [split $message \n] 0]"
  }
}

# LIBRARIES
# The kit's Liberty has timing groups on output pins, which OpenSTA skips with a warning each.
suppress_msg 1212

if {![info exists ::env(FLOW_HOME)]} {
  stop "not timed, FLOW_HOME is not set"
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {LVT SLVT} {
  set found {}
  foreach path [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
    if {![string match *FAKE* $path]} {
      lappend found $path
    }
  }
  if {![llength $found]} {
    stop "not timed, no $vt Liberty for SS in $lib_dir"
  }
  lappend libraries {*}$found
}

# Macro views as the flow found them in the kit
set macro_count 0
if {[info exists ::env(CHECK_MACROS)]} {
  set macro_list $::env(CHECK_MACROS)
  if {![file readable $macro_list]} {
    stop "not timed, cannot read $macro_list"
  }
  set channel [open $macro_list]
  set macro_libraries {}
  while {[gets $channel line] >= 0} {
    regexp {^MACRO_LIBS\s*=\s*(.*)$} $line -> macro_libraries
  }
  close $channel
  if {![llength $macro_libraries]} {
    stop "not timed, no MACRO_LIBS in $macro_list"
  }
  lappend libraries {*}$macro_libraries
  set macro_count [llength $macro_libraries]
}

foreach path $libraries {
  checked "read_liberty $path" {
    read_liberty $path
  }
}
puts "shift-clocks libraries [llength $libraries], $macro_count of them macros"

# NETLIST
set netlist $folder/rxv_top.v
if {![file exists $netlist] || [file size $netlist] == 0} {
  stop "not timed, rxv_top.v is missing or empty"
}
checked "read_verilog rxv_top.v" {
  read_verilog $netlist
}
checked "link_design rxv_top" {
  link_design rxv_top
}

# OpenSTA links a cell it has no Liberty for as an empty box, with only a warning.
set cells [get_cells *]
set masters {}
foreach cell $cells {
  dict lappend masters [get_property $cell ref_name] [get_full_name $cell]
}
set without_timing {}
dict for {master names} $masters {
  if {![llength [get_lib_cells -quiet */$master]]} {
    lappend without_timing $master
  }
}
if {[llength $without_timing]} {
  stop "not timed, no Liberty for [join [lrange $without_timing 0 4] {, }] in rxv_top.v"
}
puts "shift-clocks netlist rxv_top.v, [llength $cells] instances"

# CONSTRAINTS
sta::redirect_string_begin
set status [catch {read_sdc $folder/rxv_top_shift.sdc} message]
set sdc_log [sta::redirect_string_end]
if {$status} {
  stop "read_sdc: [lindex [split $message \n] 0]"
}
set warnings [regexp -all -inline -line {^(?:Warning|Error)\M.*$} $sdc_log]
if {[llength $warnings]} {
  stop "[llength $warnings] warnings while reading it on rxv_top.v, first: [lindex $warnings 0]"
}

# SCAN FLOPS
# Every SDF cell, and every flop of the chain order file, by its register clock pin. Names are
# compared without escapes, which the database and the Verilog reader place differently.
set flop_names {}
foreach master [dict keys $masters SDF*] {
  foreach name [dict get $masters $master] {
    dict set flop_names [string map {\\ {}} $name] $name
  }
}
set chain_file $folder/rxv_top_scan_chains.txt
set chain_flops 0
if {[file exists $chain_file]} {
  set netlist_names {}
  foreach cell $cells {
    set name [get_full_name $cell]
    dict set netlist_names [string map {\\ {}} $name] $name
  }
  set absent {}
  set channel [open $chain_file]
  while {[gets $channel line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set name [string map {\\ {}} [lindex [regexp -all -inline {\S+} $line] 3]]
    incr chain_flops
    if {[dict exists $netlist_names $name]} {
      dict set flop_names $name [dict get $netlist_names $name]
    } else {
      lappend absent $name
    }
  }
  close $channel
  if {[llength $absent]} {
    problem "[llength $absent] flops of rxv_top_scan_chains.txt not in rxv_top.v, first [lindex $absent 0]"
  }
}
if {![dict size $flop_names]} {
  stop "no scan flop in rxv_top.v"
}

set clock_pins {}
set flops_without_clock_pin {}
dict for {key name} $flop_names {
  set pins [get_pins -quiet -of_objects [get_cells $name] -filter "is_register_clock"]
  if {[llength $pins]} {
    lappend clock_pins {*}$pins
  } else {
    lappend flops_without_clock_pin $name
  }
}
if {[llength $flops_without_clock_pin]} {
  problem "[llength $flops_without_clock_pin] scan flops without a clock pin, first [lindex $flops_without_clock_pin 0]"
}

# CLOCKED SCAN FLOPS
source [file join [file dirname [info script]] .. .. scripts rising_clock.tcl]
checked "timing update" {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
}
set unclocked {}
foreach pin [no_rising_clock $clock_pins] {
  lappend unclocked [get_full_name [get_cells -of_objects $pin]]
}
puts "shift-clocks scan flops [dict size $flop_names] ($chain_flops in the chain order), with no clock [llength $unclocked]"
foreach name [lrange $unclocked 0 9] {
  puts "shift-clocks no clock: $name"
}
if {[llength $unclocked]} {
  problem "[llength $unclocked] of [llength $clock_pins] scan flops with no clock at their clock pin, first [join [lrange $unclocked 0 2] {, }]"
}

# SCAN PORTS
# A scan port is timed when a path with a clock at both ends starts or ends on it.
set ports [get_ports -quiet {scan_in* scan_out*}]
set untimed {}
foreach port $ports {
  set end [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach side {min max} {
    if {![llength [find_timing_paths $end $port -path_delay $side]]} {
      lappend untimed [get_full_name $port]
      break
    }
  }
}
puts "shift-clocks scan ports [llength $ports], untimed [llength $untimed]"
if {![llength $ports]} {
  problem "no scan_in or scan_out port in rxv_top.v"
} elseif {[llength $untimed]} {
  problem "[llength $untimed] of [llength $ports] scan ports on no timed path, first [join [lrange $untimed 0 2] {, }]"
}

puts "shift-clocks done, $problems problems"
exit [expr {$problems > 0}]
