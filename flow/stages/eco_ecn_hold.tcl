source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_ecn_routed.odb 5_5_ecn_routed.sdc
source [file join [file dirname [info script]] eco_common.tcl]
set block [ord::get_db_block]

# TIMING ON THE ECO'S OWN WIRES
# The route after the repair changes wires that the repair timed on estimates, clock nets among them.
read_routed_timing $::env(RXV_ECN_SPEF)
puts "ECN [slack_line {routed}]"
set margin $::env(HOLD_SLACK_MARGIN)
set short [llength [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]]

# SECOND HOLD ROUND
# Held to the repair's own margin, which the route may have taken away.
proc write_result {} {
  write_db $::env(RESULTS_DIR)/5_route.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
}
set setup_misses [sta::endpoint_violation_count max]
puts "ECN: $short hold endpoints under $margin ps, $setup_misses setup misses"
if {$short == 0 && $setup_misses == 0} {
  puts "ECN: no second round, the routed database is written unchanged"
  write_result
  exit
}

lassign [snapshot $block] cells_before nets_before
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
global_route -start_incremental
if {$setup_misses} {
  repair_timing -setup -setup_margin $::env(RXV_ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
}
repair_timing -hold -hold_margin $margin -verbose
legalize_new $block $cells_before
puts "ECN [slack_line {second round}]"

lassign [nets_to_route $block $cells_before $nets_before] changed_nets changed_cells
puts "ECN: second round, $changed_cells cells new, resized or moved, [llength $changed_nets] nets to route again"
route_again $block $changed_nets $::env(RESULTS_DIR)/5_6_ecn_nets.txt 5_6_ecn_hold
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_result
