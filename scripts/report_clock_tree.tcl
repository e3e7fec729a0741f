set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "?"}]

proc fail {reason} {
  puts "FAIL report-clock-tree $::corner $reason"
  exit 1
}

proc env_or {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

# Every read goes through here, so that an STA error ends the report instead of the session.
proc checked {what script} {
  if {[catch {uplevel 1 $script} message]} {
    fail "$what: [lindex [split $message \n] 0]"
  }
}

# SETTINGS
if {$corner ni {SS FF}} { fail "CLOCK_CORNER must be SS or FF" }
set odb_file [env_or CLOCK_ODB ""]
if {$odb_file eq ""} { fail "no database given (CLOCK_ODB)" }
set spef_file [env_or CLOCK_SPEF ""]
set placement_only [expr {[env_or CLOCK_PARASITICS extracted] eq "placement"}]
if {($spef_file eq "") != $placement_only} {
  fail "no SPEF given (CLOCK_SPEF), or one given with CLOCK_PARASITICS=placement"
}
set sdc_file [env_or CLOCK_SDC constraints/rxv_func.sdc]
set macro_list [env_or CLOCK_MACRO_LIST build/flow/tech/macros.mk]
set clock_names [env_or CLOCK_NAMES {clk_core clk_pt clk_reg}]
set platform_dir [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7

foreach file [concat $odb_file $spef_file $sdc_file $macro_list] {
  if {![file readable $file]} { fail "cannot read $file" }
}

# LIBRARIES
# The kit's Liberty has timing groups on output pins, which OpenSTA skips with a warning each.
suppress_message STA 1212

set libraries {}
foreach vt {LVT SLVT} {
  set found [lsearch -all -inline -not -glob \
    [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*]] *FAKE*]
  if {![llength $found]} { fail "no $vt Liberty for $corner in $platform_dir/lib/NLDM" }
  lappend libraries {*}$found
}
set macro_libraries {}
foreach line [split [read [set channel [open $macro_list r]]] \n] {
  regexp {^MACRO_LIBS\s*=\s*(.*)$} $line -> macro_libraries
}
close $channel
if {![llength $macro_libraries]} { fail "no MACRO_LIBS in $macro_list" }
foreach path [concat $libraries $macro_libraries] {
  checked "read_liberty $path" { read_liberty $path }
}

# DATABASE
checked "read_db $odb_file" { read_db $odb_file }
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} { fail "$odb_file holds no placed block" }

# Fill, tap and decap cells carry only supply pins and have no Liberty.
set seen [dict create]
set without_timing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $seen [$master getName]]} continue
  dict set seen [$master getName] 1
  set signals [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] { $mterm getSigType }] {POWER|GROUND}]
  if {[llength $signals] && ![llength [get_lib_cells -quiet */[$master getName]]]} {
    lappend without_timing [$master getName]
  }
}
if {[llength $without_timing]} { fail "no Liberty for [join [lrange $without_timing 0 9] {, }]" }

# PARASITICS AND CONSTRAINTS
# The SPEF is read ahead of the SDC, whose port budgets ask for the mean clock arrival, and again
# after it, because the timer keeps the nets' reduced models from the first read.
source $platform_dir/setRC.tcl

proc load_parasitics {} {
  if {$::placement_only} {
    checked "estimate_parasitics" { estimate_parasitics -placement }
    return
  }
  # Names in the netlist hold dots, so the SPEF is read with its own divider and the STA's is put back.
  set divider /
  regexp -line {^\*DIVIDER\s+(\S)} [read [set channel [open $::spef_file r]] 4000] -> divider
  close $channel
  checked "read_spef $::spef_file" {
    sta::set_path_divider $divider
    read_spef $::spef_file
    sta::set_path_divider /
  }
}

load_parasitics
set ::clock_tree_built 1
checked "read_sdc $sdc_file" { read_sdc $sdc_file }
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
load_parasitics
set parasitics [expr {$placement_only ? "estimated from placement" : "read from $spef_file"}]
puts "clock-tree $corner database $odb_file, constraints $sdc_file, parasitics $parasitics"

# Unused inputs, unread macro outputs and the tree's dummy loads drive no load, so they have no wire to annotate.
if {!$placement_only} {
  sta::redirect_string_begin
  set status [catch {report_parasitic_annotation -report_unannotated} message]
  set annotation [sta::redirect_string_end]
  if {$status || ![regexp {Found (\d+) unannotated drivers} $annotation]} {
    fail "cannot read report_parasitic_annotation: $message"
  }
  set missing {}
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    set port [$block findBTerm $name]
    set net [expr {[llength $pin] ? [[sta::sta_to_db_pin $pin] getNet] : $port eq "NULL" ? "NULL" : [$port getNet]}]
    if {$net eq "NULL"} continue
    set loads [concat [lsearch -all [lmap iterm [$net getITerms] { $iterm isInputSignal }] 1] \
                      [lsearch -all [lmap bterm [$net getBTerms] { $bterm getIoType }] OUTPUT]]
    if {[llength $loads]} { lappend missing $name }
  }
  puts "clock-tree $corner driven nets without parasitics [llength $missing]"
  if {[llength $missing]} { fail "[llength $missing] driven nets without parasitics: [join [lrange $missing 0 4] {, }]" }
}

