proc fail {message} {
  puts "FAIL report-hold-buffers $message"
  exit 1
}

# READ DESIGN
if {[info exists ::env(HOLD_ODB)] && $::env(HOLD_ODB) ne ""} {
  set source_file $::env(HOLD_ODB)
  if {![file readable $source_file]} {
    fail "cannot read $source_file"
  }
  if {[catch {read_db $source_file} message]} {
    fail "cannot read $source_file ($message)"
  }
} elseif {[info exists ::env(HOLD_DEF)] && $::env(HOLD_DEF) ne ""} {
  set source_file $::env(HOLD_DEF)
  if {![info exists ::env(HOLD_LEFS)] || [llength $::env(HOLD_LEFS)] == 0} {
    fail "HOLD_DEF needs HOLD_LEFS"
  }
  foreach lef $::env(HOLD_LEFS) {
    if {[catch {read_lef $lef} message]} {
      fail "cannot read $lef ($message)"
    }
  }
  if {![file readable $source_file] || [catch {read_def $source_file} message]} {
    fail "cannot read $source_file"
  }
} else {
  fail "no database given (set HOLD_ODB, or HOLD_DEF and HOLD_LEFS)"
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  fail "$source_file holds no block"
}

# CELL PINS
proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc clock_net {inst} {
  foreach iterm [signal_pins $inst input] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { return [[$iterm getNet] getName] }
  }
  return ""
}

proc is_repeater {inst} {
  set master [$inst getMaster]
  expr {![$master isSequential] && ![$master isBlock]
        && [llength [signal_pins $inst input]] == 1 && [llength [signal_pins $inst output]] == 1}
}

# The net of a clock gate's output or of a clock port, above the tree's buffers and inverters
proc clock_root {name} {
  set net [$::block findNet $name]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![is_repeater $driver]} break
    set net [[lindex [signal_pins $driver input] 0] getNet]
  }
  return [$net getName]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# SCAN HOPS
# An SI pin is traced back through buffers and inverters to the flop, port or logic that feeds it.
proc scan_hop {iterm} {
  set net [$iterm getNet]
  while 1 {
    if {[llength [$net getBTerms]] > 0} { return ports }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "stop:undriven scan net [$net getName]" }
    set inst [$driver getInst]
    if {[is_repeater $inst]} {
      set net [[lindex [signal_pins $inst input] 0] getNet]
      continue
    }
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock]} {
      set source_clock [clock_net $inst]
      set sink_clock [clock_net [$iterm getInst]]
      if {$source_clock eq $sink_clock} { return scan_within_clock_net }
      if {[clock_root $source_clock] eq [clock_root $sink_clock]} { return scan_between_clock_nets/one_root }
      return scan_between_clock_nets/two_roots
    }
    return "other:[pin_name $iterm] scan input from [$master getName]"
  }
}

# FAN-OUT CONE
# Each net's endpoints are reached through every combinational cell, up to flops, clock gates,
# macros and output ports. Results are kept per net because the cones overlap.
proc endpoint_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} { return macro_inputs }
  if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { return "other:[pin_name $iterm] clock pin" }
  if {$pin eq "SI"} { return [scan_hop $iterm] }
  # ASAP7's ICG declares GCLK a signal pin, so a clock gate is known by the net it drives.
  foreach output [signal_pins $inst output] {
    if {[[$output getNet] getSigType] eq "CLOCK"} { return "other:[pin_name $iterm] clock gate input" }
  }
  return register_inputs
}

proc fanout {net} {
  set id [$net getId]
  if {[info exists ::fanout_done($id)]} { return $::fanout_done($id) }
  if {[info exists ::fanout_busy($id)]} { return {} }
  set ::fanout_busy($id) 1
  set classes {}
  if {[llength [$net getBTerms]] > 0} { lappend classes ports }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      lappend classes [endpoint_class $iterm]
    } else {
      foreach output [signal_pins $inst output] { lappend classes {*}[fanout [$output getNet]] }
    }
  }
  set ::fanout_done($id) [lsort -unique $classes]
  return $::fanout_done($id)
}

# FAN-IN CONE
proc fanin_has_port {net} {
  set id [$net getId]
  if {[info exists ::fanin_done($id)]} { return $::fanin_done($id) }
  set ::fanin_done($id) 0
  if {[llength [$net getBTerms]] > 0} {
    set ::fanin_done($id) 1
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    foreach input [signal_pins $inst input] {
      if {[fanin_has_port [$input getNet]]} {
        set ::fanin_done($id) 1
        return 1
      }
    }
  }
  return 0
}

# FIND HOLD BUFFERS
# repair_timing -hold names its buffers hold<N> at every stage, the ECO's included.
set buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} { lappend buffers $inst }
}
puts "hold-buffers database $source_file"
if {[llength $buffers] == 0} {
  fail "no hold buffer (instance hold<N>) in $source_file"
}

