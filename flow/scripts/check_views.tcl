set folder $::env(CHECK_DIR)
set problems {}

proc problem {file text} {
  lappend ::problems "$file: $text"
  puts "problem: $file: $text"
}

proc contents {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# {pin related} and delay of every clock-to-output arc, the larger of rise and fall at the first index
proc clock_to_output {text} {
  set arcs {}
  set pin ""
  set related ""
  set edge 0
  set table 0
  foreach line [split $text \n] {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      set edge 0
    } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
      set related ""
      set edge 0
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*"?(rising_edge|falling_edge)"?\s*;} $line]} {
      set edge 1
    } elseif {$edge && [regexp {^\s*cell_(rise|fall)\s*\(} $line]} {
      set table 1
    }
    if {$table && [regexp {values\s*\(\s*"\s*([-+0-9.eE]+)} $line -> value]} {
      set key [list $pin $related]
      if {![dict exists $arcs $key] || $value > [dict get $arcs $key]} {
        dict set arcs $key $value
      }
      set table 0
    }
  }
  return $arcs
}

# READ DESIGN
if {[info exists ::env(CHECK_ODB)]} {
  set source_file $::env(CHECK_ODB)
  read_db $source_file
} else {
  set source_file $::env(CHECK_DEF)
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $source_file
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $units}]
set die_height [expr {double([$die dy]) / $units}]
set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [$bterm getName]
}
if {![llength $ports]} {
  puts "FAIL check-handoff $source_file has no ports"
  exit 1
}

# Fill, tap and decap cells have supply pins only.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} continue
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal
      }
    }
    if {!$signal} {
      dict set physical [$master getName] 1
    }
  }
}

# PRESENCE
set views {
  rxv_top.gds rxv_top.lef rxv_top.v rxv_top_pg.v rxv_top.spef
  rxv_top_ss.lib rxv_top_ff.lib rxv_top_func.sdc rxv_top_shift.sdc rxv_top_pins.txt
  rxv_top_scan_chains.txt MANIFEST
}
set present {}
foreach view $views {
  set path $folder/$view
  if {![file exists $path]} {
    problem $view missing
  } elseif {[file size $path] == 0} {
    problem $view empty
  } else {
    dict set present $view 1
  }
}

# LAYOUT
# The stream is searched in pieces for the STRNAME record of rxv_top, padded to an even length.
if {[dict exists $present rxv_top.gds]} {
  set channel [open $folder/rxv_top.gds rb]
  binary scan [read $channel 4] Su2 header
  set record "\x00\x0c\x06\x06rxv_top\x00"
  set found 0
  set overlap ""
  while {$header eq "6 2" && !$found && ![eof $channel]} {
    set piece $overlap[read $channel 16777216]
    set found [expr {[string first $record $piece] >= 0}]
    set overlap [string range $piece end-11 end]
  }
  close $channel
  if {$header ne "6 2"} {
    problem rxv_top.gds "not a GDS stream"
  } elseif {!$found} {
    problem rxv_top.gds "no structure rxv_top"
  }
}

