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

# PORT BUFFERS
# An output port that the ECO drives from new logic gets a port buffer like the others, next to it.
# Netlist edits come ahead of reading the wires, since repair after such an edit stops with EST-0104.
set port_buffers 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT" || [$port getNet] eq "NULL"} continue
  set port_net [$port getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq "" || [regexp {^(BUF|TIE)} [[[$driver getInst] getMaster] getName]]} continue
  set name [string map {[ _ ] _} [$port getName]]
  set logic_net [odb::dbNet_create $block "ecn_${name}_logic"]
  $driver disconnect
  $driver connect $logic_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "ecn_${name}_output"]
  [$buffer findITerm A] connect $logic_net
  [$buffer findITerm Y] connect $port_net
  set pin [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - 2000, ([$pin xMin] + [$pin xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - 270, ([$pin yMin] + [$pin yMax]) / 2))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
puts "ECN: $port_buffers output ports given a port buffer"

# TIMING ON THE ECO'S OWN WIRES
# The first round timed new nets on estimates. Its route changed them, and clock nets among others.
read_routed_timing $::env(RXV_ECN_SPEF)
puts "ECN [slack_line {routed}]"
set margin $::env(HOLD_SLACK_MARGIN)
set setup_margin $::env(RXV_ECN_SETUP_MARGIN)
set short [llength [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]]
set misses [dict create \
  setup [llength [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100000 -endpoint_path_count 1]] \
  slew [sta::max_slew_violation_count] \
  capacitance [sta::max_capacitance_violation_count]]
puts "ECN: $short hold endpoints under $margin ps, $misses under margins"


proc write_result {} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  write_db $::env(RESULTS_DIR)/5_route.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
}
if {$short == 0 && $port_buffers == 0 && [tcl::mathop::+ {*}[dict values $misses]] == 0} {
  puts "ECN: no second round, the routed database is written unchanged"
  write_result
  exit
}

# SECOND ROUND
# On extracted wires. Its setup margin is wider than the first round's, because sign-off saw 7.7 ps
# less setup slack than this round's view in ecn_7 (+5.8 against -1.9 ps on u_reg_bridge.read_data_q).
repair_design -slew_margin $::env(RXV_ECO_SLEW_MARGIN) -cap_margin $::env(RXV_ECO_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $margin -verbose
revert_wider $block $cells_before
legalize_new $block $cells_before
puts "ECN [slack_line {second round}]"

lassign [nets_to_route $block $cells_before $nets_before] changed_nets changed_cells
puts "ECN: second round, $changed_cells cells new, resized or moved, [llength $changed_nets] nets to route again"
route_again $block $changed_nets $::env(RESULTS_DIR)/5_6_ecn_nets.txt 5_6_ecn_hold
puts "ECN: second round routed"
write_result
