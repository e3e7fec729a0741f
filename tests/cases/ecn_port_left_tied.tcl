# Deliberate test bug: the final ECO database with desc_data[89] driven by a tie cell again, as an ECO
# script that left out the port's new connection would leave it. Run from the project's root.
set odb build/flow/results/asap7/rxv/ecn/6_final.odb
read_db $odb
set block [ord::get_db_block]
set net [[$block findBTerm {desc_data[89]}] getNet]
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    $iterm disconnect
  }
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] ecn_fault_tie]
[$tie findITerm L] connect $net
write_db $odb