# ABSTRACT
if {[dict exists $present rxv_top.lef]} {
  set text [contents $folder/rxv_top.lef]
  set start [string first "\nMACRO rxv_top\n" $text]
  set end [string first "\nEND rxv_top" $text $start]
  if {$start < 0 || $end < 0} {
    problem rxv_top.lef "no MACRO rxv_top"
  } else {
    set macro [string range $text $start $end]
    if {![regexp -line {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $macro -> width height]} {
      problem rxv_top.lef "no SIZE"
    } elseif {abs($width - $die_width) > 0.0005 || abs($height - $die_height) > 0.0005} {
      problem rxv_top.lef [format "SIZE %s BY %s, die %.3f BY %.3f" $width $height $die_width $die_height]
    }
    set pins [regexp -all -inline -line {^\s*PIN\s+(\S+)} $macro]
    set lef_pins {}
    foreach {match pin} $pins {
      dict set lef_pins $pin 1
    }
    foreach port $ports {
      if {![dict exists $lef_pins $port]} {
        problem rxv_top.lef "no PIN $port"
      }
    }
  }
}

# TIMING MODELS
set model_arcs {}
set time_units {}
foreach view {rxv_top_ss.lib rxv_top_ff.lib} {
  if {![dict exists $present $view]} continue
  set text [contents $folder/$view]
  if {![regexp -line {^\s*cell\s*\(\s*"?rxv_top"?\s*\)} $text]} {
    problem $view "no cell rxv_top"
    continue
  }
  set lib_pins {}
  foreach {match pin} [regexp -all -inline -line {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $text] {
    dict set lib_pins $pin 1
  }
  foreach port $ports {
    if {![dict exists $lib_pins $port]} {
      problem $view "no pin $port"
    }
  }
  if {![regexp -line {^\s*timing\s*\(\s*\)} $text]} {
    problem $view "no timing arc"
  }
  set unit ps
  regexp -line {^\s*time_unit\s*:\s*"?1?([^";]+)"?} $text -> unit
  dict set model_arcs $view [clock_to_output $text]
  dict set time_units $view $unit
}

# Each corner's model comes from a session with that corner alone, or the fast one gets the slow
# clock-to-output and hides hold misses at the top. Every FF arc must be faster than its SS arc.
set corner_arcs {}
foreach view {rxv_top_ss.lib rxv_top_ff.lib} {
  if {![dict exists $model_arcs $view]} continue
  set arcs [dict get $model_arcs $view]
  if {![dict size $arcs]} {
    problem $view "no clock-to-output arc"
    continue
  }
  set delays [dict values $arcs]
  puts [format "clock-to-output %s: %d arcs, %.1f to %.1f %s" $view [dict size $arcs] \
    [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays] [dict get $time_units $view]]
  dict set corner_arcs $view $arcs
}
if {[dict size $corner_arcs] == 2} {
  set slow [dict get $corner_arcs rxv_top_ss.lib]
  set fast [dict get $corner_arcs rxv_top_ff.lib]
  set compared 0
  set not_faster {}
  dict for {key delay} $fast {
    if {![dict exists $slow $key]} continue
    incr compared
    if {$delay >= [dict get $slow $key]} {
      lappend not_faster [list $key $delay [dict get $slow $key]]
    }
  }
  if {!$compared} {
    problem rxv_top_ff.lib "no clock-to-output arc that rxv_top_ss.lib has too"
  } elseif {[llength $not_faster]} {
    lassign [lindex $not_faster 0] key delay slow_delay
    problem rxv_top_ff.lib [format "%d of %d clock-to-output arcs no faster than at SS, first %s from %s %s against %s" \
      [llength $not_faster] $compared {*}$key $delay $slow_delay]
  }
}

# The constraints each model was written from, kept with the session logs, must hold no input driver.
foreach corner {ss ff} {
  set record logs/lib_$corner.sdc
  if {![file exists $folder/$record]} {
    problem $record "missing, so the driver of rxv_top_$corner.lib is not known"
    continue
  }
  set driven [regexp -all -inline -line {^\s*set_driving_cell\M.*$} [contents $folder/$record]]
  if {[llength $driven]} {
    problem $record "[llength $driven] set_driving_cell, which write_timing_model counts into every arc, first: [lindex $driven 0]"
  }
}

# NETLISTS
foreach view {rxv_top.v rxv_top_pg.v} {
  if {![dict exists $present $view]} continue
  set text [contents $folder/$view]
  if {![regexp -line {^module rxv_top\s*\(} $text]} {
    problem $view "no module rxv_top"
    continue
  }
  set kept 0
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)} $line -> word] && [dict exists $physical $word]} {
      incr kept
    }
  }
  if {$kept} {
    problem $view "$kept fill, tap or decap instances"
  }
}
if {[dict exists $present rxv_top_pg.v]} {
  set text [contents $folder/rxv_top_pg.v]
  foreach supply {VDD VSS} {
    if {![regexp -line "^\\s*inout $supply;" $text]} {
      problem rxv_top_pg.v "no supply port $supply"
    }
  }
}

