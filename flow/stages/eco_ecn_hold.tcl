source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_ecn_routed.odb 5_5_ecn_routed.sdc
source [file join [file dirname [info script]] eco_common.tcl]
set block [ord::get_db_block]

lassign [snapshot $block] cells_before nets_before
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers
# The incremental route starts ahead of the wires' timing, as in the first round: started after
# read_spef, repair_timing stops with EST-0104.
global_route -start_incremental

# TIMING ON THE ECO'S OWN WIRES
# The first round timed new nets on estimates. Its route changed them, and clock nets among others.
read_routed_timing $::env(RXV_ECN_SPEF)
puts "ECN [slack_line {routed}]"
set margin $::env(HOLD_SLACK_MARGIN)
set short [llength [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]]
set misses [dict create \
  setup [sta::endpoint_violation_count max] \
  slew [sta::max_slew_violation_count] \
  capacitance [sta::max_capacitance_violation_count]]
puts "ECN: $short hold endpoints under $margin ps, misses $misses"

proc write_result {} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  write_db $::env(RESULTS_DIR)/5_route.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
}
if {$short == 0 && [tcl::mathop::+ {*}[dict values $misses]] == 0} {
  puts "ECN: no second round, the routed database is written unchanged"
  write_result
  exit
}

# SECOND ROUND
# Held to the first round's margins, on extracted wires.
repair_design -slew_margin $::env(RXV_ECO_SLEW_MARGIN) -cap_margin $::env(RXV_ECO_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(RXV_ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $margin -verbose
revert_wider $block $cells_before
legalize_new $block $cells_before
puts "ECN [slack_line {second round}]"

lassign [nets_to_route $block $cells_before $nets_before] changed_nets changed_cells
puts "ECN: second round, $changed_cells cells new, resized or moved, [llength $changed_nets] nets to route again"
route_again $block $changed_nets $::env(RESULTS_DIR)/5_6_ecn_nets.txt 5_6_ecn_hold
puts "ECN: second round routed"
write_result
