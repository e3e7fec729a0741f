# Whole re-route of the ECO's repaired and placed database, for when the incremental detailed route
# stops: every signal net loses its wires and is routed as in the route stage. Power and ground keep
# their special wires.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_placed.odb 5_4_eco_placed.sdc
set block [ord::get_db_block]

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: whole re-route, $destroyed nets lose their wires"
global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_full.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_eco_reroute_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
if {![design_is_routed]} {
  utl::error FLW 940 "ECO re-route left unrouted nets"
}
puts "ECO: detailed route done"

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_def $::env(RESULTS_DIR)/5_4_eco_after.def
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
