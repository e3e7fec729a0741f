set results $::env(RXV_RESULTS)
set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}
# ok for a section only if it added no failure
set section_start 0
proc section {} {
  global failures section_start
  set section_start [llength $failures]
}
proc pass {message} {
  global failures section_start
  if {[llength $failures] == $section_start} {
    puts "ok   $message"
  }
}
# A setting of the flow: from the configuration in RXV_FLOW_CONFIG when it sets the name (a derivative's
# file, which includes flow/config.mk), else from flow/config.mk.
proc flow_setting {name} {
  set files {}
  if {[info exists ::env(RXV_FLOW_CONFIG)] && $::env(RXV_FLOW_CONFIG) ne ""} {
    lappend files $::env(RXV_FLOW_CONFIG)
  }
  lappend files flow/config.mk
  foreach file $files {
    set channel [open $file r]
    set text [read $channel]
    close $channel
    if {[regexp -line "^export $name\\s*=\\s*(.*)$" $text -> value]} {
      return [string trim $value]
    }
  }
  error "[join $files { and }] do not set $name"
}

# UTILIZATION AND OUTLINE, AT THE FLOORPLAN
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $results/2_1_floorplan.odb
set block [[$floorplan getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
set target [flow_setting RXV_UTILIZATION]
if {abs($utilization - $target) > 2.0} {
  fail [format "utilization at floorplan %.1f%%, target %s%%" $utilization $target]
} else {
  pass [format "utilization at floorplan %.1f%% (target %s%%)" $utilization $target]
}
set ratio [expr {$core_height / $core_width}]
set aspect [flow_setting RXV_ASPECT_RATIO]
if {abs($ratio - $aspect) > 0.01 * $aspect} {
  fail [format "core %.3f x %.3f um, H/W %.3f, target %s" $core_width $core_height $ratio $aspect]
} else {
  pass [format "core %.3f x %.3f um, H/W %.3f" $core_width $core_height $ratio]
}

# SUPPLY GRID, AS BUILT: macros and taps are placed, other cells not yet on rows
section
read_db $results/2_floorplan.odb
# Tie cells from the floorplan's repair stand off the rows until placement; the grid is judged on
# the fixed cells only, in this session.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "$net grid: $message"
  }
}
pass "VDD and VSS grids whole, every macro and tap reached"

# PLACED DATABASE
set placed [odb::dbDatabase_create]
odb::read_db $placed $results/3_3_place_gp.odb
set block [[$placed getChip] getBlock]
set tech [$placed getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

section
# MACROS: orientation, pairs facing across their channels, keep-outs
# The static pairs face by bank (release 1.0), or by half when RXV_STATIC_PAIRING is "half": the two
# banks' halves that one capture register selects between then share a channel.
if {[catch {flow_setting RXV_STATIC_PAIRING} pairing]} {
  set pairing bank
}
if {$pairing eq "half"} {
  set expected {
    u_static_b0_lo {fakeram_256x64 MY} u_static_b1_lo {fakeram_256x64 R0}
    u_static_b0_hi {fakeram_256x64 MY} u_static_b1_hi {fakeram_256x64 R0}
  }
  set pairs {u_static_b0_lo u_static_b1_lo u_static_b0_hi u_static_b1_hi}
} else {
  set expected {
    u_static_b0_lo {fakeram_256x64 MY} u_static_b0_hi {fakeram_256x64 R0}
    u_static_b1_lo {fakeram_256x64 MY} u_static_b1_hi {fakeram_256x64 R0}
  }
  set pairs {u_static_b0_lo u_static_b0_hi u_static_b1_lo u_static_b1_hi}
}
lappend expected u_hot_b0 {fakeregfile_128x64 MY} u_hot_b1 {fakeregfile_128x64 R0} \
  u_hot_b2 {fakeregfile_128x64 MY} u_hot_b3 {fakeregfile_128x64 R0}
lappend pairs u_hot_b0 u_hot_b1 u_hot_b2 u_hot_b3
set macro_of [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set matched 0
  dict for {pattern spec} $expected {
    if {[string match "*$pattern*" [$inst getName]]} {
      dict set macro_of $pattern $inst
      set matched 1
      lassign $spec master orientation
      if {[[$inst getMaster] getName] ne $master} {
        fail "[$inst getName] is [[$inst getMaster] getName], the plan has $master"
      }
      if {[$inst getOrient] ne $orientation} {
        fail "[$inst getName] is placed [$inst getOrient], the plan has $orientation"
      }
      if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "[$inst getName] is not fixed ([$inst getPlacementStatus])"
      }
      if {[$inst getHalo] eq "NULL"} {
        fail "[$inst getName] has no keep-out"
      }
    }
  }
  if {!$matched} {
    fail "macro [$inst getName] is not in the plan"
  }
}
if {[dict size $macro_of] != 8} {
  fail "[dict size $macro_of] of the 8 planned macros found"
}
foreach {low high} $pairs {
  if {![dict exists $macro_of $low] || ![dict exists $macro_of $high]} continue
  set gap [expr {([[[dict get $macro_of $high] getBBox] xMin] - [[[dict get $macro_of $low] getBBox] xMax]) / double($dbu)}]
  if {$gap < 10.0 || $gap > 14.0} {
    fail [format "channel between %s and %s is %.2f um, planned 12" $low $high $gap]
  }
}
# keep-outs: no row under a macro or its halo
foreach inst [dict values $macro_of] {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} continue
  set x0 [expr {[$box xMin] - [$halo xMin]}]
  set y0 [expr {[$box yMin] - [$halo yMin]}]
  set x1 [expr {[$box xMax] + [$halo xMax]}]
  set y1 [expr {[$box yMax] + [$halo yMax]}]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < $x1 && [$r xMax] > $x0 && [$r yMin] < $y1 && [$r yMax] > $y0} {
      fail "row [$row getName] runs into the keep-out of [$inst getName]"
      break
    }
  }
}
# legal: inside the core, on the manufacturing grid, no overlap
set grid [expr {round([$tech getManufacturingGrid])}]
set core [$block getCoreArea]
set boxes {}
foreach inst [dict values $macro_of] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    fail "[$inst getName] is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      fail "[$inst getName] overlaps $name"
    }
  }
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
pass "macros checked: orientation, channels, keep-outs, legal placement"