# CLOCKS
set problems {}
foreach name $clock_names {
  set clock [sta::find_clock $name]
  if {$clock eq "NULL"} {
    lappend problems "clock $name not defined"
  } elseif {$name ni [lmap pin [$clock sources] { expr {[$pin is_top_level_port] ? [get_full_name $pin] : ""} }]} {
    lappend problems "clock $name has no port $name as its source"
  }
}

# SINKS
# A clock gate's clock pin is a branch of the tree, not a sink. Its output marks the gated branch.
set gate_outputs [dict create]
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical * -filter "ref_name =~ ICG*"] \
               -filter "direction == output"] {
  dict set gate_outputs $pin 1
}

# Registers that an input port reaches through logic, or that reach an output port. The clock,
# reset and scan ports are left out, because they reach every register of their domain.
set control_ports [concat $clock_names {rst_core_n rst_pt_n rst_reg_n scan_en scan_mode scan_in scan_out}]
set control_pattern [format {^(%s)(\[[0-9]+\])?$} [join $control_ports |]]
proc data_ports {ports} {
  lmap port $ports { if {[regexp $::control_pattern [get_full_name $port]]} continue; set port }
}

set port_cells [dict create]
checked "port registers" {
  set inputs [data_ports [all_inputs]]
  set outputs [data_ports [all_outputs]]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    if {![$pin is_top_level_port]} { dict set port_cells [get_full_name [$pin instance]] 1 }
  }
}
puts "clock-tree $corner data ports [llength $inputs] in, [llength $outputs] out, port registers [dict size $port_cells]"

# {"clock group" {{late early} ...}} in ps; a sink with two clocks is counted under each.
set groups [dict create]
set unclocked {}
checked "clock arrivals" {
  sta::worst_slack_cmd max
  foreach pin [all_registers -clock_pins] {
    set cell [$pin instance]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    set macro [[[sta::sta_to_db_inst $cell] getMaster] isBlock]
    set arrivals [dict create]
    set gated 0
    # Only a rise at the pin from the clock's rising edge counts, as every flop here is rising-edge.
    foreach side {max min} {
      set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name]} continue
        set time [expr {([$path arrival] - [[sta::find_clock $name] time rise]) * 1e12}]
        dict set arrivals $name $side [expr {[dict exists $arrivals $name $side]
          ? [tcl::mathfunc::$side $time [dict get $arrivals $name $side]] : $time}]
        foreach step [$path pins] { if {[dict exists $gate_outputs $step]} { set gated 1 } }
      }
      $paths finish
    }
    if {![dict size $arrivals]} { lappend unclocked [get_full_name $pin]; continue }
    if {$macro} {
      set kinds {all macros}
    } else {
      set kinds [list all registers [expr {$gated ? "gated" : "ungated"}]]
      if {[dict exists $port_cells [get_full_name $cell]]} { lappend kinds port }
    }
    dict for {name times} $arrivals {
      foreach kind $kinds {
        dict lappend groups "$name $kind" [list [dict get $times max] [dict get $times min]]
      }
    }
  }
}

# REPORT
proc statistics {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  format "min %.1f max %.1f mean %.1f skew %.1f" $low $high \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [expr {$high - $low}]
}

set labels {all "all sinks" registers "registers" port "port registers" gated "gated registers"
            ungated "ungated registers" macros "macro clock pins"}
foreach name $clock_names {
  if {![dict exists $groups "$name all"]} {
    lappend problems "clock $name reaches no sink"
    continue
  }
  foreach {kind label} $labels {
    set sinks [expr {[dict exists $groups "$name $kind"] ? [dict get $groups "$name $kind"] : {}}]
    if {![llength $sinks]} {
      puts "clock-tree $corner $name $label 0"
      if {$kind in {registers port}} { lappend problems "clock $name has no $label" }
      continue
    }
    puts "clock-tree $corner $name $label [llength $sinks] insertion late [statistics [lmap sink $sinks { lindex $sink 0 }]]\
          early [statistics [lmap sink $sinks { lindex $sink 1 }]] ps"
  }
}
puts "clock-tree $corner sinks with no clock arrival [llength $unclocked]"
foreach pin [lrange $unclocked 0 9] { puts "  no clock: $pin" }
if {[llength $unclocked]} { lappend problems "[llength $unclocked] sinks with no clock arrival" }

# TOOL REPORTS
# report_clock_skew -clocks stops on an unset variable in this OpenSTA, so every clock is reported at once.
report_clock_latency
report_clock_skew -setup
report_clock_skew -hold

if {[llength $problems]} { fail [join $problems {, }] }
puts "PASS report-clock-tree $corner"
exit 0
