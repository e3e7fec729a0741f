# SCAN CHAINS ALONG THE CLOCK TREE
# scan_stitch.tcl ordered the flops by the clock nets of global placement, each a whole clock gate's
# output. The tree has split those nets into leaves, and a scan hop between two leaves takes their
# skew. Each domain is stitched again one leaf at a time, in the order of a depth-first walk of its
# tree, so that a chain passes from a leaf to a sibling under the same driver.
set block [ord::get_db_block]
set start_time [clock seconds]

proc repeater {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} { return 0 }
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { incr inputs }
    if {[$iterm isOutputSignal]} { incr outputs }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# SI pins and scan_out buffer inputs reached from a net, through repeaters (listed in repeaters_var)
proc scan_loads {net out_buffers repeaters_var} {
  upvar 1 $repeaters_var repeaters
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" || [dict exists $out_buffers [$inst getName]]} {
      lappend found $iterm
    } elseif {[repeater $inst] && [output_net $inst] ne "NULL"} {
      lappend repeaters $inst
      lappend found {*}[scan_loads [output_net $inst] $out_buffers repeaters]
    }
  }
  return $found
}

# CHAINS AS STITCHED
set scan_out_buffers [dict create]
set scan_repeaters {}
set chains {}
for {set chain 0} {[set in_port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$out_port eq "NULL" || [$in_port getNet] eq "NULL" || [$out_port getNet] eq "NULL"} {
    utl::error FLW 985 "scan chain $chain has no connected scan_in or scan_out port"
  }

  set source ""
  foreach iterm [[$in_port getNet] getITerms] {
    if {[$iterm isInputSignal] && [repeater [$iterm getInst]]} { set source [output_net [$iterm getInst]] }
  }
  set sink ""
  foreach iterm [[$out_port getNet] getITerms] {
    if {[$iterm isOutputSignal] && [repeater [$iterm getInst]]} { set sink [$iterm getInst] }
  }
  if {$source eq "" || $source eq "NULL" || $sink eq ""} {
    utl::error FLW 986 "scan_in\[$chain\] or scan_out\[$chain\] has no port buffer"
  }
  dict set scan_out_buffers [$sink getName] $chain
  lappend chains [list $chain $source $sink]
}
if {![llength $chains]} {
  utl::error FLW 987 "no scan_in ports"
}

set chain_of [dict create]
set order_before [dict create]
set fed_from [dict create]
foreach entry $chains {
  lassign $entry chain source sink
  set order {}
  set net $source
  while 1 {
    set loads [scan_loads $net $scan_out_buffers scan_repeaters]
    if {[llength $loads] != 1} {
      utl::error FLW 988 "scan chain $chain reaches [llength $loads] scan inputs from net [$net getName]"
    }
    set inst [[lindex $loads 0] getInst]
    dict set fed_from [$inst getName] $net
    if {[dict exists $scan_out_buffers [$inst getName]]} {
      if {$inst ne $sink} {
        utl::error FLW 989 "scan chain $chain ends at scan_out\[[dict get $scan_out_buffers [$inst getName]]\]"
      }
      break
    }
    if {[dict exists $chain_of [$inst getName]]} {
      utl::error FLW 990 "[$inst getName] is on scan chains [dict get $chain_of [$inst getName]] and $chain"
    }
    dict set chain_of [$inst getName] $chain
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 991 "[$inst getName] on scan chain $chain has no QN net"
    }
  }
  dict set order_before $chain $order
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [[$inst getMaster] isSequential]} { incr scan_flops }
}
if {[dict size $chain_of] != $scan_flops} {
  utl::error FLW 992 "[dict size $chain_of] of $scan_flops scan flops are on the chains"
}

# CLOCK ARRIVALS
# The arrival property crashes OpenROAD when there is no timing graph yet, and the estimate builds it.
estimate_parasitics -placement
set arrival [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} continue
  set name [[$iterm getInst] getName]
  if {[dict exists $chain_of $name]} {
    dict set arrival $name [get_property $pin arrival_min_rise]
  }
}

# CLOCK TREE WALK
# Leaves {net flops arrival} below a net, through clock buffers, inverters and clock gates, for the
# flops named in arrival. Branches are taken latest arrival first, so that a hop from one leaf to the
# next gains hold time from their skew instead of losing it. On the derivative's first tree that left
# 57 hops under 10 ps at FF, against 69 earliest first and 90 in netlist order.
proc tree_leaves {net arrival visited_var} {
  upvar 1 $visited_var visited
  if {[dict exists $visited [$net getId]]} { return {} }
  dict set visited [$net getId] 1
  set own {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "CLK" && [dict exists $arrival [$inst getName]]} {
      lappend own $inst
      continue
    }
    set gate_output [$inst findITerm GCLK]
    if {$pin eq "CLK" && $gate_output ne "NULL"} {
      set next [$gate_output getNet]
    } elseif {[repeater $inst]} {
      set next [output_net $inst]
    } else {
      continue
    }
    if {$next ne "NULL"} {
      set leaves [tree_leaves $next $arrival visited]
      if {[llength $leaves]} { lappend branches [list [mean_arrival $leaves] $leaves] }
    }
  }
  if {[llength $own]} {
    set sum 0.0
    foreach inst $own { set sum [expr {$sum + [dict get $arrival [$inst getName]]}] }
    set leaf [list [$net getName] $own [expr {$sum / [llength $own]}]]
    lappend branches [list [lindex $leaf 2] [list $leaf]]
  }
  set leaves {}
  foreach branch [lsort -real -decreasing -index 0 $branches] {
    lappend leaves {*}[lindex $branch 1]
  }
  return $leaves
}

