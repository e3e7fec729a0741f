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
  rxv_top_ss.lib rxv_top_ff.lib rxv_top_func.sdc rxv_top_shift.sdc rxv_top_pins.txt MANIFEST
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
  if {[regexp -line {^\s*source\s} $text]} {
    problem $view "sources another file"
  }
}
if {[dict exists $present rxv_top_shift.sdc]} {
  set text [contents $folder/rxv_top_shift.sdc]
  foreach port {scan_en scan_mode} {
    if {![regexp -line "^set_case_analysis 1 \\\[get_ports \\{$port\\}\\\]" $text]} {
      problem rxv_top_shift.sdc "$port not held at 1"
    }
  }
}

# PIN ORDER
if {[dict exists $present rxv_top_pins.txt]} {
  if {[contents $folder/rxv_top_pins.txt] ne [contents $::env(CHECK_PINS)]} {
    problem rxv_top_pins.txt "differs from $::env(CHECK_PINS)"
  }
}

# MANIFEST
if {[dict exists $present MANIFEST]} {
  set listed {}
  foreach line [split [contents $folder/MANIFEST] \n] {
    if {[regexp {^(\S+)} $line -> word]} {
      dict set listed $word 1
    }
  }
  foreach view [lrange $views 0 end-1] {
    if {![dict exists $listed $view]} {
      problem MANIFEST "does not list $view"
    }
  }
}

if {[llength $problems]} {
  puts "FAIL check-handoff [llength $problems] problems in $folder"
  exit 1
}
puts "PASS check-handoff [llength $views] files in $folder, die [format {%.3f BY %.3f} $die_width $die_height], [llength $ports] ports"
