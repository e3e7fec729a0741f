source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_ecn_in.odb 5_5_ecn_in.sdc
source $::env(RXV_HOOKS)/scan_map.tcl
source [file join [file dirname [info script]] eco_common.tcl]
set db [ord::get_db]
set block [ord::get_db_block]

# PATCH
# The patch comes from the resynthesized RTL and the start's own netlist.
write_verilog $::env(RESULTS_DIR)/5_5_ecn_start.v
exec python3 $::env(RXV_ROOT)/flow/scripts/eco_patch.py $::env(RXV_ECN_SYNTH) $::env(RESULTS_DIR)/5_5_ecn_start.v \
  --liberty {*}$::env(RXV_ECN_LIBS) --tcl $::env(RESULTS_DIR)/5_5_ecn_patch.tcl \
  --report $::env(REPORTS_DIR)/5_5_ecn_patch.txt >@ stdout

lassign [snapshot $block] cells_before nets_before
write_def $::env(RESULTS_DIR)/5_5_ecn_before.def

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
global_route -start_incremental

# PATCH PROCEDURES
set new_cells {}
set new_flops {}
set clock_of [dict create]
set orphans {}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 950 "ECO patch names an unknown net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 951 "ECO patch names an unknown cell $name"
  }
  return $inst
}

# A new register is made as its scan twin under the name that synthesis gave it.
proc eco_cell {name master} {
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set master $twin
    lappend ::new_flops $name
  }
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 952 "cannot make $name as $master"
  }
  lappend ::new_cells $inst
}

proc eco_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_connect {inst pin net} {
  [[find_inst $inst] findITerm $pin] connect [find_net $net]
}

proc eco_clock {inst pin source} {
  dict set ::clock_of $inst $source
}

# The old driver of the port, a tie cell for a spare bit, is left without loads.
proc eco_drive_port {inst pin port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ::orphans [$iterm getInst]
      $iterm disconnect
    }
  }
  [[find_inst $inst] findITerm $pin] connect $net
}

# An endpoint takes the new net at the head of its own chain of hold or port buffers, which then
# keeps serving it.
proc eco_endpoint {inst pin net} {
  set iterm [[find_inst $inst] findITerm $pin]
  while {1} {
    set current [$iterm getNet]
    set driver ""
    foreach other [$current getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq "" || [llength [$current getITerms]] != 2 || [llength [$current getBTerms]] != 0} break
    set driver_master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $driver_master] && ![string match HB* $driver_master]} break
    set iterm [[$driver getInst] findITerm A]
  }
  set old_net [$iterm getNet]
  foreach other [$old_net getITerms] {
    if {[$other isOutputSignal]} { lappend ::orphans [$other getInst] }
  }
  $iterm disconnect
  $iterm connect [find_net $net]
}

source $::env(RESULTS_DIR)/5_5_ecn_patch.tcl

# DEAD LOGIC
# Cells of the old logic that drive nothing any more are removed, back through their cones.
set removed {}
set queue [lmap inst $orphans { $inst getName }]
while {[llength $queue]} {
  set inst [$block findInst [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$inst eq "NULL"} continue
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { set used 1 }
  }
  if {$used} continue
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend nets [$iterm getNet]
    }
  }
  lappend removed [$inst getName]
  # Port buffers and ties are marked dont_touch by the flow, which a removal overrides.
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend queue [[$iterm getInst] getName] }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      $net setDoNotTouch 0
      odb::dbNet_destroy $net
    }
  }
}
set channel [open $::env(REPORTS_DIR)/5_5_ecn_removed.txt w]
puts $channel [join [lsort $removed] "\n"]
close $channel
puts "ECN: [llength $new_cells] cells added, [llength $new_flops] of them registers, [llength $removed] cells of dead logic removed"