proc mean_arrival {leaves} {
  set sum 0.0
  set count 0
  foreach leaf $leaves {
    set sum [expr {$sum + [lindex $leaf 2] * [llength [lindex $leaf 1]]}]
    incr count [llength [lindex $leaf 1]]
  }
  return [expr {$sum / $count}]
}

# nearest neighbour walk from {x y}
proc leaf_walk {insts point} {
  set left {}
  foreach inst $insts {
    lappend left [list $inst {*}[location [$inst findITerm CLK]]]
  }
  set order {}
  lassign $point x y
  while {[llength $left]} {
    set best 0
    set best_distance -1
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] inst x y
    lappend order $inst
    set left [lreplace $left $best $best]
  }
  return $order
}

# HOP FIGURES
# Flop to flop hops between leaf nets, and the Manhattan wire of all hops in um
proc hop_figures {chains orders} {
  set between 0
  set wire 0
  foreach entry $chains {
    lassign $entry chain source sink
    set order [dict get $orders $chain]
    set point [location [lindex [$source getITerms] 0]]
    foreach driver [$source getITerms] {
      if {[$driver isOutputSignal]} { set point [location $driver] }
    }
    set previous ""
    foreach inst [concat $order [list $sink]] {
      if {$inst eq $sink} {
        foreach pin [$sink getITerms] {
          if {[$pin isInputSignal]} { set next [location $pin] }
        }
      } else {
        set next [location [$inst findITerm SI]]
      }
      set wire [expr {$wire + abs([lindex $next 0] - [lindex $point 0]) + abs([lindex $next 1] - [lindex $point 1])}]
      if {$inst ne $sink} {
        if {$previous ne "" && [[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} { incr between }
        set point [location [$inst findITerm QN]]
        set previous $inst
      }
    }
  }
  return [list $between [expr {$wire / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# Flop to flop hops under 10 ps of hold slack at the fast corner. Paths from scan_in are left out,
# since their budgets follow the ideal clocks until post_cts.tcl reads the SDC again.
proc hop_hold_count {} {
  if {"fast" ni [sta::scenes]} { return - }
  set count 0
  foreach end [find_timing_paths -path_delay min -scenes fast -to [get_pins -hierarchical */SI] \
                 -group_path_count 1000000 -endpoint_path_count 1 -slack_max 10] {
    set start [sta::sta_to_db_pin [get_property $end startpoint]]
    if {$start ne "" && $start ne "NULL"} { incr count }
  }
  return $count
}

lassign [hop_figures $chains $order_before] between_before wire_before
set hold_before [hop_hold_count]

# DOMAINS
foreach name [dict keys $chain_of] {
  if {![dict exists $arrival $name]} {
    utl::error FLW 993 "no clock arrival at $name"
  }
}
set tree_of_clock [dict create]
set clock_of [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set visited [dict create]
  set leaves {}
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend leaves {*}[tree_leaves [$bterm getNet] $arrival visited]
    }
  }
  dict set tree_of_clock $clock_name $leaves
  foreach leaf $leaves {
    foreach inst [lindex $leaf 1] {
      if {[dict exists $clock_of [$inst getName]]} {
        utl::error FLW 994 "[$inst getName] is on the trees of [dict get $clock_of [$inst getName]] and $clock_name"
      }
      dict set clock_of [$inst getName] $clock_name
    }
  }
}

set chains_of_clock [dict create]
foreach entry $chains {
  set chain [lindex $entry 0]
  set clocks {}
  foreach inst [dict get $order_before $chain] {
    if {![dict exists $clock_of [$inst getName]]} {
      utl::error FLW 995 "[$inst getName] on scan chain $chain is on no clock tree"
    }
    lappend clocks [dict get $clock_of [$inst getName]]
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1} {
    utl::error FLW 996 "scan chain $chain holds flops of [llength $clocks] clocks"
  }
  dict lappend chains_of_clock [lindex $clocks 0] $chain
}

# NEW ORDER
# A domain's chains are cut in port order from one sequence, with balanced lengths, so that a chain
# changes leaf only where a leaf's flops end.
proc first_stage {name} {
  return [string match {*_sync.meta_q*} $name]
}

set order_after [dict create]
dict for {clock_name domain_chains} $chains_of_clock {
  set source [lindex $chains [lindex $domain_chains 0] 1]
  set point [location [lindex [$source getITerms] 0]]
  foreach driver [$source getITerms] {
    if {[$driver isOutputSignal]} { set point [location $driver] }
  }
  set sequence {}
  foreach leaf [dict get $tree_of_clock $clock_name] {
    set walk [leaf_walk [lindex $leaf 1] $point]
    lappend sequence {*}$walk
    set point [location [[lindex $walk end] findITerm QN]]
  }

  set total [llength $sequence]
  set count [llength $domain_chains]
  for {set index 0} {$index < $count} {incr index} {
    set order [lrange $sequence [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    # A chain never ends on a synchronizer's first stage, so the last flop that is not one moves
    # to the end.
    set last [expr {[llength $order] - 1}]
    while {$last >= 0 && [first_stage [[lindex $order $last] getName]]} { incr last -1 }
    if {$last < 0} {
      utl::error FLW 997 "scan chain [lindex $domain_chains $index] would hold only synchronizer first stages"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    dict set order_after [lindex $domain_chains $index] $order
  }
}

# RECONNECT
# Only SI pins and the scan_out buffer inputs move, so every QN net keeps its functional loads. A hop
# that keeps its predecessor keeps its repeaters too.
foreach entry $chains {
  lassign $entry chain source sink
  set previous $source
  foreach inst [concat [dict get $order_after $chain] [list $sink]] {
    if {[dict get $fed_from [$inst getName]] ne $previous} {
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && ($inst eq $sink || [[$pin getMTerm] getName] eq "SI")} {
          $pin disconnect
          $pin connect $previous
        }
      }
    }
    if {$inst ne $sink} { set previous [[$inst findITerm QN] getNet] }
  }
}

# DEAD REPEATERS
# Repeaters that now reach nothing but other dead repeaters go through the resizer. It keeps a list of
# drivers from the repair in the tree step, and repair_design crashed on instances destroyed in odb.
set dead {}
set changed 1
while {$changed} {
  set changed 0
  foreach inst [lsort -unique $scan_repeaters] {
    if {$inst in $dead} continue
    set net [output_net $inst]
    set live [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ni $dead} { set live 1 }
      }
    }
    if {!$live} {
      lappend dead $inst
      set changed 1
    }
  }
}
set dead_names [lmap inst $dead { $inst getName }]
estimate_parasitics -placement
if {[llength $dead]} {
  remove_buffers {*}[lmap name $dead_names { sta::find_instance $name }]
}
set left [lmap name $dead_names { if {[$block findInst $name] eq "NULL"} continue; set name }]
if {[llength $left]} {
  utl::error FLW 998 "[llength $left] dead scan repeaters were not removed, first [lindex $left 0]"
}

# Every flop still drives a successor, so no scan-only QN net can be left without a load.
foreach net [$block getNets] {
  if {![string match *_scan_qn [$net getName]]} continue
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  if {$loads == 0} {
    utl::error FLW 999 "scan-only net [$net getName] drives nothing"
  }
}

# PORT HOPS
# The chain ends have moved, and the long wires between them and the port buffers lost the repeaters
# that repair_design put on them at placement (28 slew violations on the derivative's first tree, some
# on QN nets with functional loads). They are repaired here, ahead of timing repair.
estimate_parasitics -placement
repair_design_helper

# CHAIN LIST
set path $::env(RESULTS_DIR)/scan_chains.txt
set channel [open $path w]
puts $channel "# chain  clock  position  instance   (SDFH, inverting; position 0 is next to scan_in)"
foreach entry $chains {
  set chain [lindex $entry 0]
  set position 0
  foreach inst [dict get $order_after $chain] {
    puts $channel "$chain [dict get $clock_of [$inst getName]] $position [$inst getName]"
    incr position
  }
}
close $channel

# REPORT
estimate_parasitics -placement
lassign [hop_figures $chains $order_after] between_after wire_after
set hold_after [hop_hold_count]

puts "Scan restitch: [llength $chains] chains along the clock tree, list in [file tail $path]"
puts [format "  hops between leaf nets     %6d before, %6d after" $between_before $between_after]
puts [format "  hop wire, um               %6.0f before, %6.0f after" $wire_before $wire_after]
puts [format "  hops under 10 ps hold, FF  %6s before, %6s after" $hold_before $hold_after]
puts "  dead repeaters removed [llength $dead_names]"
foreach entry $chains {
  set chain [lindex $entry 0]
  set order [dict get $order_after $chain]
  puts [format "  scan_in\[%d\] -> scan_out\[%d\]  %-9s %4d flops" $chain $chain \
          [dict get $clock_of [[lindex $order 0] getName]] [llength $order]]
}
puts "Scan restitch: [expr {[clock seconds] - $start_time}] s"
