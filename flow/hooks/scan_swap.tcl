# OpenROAD's scan_replace crashes on ASAP7, so the flops are swapped in odb.
source $::env(RXV_HOOKS)/scan_map.tcl

set db [ord::get_db]
set block [ord::get_db_block]

set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL"} {
  utl::error FLW 920 "the top has no scan_en port"
}
set enable_net [$scan_en getNet]

# The swap remakes the registers, and exceptions that name their pins would lose them. Those
# exceptions all end at a clock, so they are dropped here and made again from the SDC afterwards.
foreach clock [all_clocks] {
  unset_path_exceptions -to $clock
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} continue
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} {
    if {![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend kept "[$inst getName] ([$master getName])"
    }
    continue
  }
  # swapMaster needs equal pin counts, so the flop is made again under its own name
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 921 "cannot make $name as $twin"
  }
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $enable_net
  incr swapped
}

puts "Scan: $swapped flops swapped to scan flops"
if {[llength $kept]} {
  utl::error FLW 922 "[llength $kept] registers have no scan twin: [lrange $kept 0 9]"
}


read_sdc $::env(RXV_SDC)