# CLASSIFY
# A buffer whose fan-out cone reaches several classes is counted once, under the first of this
# order, and its mix of classes is listed.
set order {macro_inputs ports scan_between_clock_nets scan_within_clock_net register_inputs other}
foreach class [concat $order unclassified] { set count($class) 0 }
set roots [dict create one_root 0 two_roots 0]
set mixes [dict create]
set class_of [dict create]
set listed {}
foreach inst $buffers {
  set name [$inst getName]
  if {![is_repeater $inst]} {
    incr count(unclassified)
    dict set class_of $name unclassified
    lappend listed "$name is a [[$inst getMaster] getName], not a buffer"
    continue
  }
  set labels [fanout [[lindex [signal_pins $inst output] 0] getNet]]
  set stops [lsearch -all -inline -glob $labels stop:*]
  if {[llength $labels] == 0 || [llength $stops] > 0} {
    incr count(unclassified)
    dict set class_of $name unclassified
    set reason [expr {[llength $stops] ? [string range [lindex $stops 0] 5 end] : "output reaches no endpoint"}]
    lappend listed "$name trace stops: $reason"
    continue
  }
  set classes [lsort -unique [lmap label $labels { lindex [split $label :/] 0 }]]
  if {[llength $classes] > 1} { dict incr mixes [join [lmap class $order { if {$class ni $classes} continue; set class }] +] }

  # A path from an input port counts as a port's, whatever register it ends at.
  if {[fanin_has_port [[lindex [signal_pins $inst input] 0] getNet]]} { lappend classes ports }
  foreach class $order {
    if {$class in $classes} break
  }
  incr count($class)
  dict set class_of $name $class
  if {$class eq "scan_between_clock_nets"} {
    dict incr roots [expr {[lsearch -glob $labels */two_roots] >= 0 ? "two_roots" : "one_root"}]
  }
  if {$class eq "other"} {
    lappend listed "$name other: [join [lmap label [lsearch -all -inline -glob $labels other:*] { string range $label 6 end }] {, }]"
  }
}

# STAGES
# A buffer belongs to the first stage database that holds its name. Buffers in none of them were
# added after routing, which only the ECO does.
set stage_names {}
if {[info exists ::env(HOLD_STAGE_ODBS)] && $::env(HOLD_STAGE_ODBS) ne ""} {
  set remaining [lmap inst $buffers { $inst getName }]
  foreach entry $::env(HOLD_STAGE_ODBS) {
    lassign [split $entry =] stage path
    set stage_db [odb::dbDatabase_create]
    if {![file readable $path] || [catch {odb::read_db $stage_db $path}]} {
      fail "cannot read stage database $path"
    }
    set stage_block [[$stage_db getChip] getBlock]
    set left {}
    set stage_count($stage) 0
    foreach name $remaining {
      if {[$stage_block findInst $name] ne "NULL"} {
        incr stage_count($stage)
        incr stage_class($stage,[dict get $class_of $name])
      } else {
        lappend left $name
      }
    }
    set remaining $left
    lappend stage_names $stage
    odb::dbDatabase_destroy $stage_db
  }
  set stage_count(eco) [llength $remaining]
  foreach name $remaining { incr stage_class(eco,[dict get $class_of $name]) }
  lappend stage_names eco
}

# REPORT
foreach class $order {
  puts "hold-buffers class $class $count($class)"
}
if {$count(unclassified) > 0} {
  puts "hold-buffers class unclassified $count(unclassified)"
}
dict for {root number} $roots {
  puts "hold-buffers scan_between_clock_nets $root $number"
}
dict for {mix number} $mixes {
  puts "hold-buffers mixed $mix $number"
}
puts "hold-buffers total [llength $buffers]"
foreach stage $stage_names {
  puts "hold-buffers stage $stage $stage_count($stage)"
  foreach class [concat $order unclassified] {
    if {[info exists stage_class($stage,$class)]} {
      puts "hold-buffers stage $stage class $class $stage_class($stage,$class)"
    }
  }
}
if {$stage_names eq ""} {
  puts "hold-buffers stage not counted, no stage databases given"
}
foreach line $listed {
  puts "  $line"
}

set summed [tcl::mathop::+ {*}[lmap class [concat $order unclassified] { set count($class) }]]
if {$summed != [llength $buffers]} {
  fail "classes add up to $summed of [llength $buffers] hold buffers"
}
if {$count(unclassified) > 0} {
  fail "$count(unclassified) of [llength $buffers] hold buffers not classified"
}
puts "PASS report-hold-buffers [llength $buffers] hold buffers classified"
exit 0
