set corner [expr {[info exists ::env(SHIFT_CORNER)] ? $::env(SHIFT_CORNER) : "?"}]

proc fail {reason} {
  puts "FAIL check-shift-hold $::corner $reason"
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Every read goes through here, so that an STA error ends the check instead of the session.
proc checked {what script} {
  if {[catch {uplevel 1 $script} message]} {
    fail "$what: [lindex [split $message \n] 0]"
  }
}

# SETTINGS
if {$corner ni {SS FF}} {
  fail "SHIFT_CORNER must be SS or FF"
}
set odb_file [env_or SHIFT_ODB ""]
if {$odb_file eq ""} {
  fail "no database given (SHIFT_ODB)"
}
set sdc_file [env_or SHIFT_SDC constraints/rxv_shift.sdc]
set spef_file [env_or SHIFT_SPEF ""]
set out_dir [env_or SHIFT_OUT build/checks/shift-hold]
set macro_list [env_or SHIFT_MACRO_LIST build/flow/tech/macros.mk]
set platform_dir [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7

foreach file [list $odb_file $sdc_file $macro_list] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
file mkdir $out_dir

# LIBRARIES
# The kit's Liberty has timing groups on output pins, which OpenSTA skips with a warning each.
suppress_message STA 1212

set libraries {}
foreach vt {LVT SLVT} {
  set found {}
  foreach path [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]] {
    if {![string match *FAKE* $path]} {
      lappend found $path
    }
  }
  if {![llength $found]} {
    fail "no $vt Liberty for $corner in $platform_dir/lib/NLDM"
  }
  lappend libraries {*}$found
}

set channel [open $macro_list r]
set macro_libraries {}
while {[gets $channel line] >= 0} {
  regexp {^MACRO_LIBS\s*=\s*(.*)$} $line -> macro_libraries
}
close $channel
if {![llength $macro_libraries]} {
  fail "no MACRO_LIBS in $macro_list"
}
lappend libraries {*}$macro_libraries

foreach path $libraries {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  checked "read_liberty $path" {
    read_liberty $path
  }
}
puts "shift-hold $corner libraries [llength $libraries]"

# DATABASE
checked "read_db $odb_file" {
  read_db $odb_file
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  fail "$odb_file holds no placed block"
}

# Fill, tap and decap cells carry only supply pins and have no Liberty.
set without_timing {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins && ![llength [get_lib_cells -quiet */[$master getName]]]} {
      lappend without_timing [$master getName]
    }
  }
}
set used_without_timing {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $without_timing && $name ni $used_without_timing} {
    lappend used_without_timing $name
  }
}
if {[llength $used_without_timing]} {
  fail "no Liberty for [join [lrange $used_without_timing 0 9] {, }]"
}
puts "shift-hold $corner database $odb_file, [llength [$block getInsts]] instances"

# PARASITICS
source $platform_dir/setRC.tcl

set placement_only [expr {[env_or SHIFT_PARASITICS extracted] eq "placement"}]
if {$placement_only} {
  if {$spef_file ne ""} {
    fail "SHIFT_SPEF and SHIFT_PARASITICS=placement exclude each other"
  }
  set parasitics "estimated from placement"
} elseif {$spef_file ne ""} {
  if {![file readable $spef_file]} {
    fail "cannot read $spef_file"
  }
  set parasitics "read from $spef_file"
} else {
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {$routed == 0} {
    fail "$odb_file has no routed wires to extract"
  }
  set rules $platform_dir/rcx_patterns.rules
  if {![file readable $rules]} {
    fail "cannot read $rules"
  }
  set spef_file $out_dir/$corner.spef
  file delete $spef_file
  checked "extract_parasitics" {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $spef_file
  }
  if {![file exists $spef_file] || [file size $spef_file] == 0} {
    fail "extraction wrote no $spef_file"
  }
  set parasitics "extracted with [file tail $rules] from $routed routed nets into $spef_file"
}

proc load_parasitics {} {
  if {$::placement_only} {
    checked "estimate_parasitics" {
      estimate_parasitics -placement
    }
    return
  }
  # Names in the netlist hold dots, so the SPEF is read with its own divider and the STA's is put back.
  set divider /
  set channel [open $::spef_file r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
  }
  close $channel
  checked "read_spef $::spef_file" {
    sta::set_path_divider $divider
    read_spef $::spef_file
    sta::set_path_divider /
  }
}

load_parasitics
puts "shift-hold $corner parasitics $parasitics"

# CONSTRAINTS
# Shift mode as the flow sees it: the SDC's case analysis and view switches are cleared, so that
# scan_en and scan_mode stay free and the clock gates pass edges.
unset -nocomplain ::SCAN_CASE ::env(SCAN_CASE) ::env(RXV_VIEW)
set ::clock_tree_built 1

set derates {}
proc note_derate {command operation} {
  lappend ::derates [lrange $command 1 end]
}
trace add execution set_timing_derate enter note_derate

