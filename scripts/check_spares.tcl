set problems {}

proc problem {message} {
  global problems
  lappend problems $message
  puts "check-spares problem: $message"
}

proc fail {message} {
  puts "FAIL check-spares $message"
  exit 1
}

proc setting {name} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return ""
}

# READ DESIGN
set source_file [setting SPARES_ODB]
if {$source_file ne ""} {
  if {![file readable $source_file]} {
    fail "cannot read $source_file"
  }
  if {[catch {read_db $source_file} message]} {
    fail "cannot read $source_file ($message)"
  }
} elseif {[set source_file [setting SPARES_DEF]] ne ""} {
  if {[setting SPARES_LEFS] eq ""} {
    fail "SPARES_DEF needs SPARES_LEFS"
  }
  foreach lef [setting SPARES_LEFS] {
    if {![file readable $lef]} {
      fail "cannot read $lef"
    }
    if {[catch {read_lef $lef} message]} {
      fail "cannot read $lef ($message)"
    }
  }
  if {![file readable $source_file]} {
    fail "cannot read $source_file"
  }
  if {[catch {read_def $source_file} message]} {
    fail "cannot read $source_file ($message)"
  }
} else {
  fail "no database given (set SPARES_ODB, or SPARES_DEF and SPARES_LEFS)"
}

set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  fail "$source_file holds no block"
}
set dbu [$block getDbUnitsPerMicron]

set out_dir [setting SPARES_OUT]
if {$out_dir eq ""} {
  fail "SPARES_OUT is not set"
}
set reach_limit [expr {[setting SPARES_REACH] eq "" ? 15.0 : [setting SPARES_REACH]}]
if {![string is double -strict $reach_limit] || $reach_limit <= 0} {
  fail "SPARES_REACH is not a length in um ($reach_limit)"
}

# DEF has no dont_touch, so a DEF case names its dont_touch cells and nets in a file of its own
# (lines "cell NAME" or "net NAME"). Without one, every spare of a DEF reads as unprotected.
set dont_touch_file [setting SPARES_DONT_TOUCH]
if {$dont_touch_file ne ""} {
  if {[catch {open $dont_touch_file} channel]} {
    fail "cannot read $dont_touch_file"
  }
  set line_number 0
  while {[gets $channel line] >= 0} {
    incr line_number
    if {[regexp {^\s*(#|$)} $line]} continue
    if {![regexp {^\s*(cell|net)\s+(\S+)\s*$} $line -> type name]} {
      fail "$dont_touch_file line $line_number not understood: $line"
    }
    set object [expr {$type eq "cell" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} {
      fail "$dont_touch_file line $line_number names $type $name, which is not in $source_file"
    }
    $object setDoNotTouch 1
  }
  close $channel
}

# SCAN CHAINS
set chains_file [setting SPARES_CHAINS]
if {$chains_file eq ""} {
  fail "SPARES_CHAINS is not set"
}
if {[catch {open $chains_file} channel]} {
  fail "cannot read $chains_file"
}
puts "check-spares design [$block getName] from $source_file, chains from $chains_file"
set chained [dict create]
set chain_clocks {}
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  if {[regexp {^\s*(#|$)} $line]} continue
  if {![regexp {^\s*(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s*$} $line -> chain clock position instance]} {
    fail "$chains_file line $line_number not understood: $line"
  }
  dict set chained $instance [list $chain $clock $position]
  if {$clock ni $chain_clocks} { lappend chain_clocks $clock }
}
close $channel
if {![dict size $chained]} {
  fail "$chains_file lists no flop"
}

# NET TRACING
proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq $direction} { lappend pins $iterm }
  }
  return $pins
}

proc drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend found $iterm }
  }
  return $found
}

# Follows a net back through buffers, inverters and the clock pin of clock gates, to a port
# ({port NAME}) or to the cell where the walk stops ({cell NAME MASTER}).
proc trace_source {net} {
  for {set depth 0} {$depth < 200} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driving [drivers $net]
    if {[llength $driving] != 1} {
      return [list cell "[llength $driving] drivers" ""]
    }
    set inst [[lindex $driving 0] getInst]
    set master_name [[$inst getMaster] getName]
    set inputs [signal_pins $inst INPUT]
    if {[string match ICG* $master_name]} {
      set next [[$inst findITerm CLK] getNet]
    } elseif {[llength $inputs] == 1 && [llength [signal_pins $inst OUTPUT]] == 1} {
      set next [[lindex $inputs 0] getNet]
    } else {
      return [list cell [$inst getName] $master_name]
    }
    if {$next eq "NULL"} {
      return [list cell [$inst getName] $master_name]
    }
    set net $next
  }
  return [list cell "a loop" ""]
}

proc is_tie {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] in {CORE_TIELOW CORE_TIEHIGH} || [string match TIE* [$master getName]]}]
}