# PLACEMENT
# Each new cell starts at the mean place of the placed cells that it connects to, and new cells that
# connect only to new cells follow them. Clock nets are not counted, and of a net of more than 32 pins
# only its driver.
proc placed_neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set terms [$net getITerms]
    if {[llength $terms] > 32} {
      set drivers {}
      foreach other $terms {
        if {[$other isOutputSignal]} { lappend drivers $other }
      }
      set terms $drivers
    }
    foreach other $terms {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour getPlacementStatus] in {PLACED LOCKED FIRM}} {
        lappend points [$neighbour getLocation]
      }
    }
  }
  return $points
}
set waiting $new_cells
for {set pass 0} {$pass < 20 && [llength $waiting]} {incr pass} {
  set later {}
  set placed_now {}
  foreach inst $waiting {
    set points [placed_neighbours $inst]
    if {![llength $points]} {
      lappend later $inst
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    lappend placed_now [list $inst [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
  foreach entry $placed_now {
    lassign $entry inst x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set waiting $later
}
if {[llength $waiting]} {
  utl::error FLW 953 "[llength $waiting] new cells connect to no placed cell: [lmap inst [lrange $waiting 0 4] { $inst getName }]"
}
legalize_new $block $cells_before

# CLOCKS
# A new register joins the leaf net of its clock that is driven nearest to it. Leaf nets are the nets
# below the clock's port or clock gate that already clock registers.
proc clock_leaves {source} {
  set block [ord::get_db_block]
  if {[string match port:* $source]} {
    set start [[$block findBTerm [string range $source 5 end]] getNet]
  } else {
    set start [[[find_inst $source] findITerm GCLK] getNet]
  }
  set leaves {}
  set queue [list $start]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [$iterm isInputSignal] == 0} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set leaf 1
      } elseif {[regexp {^(BUF|CKINV|INV)} [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      }
    }
    if {$leaf && [$net getName] ni $leaves} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

set leaves_of [dict create]
dict for {name source} $clock_of {
  if {![dict exists $leaves_of $source]} {
    dict set leaves_of $source [clock_leaves $source]
  }
  set inst [find_inst $name]
  set best ""
  foreach leaf [dict get $leaves_of $source] {
    set driver [driver_of $leaf]
    if {$driver eq ""} continue
    set gap [distance $inst $driver]
    if {$best eq "" || $gap < $best_gap} {
      set best $leaf
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    utl::error FLW 954 "no clock leaf of $source for $name"
  }
  [$inst findITerm CLK] connect $best
}

# SCAN
# A new scan flop goes into the chain just ahead of the nearest old flop on its own leaf net, or else
# of its clock, and takes that flop's scan enable. The chain then grows by one, up to RXV_SCAN_MAX_FLOPS.
# The next flop of a chain is the one whose SI a net reaches, directly or through buffers.
proc next_in_chain {net} {
  set queue [list $net]
  for {set step 0} {$step < 64 && [llength $queue]} {incr step} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        return $inst
      }
      if {$pin eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

proc chain_members {} {
  set block [ord::get_db_block]
  set chains [dict create]
  foreach port [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$port getName] -> index]} continue
    set members {}
    set inst [next_in_chain [$port getNet]]
    while {$inst ne "" && [llength $members] < 2000} {
      lappend members $inst
      set inst [next_in_chain [[$inst findITerm QN] getNet]]
    }
    dict set chains $index $members
  }
  return $chains
}

set chains [chain_members]
set chain_of [dict create]
dict for {index members} $chains {
  foreach inst $members {
    dict set chain_of [$inst getName] $index
  }
}
set stitched 0
foreach name $new_flops {
  set inst [find_inst $name]
  set clock_net [[$inst findITerm CLK] getNet]
  set best ""
  foreach pass {leaf clock} {
    if {$pass eq "leaf"} {
      set candidates [lmap iterm [$clock_net getITerms] { $iterm getInst }]
    } else {
      set candidates {}
      foreach leaf [dict get $leaves_of [dict get $clock_of $name]] {
        lappend candidates {*}[lmap iterm [$leaf getITerms] { $iterm getInst }]
      }
    }
    foreach other $candidates {
      set other_name [$other getName]
      if {![dict exists $chain_of $other_name] || $other_name in $new_flops} continue
      set index [dict get $chain_of $other_name]
      if {[llength [dict get $chains $index]] >= $::env(RXV_SCAN_MAX_FLOPS)} continue
      set gap [distance $inst $other]
      if {$best eq "" || $gap < $best_gap} {
        set best $other
        set best_gap $gap
      }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} {
    utl::error FLW 955 "no chain of its clock has room for $name"
  }
  set index [dict get $chain_of [$best getName]]
  set scan_in [$best findITerm SI]
  set chain_net [$scan_in getNet]
  $scan_in disconnect
  [$inst findITerm SI] connect $chain_net
  $scan_in connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  set members [dict get $chains $index]
  set position [lsearch -exact $members $best]
  dict set chains $index [linsert $members $position $inst]
  dict set chain_of $name $index
  incr stitched
}
puts "ECN: $stitched new scan flops stitched"

# CHAIN LIST
# The base list gives each chain's clock. One line a flop, from scan_in to scan_out.
set clock_of_chain [dict create]
set channel [open $::env(RXV_BASE_CHAINS) r]
while {[gets $channel line] >= 0} {
  if {[string match #* $line]} continue
  lassign $line chain clock
  dict set clock_of_chain $chain $clock
}
close $channel
set channel [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $channel "# chain  clock  position  instance   (SDFH, inverting; position 0 is next to scan_in)"
foreach index [lsort -integer [dict keys [set traced [chain_members]]]] {
  set position 0
  foreach inst [dict get $traced $index] {
    puts $channel "$index [dict get $clock_of_chain $index] $position [$inst getName]"
    incr position
  }
}
close $channel

# REPAIR
# New nets are timed on placement estimates, the rest on the start's extracted wires.
read_routed_timing $::env(RXV_ECN_SPEF)
puts "ECN [slack_line {patched}]"
repair_design -slew_margin $::env(RXV_ECO_SLEW_MARGIN) -cap_margin $::env(RXV_ECO_SLEW_MARGIN) -verbose
# No start buffer is removed, since the frozen placement keeps every start cell.
repair_timing -setup -setup_margin $::env(RXV_ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
revert_wider $block $cells_before
legalize_new $block $cells_before
puts "ECN [slack_line {repaired}]"

# ROUTE
lassign [nets_to_route $block $cells_before $nets_before] changed_nets changed_cells
puts "ECN: $changed_cells cells new, resized or moved, [llength $changed_nets] of [llength [$block getNets]] nets to route again"
write_db $::env(RESULTS_DIR)/5_5_ecn_placed.odb
route_again $block $changed_nets $::env(RESULTS_DIR)/5_5_ecn_nets.txt 5_5_ecn
puts "ECN: detailed route done"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_def $::env(RESULTS_DIR)/5_5_ecn_after.def
write_db $::env(RESULTS_DIR)/5_5_ecn_routed.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_5_ecn_routed.sdc