utl::teeStringBegin
set status [catch {read_sdc $sdc_file} message]
set sdc_log [utl::teeStringEnd]
trace remove execution set_timing_derate enter note_derate
if {$status} {
  fail "read_sdc $sdc_file: [lindex [split $message \n] 0]"
}
set sdc_warnings [regexp -all -line {^\[(WARNING|ERROR) STA-} $sdc_log]
if {$sdc_warnings} {
  fail "$sdc_warnings STA warnings while reading $sdc_file"
}

set clocks [all_clocks]
if {![llength $clocks]} {
  fail "$sdc_file defines no clock"
}
set_propagated_clock $clocks
set_operating_conditions -analysis_type on_chip_variation
set clock_names {}
foreach clock $clocks {
  lappend clock_names [get_name $clock]
}
puts "shift-hold $corner constraints $sdc_file, clocks [join $clock_names {, }]"

# The 5% derate must cover cells and nets, early and late, whatever the macros get on top.
foreach kind {cell net} {
  set late 1.0
  set early 1.0
  foreach call $derates {
    set words [lsearch -all -inline -not -glob $call -*]
    if {[llength $words] != 1} continue
    if {"-${kind}_delay" ni $call && ("-cell_delay" in $call || "-net_delay" in $call)} continue
    set value [lindex $words 0]
    if {"-late" in $call || "-early" ni $call} {
      set late [expr {max($late, $value)}]
    }
    if {"-early" in $call || "-late" ni $call} {
      set early [expr {min($early, $value)}]
    }
  }
  if {$late < 1.05 || $early > 0.95} {
    fail "derate on ${kind}s is late $late, early $early, short of 5%"
  }
  puts "shift-hold $corner derate on ${kind}s late $late early $early"
}

load_parasitics

sta::redirect_string_begin
set status [catch {report_parasitic_annotation -report_unannotated} message]
set annotation [sta::redirect_string_end]
if {$status} {
  fail "report_parasitic_annotation: $message"
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "cannot parse report_parasitic_annotation: [string trim $annotation]"
}

# Unused inputs and unread macro outputs drive nets without loads, which have no wire to annotate.
set listed 0
set dangling 0
set missing {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
  incr listed
  set pin [get_pins -quiet $name]
  set port [$block findBTerm $name]
  if {[llength $pin]} {
    set net [[sta::sta_to_db_pin $pin] getNet]
  } elseif {$port ne "NULL"} {
    set net [$port getNet]
  } else {
    fail "report_parasitic_annotation names $name, which is no pin or port"
  }
  set loads 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        incr loads
      }
    }
  }
  if {$loads} {
    lappend missing $name
  } else {
    incr dangling
  }
}
if {$listed != $unannotated + $partial} {
  fail "report_parasitic_annotation counts [expr {$unannotated + $partial}] drivers and lists $listed"
}
puts "shift-hold $corner parasitics missing on [llength $missing] driven nets, $dangling drivers without loads left out"
foreach name [lrange $missing 0 9] {
  puts "  no parasitics: $name"
}
if {[llength $missing]} {
  fail "[llength $missing] driven nets without parasitics"
}

# CLOCKED SCAN FLOPS
source [file join [file dirname [info script]] rising_clock.tcl]

set scan_flops [get_cells -quiet -hierarchical * -filter "ref_name =~ SDFH*"]
if {![llength $scan_flops]} {
  fail "no scan flops (SDFH*) in $odb_file"
}
checked "timing update" {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
}
checked "clock arrivals" {
  set unclocked [no_rising_clock [get_pins -of_objects $scan_flops -filter "lib_pin_name == CLK"]]
}
set gates [get_cells -quiet -hierarchical * -filter "ref_name =~ ICG*"]
checked "clock arrivals" {
  set gates_stopped [no_rising_clock [get_pins -quiet -of_objects $gates -filter "lib_pin_name == GCLK"]]
}
puts "shift-hold $corner scan flops [llength $scan_flops], with no clock at CLK [llength $unclocked]"
foreach pin [lrange $unclocked 0 9] {
  puts "  no clock: [get_full_name $pin]"
}
puts "shift-hold $corner clock gates [llength $gates], passing no clock [llength $gates_stopped]"
foreach pin $gates_stopped {
  puts "  no clock: [get_full_name $pin]"
}

# SLACK
set problems {}
foreach {mode side} {setup max hold min} {
  checked "$mode timing" {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    set violations [sta::endpoint_violation_count $side]
  }
  if {abs($worst) > 1e20} {
    fail "no $mode paths are timed"
  }
  set worst_ps [expr {$worst * 1e12}]
  set total_ps [expr {$total * 1e12}]
  puts [format "shift-hold %s %s WNS %.1f ps TNS %.1f ps" $corner $mode $worst_ps $total_ps]
  puts "shift-hold $corner $mode violating endpoints $violations"
  if {$worst < 0} {
    lappend problems [format "%s WNS %.1f ps at %d endpoints" $mode $worst_ps $violations]
    checked "$mode violations" {
      set by_pin [dict create]
      foreach path [find_timing_paths -path_delay $side -slack_max 0 -group_path_count $violations -endpoint_path_count 1] {
        set endpoint [get_property $path endpoint]
        if {[get_property $endpoint is_port]} {
          dict incr by_pin port
        } else {
          dict incr by_pin [get_property $endpoint lib_pin_name]
        }
      }
    }
    set counts {}
    foreach {pin count} [lsort -stride 2 -index 1 -integer -decreasing $by_pin] {
      lappend counts "$pin $count"
    }
    puts "shift-hold $corner $mode violations by endpoint pin: [join $counts {, }]"
  }
}

# WORST PATHS
foreach side {min max} {
  checked "report_checks -path_delay $side" {
    report_checks -path_delay $side -group_path_count 5 -format end
    report_checks -path_delay $side -fields {slew cap fanout} -digits 1
  }
}

# VERDICT
if {[llength $unclocked]} {
  lappend problems "[llength $unclocked] scan flops with no clock"
}
if {[llength $gates_stopped]} {
  lappend problems "[llength $gates_stopped] clock gates passing no clock"
}
if {[llength $problems]} {
  fail [join $problems {, }]
}
puts "PASS check-shift-hold $corner"
exit 0