# SUPPLIES: every supply pin on its net, and each net one connected grid
section
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
pass "every supply pin on its net"

section
# PINS: side and order from the pin table
set spans [dict create]
set table_pins {}
set channel [open $::env(RXV_PIN_TABLE) r]
while {[gets $channel line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[lindex $line 0] eq "span"} { dict set spans [lindex $line 1] [lrange $line 2 end] }
  if {[lindex $line 0] eq "pin"} { lappend table_pins [lindex $line 1] [lindex $line 2] }
}
close $channel

# Pins are ordered by their centres (twice the centre, in database units), since the pins of a span
# on several layers differ in width.
set along_of [dict create]
set listed [dict create]
foreach {group name} $table_pins {
  dict set listed $name 1
  lassign [dict get $spans $group] edge start end layer_name
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "pin table names $name, which the top does not have"
    continue
  }
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  switch $edge {
    west  { set on [expr {[$box xMin] == [$die xMin]}]; set along [expr {[$box yMin] + [$box yMax]}] }
    east  { set on [expr {[$box xMax] == [$die xMax]}]; set along [expr {[$box yMin] + [$box yMax]}] }
    south { set on [expr {[$box yMin] == [$die yMin]}]; set along [expr {[$box xMin] + [$box xMax]}] }
    north { set on [expr {[$box yMax] == [$die yMax]}]; set along [expr {[$box xMin] + [$box xMax]}] }
  }
  if {!$on} {
    fail "$name is not on the $edge edge"
  }
  # a span may give several layers, separated by commas
  if {$layer ni [split $layer_name ,]} {
    fail "$name is on $layer, the table has $layer_name"
  }
  if {[dict exists $along_of $group] && $along <= [lindex [dict get $along_of $group] end]} {
    fail "$name is out of the table's order on the $edge edge"
  }
  dict lappend along_of $group $along
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $listed [$bterm getName]]} {
    fail "[$bterm getName] has no row in the pin table"
  }
}
# pt_in[i] and pt_out[i] share an x
foreach bterm [$block getBTerms] {
  if {![regexp {^pt_in\[(\d+)\]$} [$bterm getName] -> bit]} continue
  set out [$block findBTerm "pt_out\[$bit\]"]
  set in_x [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] xMin]
  set out_x [[lindex [[lindex [$out getBPins] 0] getBoxes] 0] xMin]
  if {$in_x != $out_x} {
    fail "pt_in\[$bit\] and pt_out\[$bit\] differ in x"
  }
}
pass "pins checked against [file tail $::env(RXV_PIN_TABLE)]"

section
# SCAN CHAINS: traced through the netlist from each scan_in, at most 400 flops, one clock each
set max_flops [flow_setting RXV_SCAN_MAX_FLOPS]

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}

proc net_past_buffer {net direction} {
  # follow a port's net through the buffer that buffer_ports added
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![string match BUF* [$master getName]]} continue
    if {$direction eq "in" && [$iterm isInputSignal]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
    if {$direction eq "out" && [$iterm isOutputSignal]} {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  return $net
}

set chained 0
set chain 0
while {[set in_port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set out_net [net_past_buffer [[$block findBTerm "scan_out\[$chain\]"] getNet] out]
  set net [net_past_buffer [$in_port getNet] in]
  set flops {}
  set clocks [dict create]
  while {$net ne $out_net} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
    }
    if {$next eq "" || [llength $flops] > 20000} {
      fail "chain $chain breaks after [llength $flops] flops"
      break
    }
    lappend flops $next
    dict set clocks [clock_source [$next findITerm CLK]] 1
    set net [[$next findITerm QN] getNet]
  }
  if {[llength $flops] > $max_flops} {
    fail "chain $chain has [llength $flops] flops, at most $max_flops"
  }
  if {[dict size $clocks] != 1} {
    fail "chain $chain spans clocks [dict keys $clocks]"
  }
  if {[llength $flops] && [string match {*_sync.meta_q*} [[lindex $flops end] getName]]} {
    fail "chain $chain ends on the first stage of a synchronizer"
  }
  incr chained [llength $flops]
  incr chain
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on chains"
} else {
  pass "$chain chains hold all $scan_flops scan flops, each within $max_flops flops and one clock"
}

section
# ROUTING LAYERS: signals on M1 to M7, M8 and M9 for supplies
if {[flow_setting MAX_ROUTING_LAYER] ne "M7"} {
  fail "MAX_ROUTING_LAYER is [flow_setting MAX_ROUTING_LAYER], signals stop at M7"
}
set top_signal [[$tech findLayer M7] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_signal} {
        fail "pin [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $top_signal} {
        fail "signal net [$net getName] has a wire on [[$box getTechLayer] getName]"
      }
    }
  }
}
pass "signal layers end at M7"

if {[llength $failures]} {
  puts "CHECK FLOORPLAN FAIL: [llength $failures] problem(s)"
  exit 1
}
puts "CHECK FLOORPLAN PASS"