# "" when the pin is on a net with a tie cell as its only driver, else what is wrong
proc tie_fault {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "is on no net"
  }
  set driving [drivers $net]
  if {[llength [$net getBTerms]]} {
    return "is on [$net getName], which reaches a port"
  }
  if {[llength $driving] != 1} {
    return "is on [$net getName], which has [llength $driving] drivers"
  }
  set driver [[lindex $driving 0] getInst]
  if {![is_tie $driver]} {
    return "is on [$net getName], which [$driver getName] ([[$driver getMaster] getName]) drives, not a tie cell"
  }
  return ""
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# SPARE CELLS
set kind_keys [dict create]
set by_kind [dict create]
set clusters [dict create]
set cell_count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  incr cell_count
  set master [$inst getMaster]
  set kind [regsub {_ASAP7_75t_[A-Z]+$} [$master getName] ""]
  if {![dict exists $kind_keys $kind]} {
    set group [expr {[is_tie $inst] ? 0 : [$master findMTerm CLK] eq "NULL" ? 1 : 2}]
    dict set kind_keys $kind [list $group [$master getWidth] $kind]
  }
  dict incr by_kind $kind

  if {![regexp {^spare_(.+)_(tielo|tiehi|[a-z0-9]+_[0-9]+)$} $name -> cluster]} {
    problem "$name does not name its cluster (spare_CLUSTER_KIND_INDEX)"
    continue
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    problem "$name is not placed"
    continue
  }
  dict lappend clusters $cluster $inst

  # tie cells
  if {[is_tie $inst]} {
    if {![$inst isDoNotTouch]} {
      problem "$name lost dont_touch"
    }
    foreach iterm [signal_pins $inst OUTPUT] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        problem "[pin_name $iterm] drives no net"
      } elseif {![$net isDoNotTouch]} {
        problem "tie net [$net getName] lost dont_touch"
      }
    }
    continue
  }

  # flops
  if {[$master findMTerm CLK] ne "NULL"} {
    set data_pin [$inst findITerm D]
    if {$data_pin eq "NULL"} {
      problem "$name ([$master getName]) has no D pin"
    } elseif {[set fault [tie_fault $data_pin]] ne ""} {
      problem "$name/D $fault"
    }
    set clock_port ""
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
      problem "$name/CLK is on no net"
    } else {
      lassign [trace_source $clock_net] source_type source_name source_master
      if {$source_type eq "port" && $source_name in $chain_clocks} {
        set clock_port $source_name
      } else {
        set found [expr {$source_type eq "port" ? "port $source_name" : "$source_name, $source_master"}]
        problem "$name/CLK is on [$clock_net getName], which no clock port drives (traced to $found)"
      }
    }
    set enable_pin [$inst findITerm SE]
    if {$enable_pin ne "NULL"} {
      set enable_net [$enable_pin getNet]
      if {$enable_net eq "NULL"} {
        problem "$name/SE is on no net"
      } elseif {[trace_source $enable_net] ne {port scan_en}} {
        problem "$name/SE is on [$enable_net getName], which scan_en does not drive"
      }
    }
    if {![dict exists $chained $name]} {
      problem "$name is on no chain of $chains_file"
    } elseif {$clock_port ne "" && [lindex [dict get $chained $name] 1] ne $clock_port} {
      problem "$name is on a chain of [lindex [dict get $chained $name] 1] but clocked by $clock_port"
    }
    continue
  }

  # logic spares
  if {![$inst isDoNotTouch]} {
    problem "$name lost dont_touch"
  }
  foreach iterm [signal_pins $inst INPUT] {
    set fault [tie_fault $iterm]
    if {$fault ne ""} {
      problem "[pin_name $iterm] $fault"
    }
  }
  foreach iterm [signal_pins $inst OUTPUT] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set others [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$others > 0} {
      problem "[pin_name $iterm] drives [$net getName], which has $others other [expr {$others == 1 ? "pin" : "pins"}]"
    }
  }
}

