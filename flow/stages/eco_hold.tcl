source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_in.odb 5_4_eco_in.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# RXV_ECO_GRT_FIRST, when set, starts the incremental global route before the wires are read, as the
# second round of the compact derivative needs on a database that an ECO routed: started after
# read_spef there, repair stops with EST-0104. The database that this script then writes when nothing
# misses has no fillers, and the caller keeps its input instead. Unset, the script runs as before.
set grt_first [expr {[info exists ::env(RXV_ECO_GRT_FIRST)] && $::env(RXV_ECO_GRT_FIRST) ne ""}]
# RXV_ECO_SLEW_ONLY, when set, limits the round to slew and capacitance on the extracted wires: only
# those misses count, and only repair_design runs, so that no path is buffered or resized for setup or
# hold (the compact derivative's default ECO). Unset, the script runs as before.
set slew_only [expr {[info exists ::env(RXV_ECO_SLEW_ONLY)] && $::env(RXV_ECO_SLEW_ONLY) ne ""}]
if {$grt_first} {
  source $::env(FASTROUTE_TCL)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
  remove_fillers
  global_route -start_incremental
}

# PARASITICS
# The routed wires come from a separate extraction session, since extract_parasitics drops the
# router's patches from the database it runs on. Nets that repair creates or splits fall back to
# placement estimates.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RXV_ECO_SPEF)
}

# The committed SDC is read again once the wires are known, so that port budgets count from the
# mean clock arrival of the routed tree at each corner, as sign-off counts them.
# The SDC's port loads are timed only once the wires are read again.
set ::clock_tree_built 1
read_sdc $::env(RXV_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RXV_ECO_SPEF)
}
puts [format "ECO before: setup %.1f ps, hold %.1f ps, hold TNS %.1f ps" \
  [sta::worst_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]

# NOTHING TO REPAIR
# RXV_ECO_HOLD_MARGIN, when set, is the ECO's own hold margin in ps, and a worst hold slack under it
# counts as a miss too, so that the repair below takes every endpoint to that margin.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set hold_misses [sta::endpoint_violation_count min]
if {[info exists ::env(RXV_ECO_HOLD_MARGIN)] && $::env(RXV_ECO_HOLD_MARGIN) ne ""} {
  set hold_margin $::env(RXV_ECO_HOLD_MARGIN)
  if {$hold_misses == 0 && [sta::worst_slack -min] < $hold_margin} {
    set hold_misses 1
  }
}
set misses [dict create \
  setup [sta::endpoint_violation_count max] \
  hold $hold_misses \
  slew [sta::max_slew_violation_count] \
  capacitance [sta::max_capacitance_violation_count]]
if {$slew_only} {
  # A miss is a pin within the ECO's own margin of its limit, as repair_design works to that margin:
  # the worst pin's slack as a fraction of its limit against the margin.
  set margin [expr {$::env(RXV_ECO_SLEW_MARGIN) / 100.0}]
  puts [format "ECO worst slew %.1f ps against %.1f ps, worst capacitance at %.1f%% of its limit" \
    [expr {[sta::max_slew_check_limit] - [sta::max_slew_check_slack]}] [sta::max_slew_check_limit] \
    [expr {100.0 * (1.0 - [sta::max_capacitance_check_slack_limit])}]]
  set misses [dict create \
    slew [expr {[sta::max_slew_check_slack_limit] < $margin}] \
    capacitance [expr {[sta::max_capacitance_check_slack_limit] < $margin}]]
}
puts "ECO misses: $misses"
if {[tcl::mathop::+ {*}[dict values $misses]] == 0} {
  puts "ECO: nothing to repair, the routed database is written unchanged"
  write_db $::env(RESULTS_DIR)/5_route.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
  exit
}

# CELLS AND NETS BEFORE REPAIR
proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { $iterm getName }]
  lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_pins $net]
}
write_def $::env(RESULTS_DIR)/5_4_eco_before.def

# ROUTING SETTINGS
# As in the route stage: the platform's layer adjustment and our clock layers.
if {!$grt_first} {
  source $::env(FASTROUTE_TCL)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
}

