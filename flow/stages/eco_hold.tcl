# Post-route setup and hold repair on extracted wires, rerouting only the nets it touches.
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
# Slew and capacitance first, on the extracted wires: the flow's own repair saw placement estimates,
# and sign-off's slew limit binds at the slow corner. The margin keeps repaired pins clear of the
# difference between this session's parasitics and sign-off's.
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
# A new cell that abuts a routed one can leave that cell's pin without an access point (DRT-1231
# in eco_1 and eco_2, on the same flop beside a new hold buffer), so new cells keep one site free
# on either side while they are legalized.
set added_cells [get_cells [lmap inst $added { $inst getName }]]
set_placement_padding -instances $added_cells -left 1 -right 1
detailed_placement
set_placement_padding -instances $added_cells -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# TOUCHED NETS
# A net that meets a new buffer lost or gained pins, so its old wires are removed and it is
# routed again. Nets of resized cells keep their pins, but the pin shapes can differ.
set touched [dict create]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set is_new [expr {![dict exists $before $name]}]
  if {!$is_new && [dict get $before $name] eq [$inst getMaster]} continue
  lappend changed $inst
}

proc add_nets_of {touched_var inst} {
  upvar 1 $touched_var touched
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach inst $changed {
  add_nets_of touched $inst
}

# NEIGHBOURS
# The router works out pin access again for a cell whose neighbour changed, and a routed pin that
# then has no access point stops it with DRT-1231 once it rips that pin's net up. The nets of the
# cells that abut a new or resized cell in its row are routed again from the start, so that their
# pins' access is chosen with the new neighbour in place.
set rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set reach [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
set neighbours 0
foreach inst $changed {
  set box [$inst getBBox]
  if {![dict exists $rows [$box yMin]]} continue
  foreach entry [dict get $rows [$box yMin]] {
    lassign $entry x0 x1 other
    if {$other eq $inst || $x1 < [$box xMin] - $reach || $x0 > [$box xMax] + $reach} continue
    add_nets_of touched $other
    incr neighbours
  }
}

proc destroy_wires {touched} {
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
destroy_wires $touched
puts "ECO: [llength $added] cells added, [llength $changed] new or resized, $neighbours neighbours,\
 [dict size $touched] nets to route again"
# The new nets' guides can cross tiles that the routed wires already fill, and the detailed router
# then finds its own way, so global congestion here is reported, not fatal.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# DETAILED ROUTE
# A pin that still has no access point (DRT-1231) names its instance; that instance's nets lose their
# wires too and the router runs again, at most $::env(RXV_ECO_ROUTE_TRIES) times in all.
set tries 0
while 1 {
  incr tries
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
      -output_maze $::env(RESULTS_DIR)/eco_maze.log -or_seed 1 -verbose 1
  } message]
  set text [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {[llength $pins] == 0 || $tries >= $::env(RXV_ECO_ROUTE_TRIES)} {
    utl::error FLW 941 "ECO detailed route failed (try $tries): $message"
  }
  set retry [dict create]
  foreach {line pin} $pins {
    set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      utl::error FLW 942 "ECO: DRT-1231 names $inst_name, which the database does not hold"
    }
    add_nets_of retry $inst
  }
  destroy_wires $retry
  puts "ECO: detailed route try $tries stopped on [expr {[llength $pins] / 2}] pins without access,\
 [dict size $retry] of their nets to route again"
}
if {![design_is_routed]} {
  utl::error FLW 940 "ECO left unrouted nets"
}
puts "ECO: detailed route done in $tries tries"

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