# PARASITICS
# Names are compared without escapes, which the SPEF writers and the database place differently.
if {[dict exists $present rxv_top.spef]} {
  set channel [open $folder/rxv_top.spef]
  set design ""
  set name_map {}
  set in_map 0
  set annotated {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*D_NET\s+(\S+)} $line -> name]} {
      if {[dict exists $name_map $name]} {
        set name [dict get $name_map $name]
      }
      dict set annotated [string map {\\ {}} $name] 1
    } elseif {$in_map && [regexp {^(\*\d+)\s+(\S+)} $line -> index name]} {
      dict set name_map $index $name
    } elseif {[regexp {^\*([A-Z_]+)} $line -> keyword]} {
      set in_map [expr {$keyword eq "NAME_MAP"}]
      if {$keyword eq "DESIGN"} {
        regexp {^\*DESIGN\s+"?([^"]+)"?} $line -> design
      }
    }
  }
  close $channel
  if {$design ne "rxv_top"} {
    problem rxv_top.spef "design is '$design', not rxv_top"
  }

  # Every net with a driver and a load
  set unannotated {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      switch [$bterm getIoType] {
        INPUT { incr drivers }
        OUTPUT { incr loads }
      }
    }
    if {$drivers && $loads && ![dict exists $annotated [string map {\\ {}} [$net getName]]]} {
      lappend unannotated [$net getName]
    }
  }
  if {[llength $unannotated]} {
    problem rxv_top.spef "[llength $unannotated] loaded nets without parasitics, first [lindex $unannotated 0]"
  }
}