# REPAIR
if {!$grt_first} {
  remove_fillers
  global_route -start_incremental
}
repair_design -slew_margin $::env(RXV_ECO_SLEW_MARGIN) -cap_margin $::env(RXV_ECO_SLEW_MARGIN) -verbose
if {$slew_only} {
  puts [format "ECO after repair_design: worst slew %.1f ps, setup %.1f ps, hold %.1f ps" \
    [expr {[sta::max_slew_check_limit] - [sta::max_slew_check_slack]}] [sta::worst_slack -max] [sta::worst_slack -min]]
} else {
  repair_timing -setup -setup_margin $::env(RXV_ECO_SETUP_MARGIN) -repair_tns 100 -verbose
  repair_timing -hold -hold_margin $hold_margin -verbose
}

# LEGALIZATION
# Routed cells are locked, so that only new cells move.
set added {}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    lappend added $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# New cells keep one site free on either side while they are legalized.
set added_cells [get_cells [lmap inst $added { $inst getName }]]
set_placement_padding -instances $added_cells -left 1 -right 1
detailed_placement
set_placement_padding -instances $added_cells -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO ROUTE AGAIN
# A net is routed again when its pins changed or a cell on it was added, resized or moved.
set changed_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    dict set changed_cells $name 1
  }
}
set changed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} { set touched 1; break }
    }
  }
  if {$touched} {
    lappend changed_nets $net
  }
}
# WIRES SPLIT ON A PIN
# The router splits wires at its worker edges, which lie on the gcell lines. Where such a split falls
# on a pin of the net away from the pin's access points, a later worker with that edge finds the pin
# from the wire end but its access point outside the box, and stops with DRT-1231. The incremental
# route meets it at existing wires (eco_7), so those nets are routed again too.
set gcell_grid [$block getGCellGrid]
set gcell_lines [dict create]
foreach x [$gcell_grid getGridX] { dict set gcell_lines x$x 1 }
foreach y [$gcell_grid getGridY] { dict set gcell_lines y$y 1 }
set routed_again [dict create]
foreach net $changed_nets {
  dict set routed_again [$net getName] 1
}
set decoder [odb::dbWireDecoder]
set split_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  if {[dict exists $routed_again [$net getName]]} continue
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lassign [[$iterm getInst] getLocation] x0 y0
    set access [lmap ap [$iterm getPrefAccessPoints] {
      lassign [$ap getPoint] x y
      list [expr {$x + $x0}] [expr {$y + $y0}]
    }]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $access]
  }
  set ends {}
  set last ""
  $decoder begin [$net getWire]
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      if {$last ne ""} { lappend ends $last }
      set last ""
      set first 1
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$first} { lappend ends $point; set first 0 }
      set last $point
    }
  }
  if {$last ne ""} { lappend ends $last }
  set split 0
  foreach point $ends {
    lassign $point x y
    if {![dict exists $gcell_lines x$x] && ![dict exists $gcell_lines y$y]} continue
    foreach pin $pins {
      lassign $pin x0 y0 x1 y1 access
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 && $point ni $access} { set split 1; break }
    }
    if {$split} break
  }
  if {$split} {
    lappend changed_nets $net
    incr split_nets
  }
}
puts "ECO: $split_nets nets with a wire split on a pin away from its access point"

set listed [open $::env(RESULTS_DIR)/5_4_eco_nets.txt w]
foreach net $changed_nets {
  puts $listed [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $listed
puts "ECO: [llength $added] cells added, [dict size $changed_cells] new, resized or moved,\
  [llength $changed_nets] of [llength [$block getNets]] nets to route again"
if {[catch {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
} message]} {
  utl::error FLW 941 "ECO global route failed: $message"
}
# The repaired and placed database, from which a whole re-route can start if this one stops.
write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco_placed.sdc

# DETAILED ROUTE
# The route stage's arguments. Nets with wires keep them, and search and repair reroutes only
# around its markers.
if {[catch {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
} message]} {
  utl::error FLW 941 "ECO detailed route failed: $message"
}
if {![design_is_routed]} {
  utl::error FLW 940 "ECO left unrouted nets"
}
puts "ECO: detailed route done"

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_def $::env(RESULTS_DIR)/5_4_eco_after.def
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
