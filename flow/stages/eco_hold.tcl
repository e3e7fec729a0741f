# Post-route repair of slew, setup and hold on extracted wires. A database that misses nothing is
# written unchanged; one that misses something is repaired and every signal net is routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_in.odb 5_4_eco_in.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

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
# The flow repaired with its own margins at global route. Where the routed database meets setup, hold
# and the slew and capacitance limits in this extracted view, the stage writes it unchanged: an ECO
# then costs a whole detailed route and could only add margin.
set misses [dict create \
  setup [sta::endpoint_violation_count max] \
  hold [sta::endpoint_violation_count min] \
  slew [sta::max_slew_violation_count] \
  capacitance [sta::max_capacitance_violation_count]]
puts "ECO misses: $misses"
if {[tcl::mathop::+ {*}[dict values $misses]] == 0} {
  puts "ECO: nothing to repair, the routed database is written unchanged"
  write_db $::env(RESULTS_DIR)/5_route.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
  exit
}

# CELLS BEFORE REPAIR
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getMaster]
}

# ROUTING SETTINGS
# As in the route stage: the platform's layer adjustment and our clock layers.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# REPAIR
remove_fillers
global_route -start_incremental
# Slew and capacitance first, on the extracted wires: the flow's own repair saw global-route
# estimates, and sign-off's slew limit binds at the slow corner. The margin keeps repaired pins clear
# of the difference between this session's parasitics and sign-off's.
repair_design -slew_margin $::env(RXV_ECO_SLEW_MARGIN) -cap_margin $::env(RXV_ECO_SLEW_MARGIN) -verbose
# Setup first, with a small margin for the difference between this session's extraction and
# sign-off's. Hold repair then keeps that setup slack.
repair_timing -setup -setup_margin $::env(RXV_ECO_SETUP_MARGIN) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Only the new buffers move: the routed cells are locked while they are legalized.
set added {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend added $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# New cells keep one site free on either side while they are legalized, so that no routed cell's
# pins lose room to a new neighbour.
if {[llength $added] > 0} {
  set added_cells [get_cells [lmap inst $added { $inst getName }]]
  set_placement_padding -instances $added_cells -left 1 -right 1
  detailed_placement
  set_placement_padding -instances $added_cells -left 0 -right 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [$inst getMaster]} {
    incr changed
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ROUTING AGAIN
# An incremental detailed route on this block stopped in its second optimization pass with DRT-1231
# (a pin without access point) four times out of four (eco_1 to eco_4), on flops whose nets had been
# routed afresh and whose neighbours had not moved, and each try took as long as a whole detailed
# route. So every signal net loses its wires, the global route is run again as in the route stage, and
# the detailed router starts from nothing, as the route stage's does. Power and ground keep their
# special wires.
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: [llength $added] cells added, $changed new or resized, $destroyed nets routed again"
if {[catch {
  global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_full.rpt
} message]} {
  utl::error FLW 941 "ECO global route failed: $message"
}

# DETAILED ROUTE
# The route stage's arguments (ORFS detail_route.tcl), with the seed pinned.
if {[catch {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log -or_seed 1 -verbose 1 -drc_report_iter_step 5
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

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