# CONSTRAINTS
foreach view {rxv_top_func.sdc rxv_top_shift.sdc} {
  if {![dict exists $present $view]} continue
  set text [contents $folder/$view]
  foreach clock {clk_core clk_pt clk_reg} {
    if {![regexp -line "^create_clock -name $clock -period \[0-9.\]+ \\\[get_ports \\{$clock\\}\\\]" $text]} {
      problem $view "no clock $clock"
    }
  }

  # The SDC must stand alone in the hand-off folder, with every proc and variable written out.
  set number 0
  set reads {}
  set paths {}
  set blocks {}
  foreach line [split $text \n] {
    incr number
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[regexp {(?:^|;)\s*(proc|if|foreach|for|while|switch|eval|uplevel|namespace)\M} $line -> command]} {
      lappend blocks "line $number ($command)"
    }
    if {[regexp {(?:^|[;\[])\s*(source|read_\w+|include|exec|open|load|glob|file|package)\M} $line -> command]} {
      lappend reads "line $number ($command)"
    }
    if {[regexp {(?:^|[\s\{\["'=])(~?/[^\s\}\]"';]*)} $line -> path]} {
      lappend paths "line $number ($path)"
    }
  }
  if {[llength $reads]} {
    problem $view "[llength $reads] commands that read a file or run a program, first [lindex $reads 0]"
  }
  if {[llength $paths]} {
    problem $view "[llength $paths] absolute paths, first [lindex $paths 0]"
  }
  if {[llength $blocks]} {
    problem $view "[llength $blocks] procs or control commands, not flat, first [lindex $blocks 0]"
  }
}
if {[dict exists $present rxv_top_shift.sdc]} {
  set text [contents $folder/rxv_top_shift.sdc]
  if {![regexp -line {^set_case_analysis 1 \[get_ports \{scan_mode\}\]} $text]} {
    problem rxv_top_shift.sdc "scan_mode not held at 1"
  }
  if {[regexp -line {^set_case_analysis \S+ \[get_ports \{?scan_en\}?\]} $text]} {
    problem rxv_top_shift.sdc "scan_en held by case analysis, which stops the clock gates"
  }
}

# CLOCKED SCAN FLOPS
# The chip times shift from rxv_top.v and rxv_top_shift.sdc alone, so a separate OpenSTA session reads
# just those with the SS Liberty and counts the scan flops and scan ports that no clock reaches.
if {[dict exists $present rxv_top_shift.sdc]} {
  set threads [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 1}]
  set script [file join [file dirname [info script]] check_shift_clocks.tcl]
  set status [catch {exec timeout 3600 sta -no_init -no_splash -exit -threads $threads $script 2>@1} output options]
  set exit_code 0
  if {$status} {
    set exit_code [lindex [dict get $options -errorcode] end]
    regsub {\n?child process exited abnormally$} $output {} output
  }
  set reported 0
  set finished 0
  foreach line [split $output \n] {
    if {[regexp {^problem: rxv_top_shift.sdc: (.*)$} $line -> text]} {
      problem rxv_top_shift.sdc $text
      incr reported
    } elseif {[regexp {^shift-clocks } $line]} {
      puts $line
      set finished [regexp {^shift-clocks done, } $line]
    }
  }
  if {!$reported && ($status || !$finished)} {
    problem rxv_top_shift.sdc "clock check ended with status $exit_code and no result, last: [lindex [split [string trim $output] \n] end]"
  }
}

# PIN ORDER
if {[dict exists $present rxv_top_pins.txt]} {
  if {[contents $folder/rxv_top_pins.txt] ne [contents $::env(CHECK_PINS)]} {
    problem rxv_top_pins.txt "differs from $::env(CHECK_PINS)"
  }
}

# SCAN CHAIN ORDER
# Each chain counts 0, 1, 2 and on, and every flop of the file is an instance of the database.
if {[dict exists $present rxv_top_scan_chains.txt]} {
  set next {}
  set flops {}
  foreach line [split [contents $folder/rxv_top_scan_chains.txt] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 4} {
      problem rxv_top_scan_chains.txt "unparsed line: $line"
      break
    }
    lassign $fields chain clock position name
    set expected [expr {[dict exists $next $chain] ? [dict get $next $chain] : 0}]
    if {$position ne $expected} {
      problem rxv_top_scan_chains.txt "chain $chain has position $position where $expected was due"
      break
    }
    dict set next $chain [expr {$position + 1}]
    lappend flops $name
  }
  set missing [lmap name $flops { if {[[ord::get_db_block] findInst $name] ne "NULL"} continue; set name }]
  if {[llength $missing]} {
    problem rxv_top_scan_chains.txt "[llength $missing] flops not in the database, first [lindex $missing 0]"
  }
  if {![llength $flops]} {
    problem rxv_top_scan_chains.txt "no chain"
  }
}

# MANIFEST
# Each view is listed with its size. The run, the commit and the tools are named.
if {[dict exists $present MANIFEST]} {
  set listed {}
  foreach line [split [contents $folder/MANIFEST] \n] {
    if {[regexp {^(\S+)\s+(.*)$} $line -> word rest]} {
      dict set listed $word [string trim $rest]
    }
  }
  foreach field {run commit tree openroad yosys klayout signoff} {
    if {![dict exists $listed $field]} {
      problem MANIFEST "no $field"
    }
  }
  foreach view [lrange $views 0 end-1] {
    if {![dict exists $listed $view]} {
      problem MANIFEST "does not list $view"
      continue
    }
    set bytes [lindex [dict get $listed $view] 0]
    if {[dict exists $present $view] && $bytes ne [file size $folder/$view]} {
      problem MANIFEST "$view listed at $bytes bytes, file has [file size $folder/$view]"
    }
  }
}

if {[llength $problems]} {
  puts "FAIL check-handoff [llength $problems] problems in $folder"
  exit 1
}
puts "PASS check-handoff [llength $views] files in $folder, die [format {%.3f BY %.3f} $die_width $die_height], [llength $ports] ports"