if {$cell_count == 0} {
  problem "no spare_* cell in $source_file"
}

# Tie cells, then logic by width, then flops
set kinds [lmap key [lsort -index 0 -integer [lsort -index 1 -integer [lsort -index 2 [dict values $kind_keys]]]] {
  lindex $key 2
}]
puts "check-spares $cell_count spare cells: [join [lmap kind $kinds { list $kind [dict get $by_kind $kind] }] {, }]"

# CLUSTER CENTRES
# The centre of the box around a cluster's cells, which is where the flow centred the cluster.
set centres {}
foreach cluster [lsort -dictionary [dict keys $clusters]] {
  set x0 {}
  foreach inst [dict get $clusters $cluster] {
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  lappend centres [list $cluster [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# TABLE
file mkdir $out_dir
set table_file [file join $out_dir spares.txt]
set channel [open $table_file w]
set widths [lmap kind $kinds { expr {max(3, [string length $kind])} }]
set header [format "%-8s %8s %8s" cluster "x (um)" "y (um)"]
foreach kind $kinds width $widths {
  append header [format " %*s" $width $kind]
}
puts $channel "$header  cells"
foreach centre $centres {
  lassign $centre cluster x y
  set counts [dict create]
  foreach inst [dict get $clusters $cluster] {
    dict incr counts [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] ""]
  }
  set line [format "%-8s %8.2f %8.2f" $cluster [expr {$x / $dbu}] [expr {$y / $dbu}]]
  foreach kind $kinds width $widths {
    set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    append line [format " %*d" $width $count]
  }
  puts $channel [format "%s  %5d" $line [llength [dict get $clusters $cluster]]]
}
set line [format "%-8s %8s %8s" total "" ""]
foreach kind $kinds width $widths {
  append line [format " %*d" $width [dict get $by_kind $kind]]
}
puts $channel [format "%s  %5d" $line $cell_count]
close $channel
puts "check-spares [llength $centres] clusters, table in $table_file"

# REACH
# Points of the core every micron, skipping macros with their halos and the boxes of every region.
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set core [$block getCoreArea]
set worst -1
set sample_count 0
if {[llength $centres]} {
  for {set y [expr {[$core yMin] + $dbu / 2.0}]} {$y < [$core yMax]} {set y [expr {$y + $dbu}]} {
    for {set x [expr {[$core xMin] + $dbu / 2.0}]} {$x < [$core xMax]} {set x [expr {$x + $dbu}]} {
      set inside 0
      foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set inside 1
          break
        }
      }
      if {$inside} continue
      incr sample_count
      set nearest -1
      foreach centre $centres {
        lassign $centre cluster centre_x centre_y
        set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
        if {$nearest < 0 || $distance < $nearest} {
          set nearest $distance
          set nearest_cluster $cluster
        }
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_point [list $x $y $nearest_cluster]
      }
    }
  }
  if {$sample_count == 0} {
    problem "no point of the core lies outside the macros and regions"
  } else {
    lassign $worst_point x y cluster
    set worst_um [expr {$worst / $dbu}]
    puts [format "check-spares worst reach %.2f um at (%.2f, %.2f), nearest cluster %s, over %d points" \
      $worst_um [expr {$x / $dbu}] [expr {$y / $dbu}] $cluster $sample_count]
    if {$worst_um > $reach_limit} {
      problem [format "point (%.2f, %.2f) is %.2f um from the nearest cluster (%s), over the limit of %g um" \
        [expr {$x / $dbu}] [expr {$y / $dbu}] $worst_um $cluster $reach_limit]
    }
  }
}

# RESULT
if {[llength $problems]} {
  fail "[llength $problems] problem(s)"
}
puts [format "PASS check-spares %d cells in %d clusters, worst reach %.2f um" $cell_count [llength $centres] $worst_um]
exit 0
