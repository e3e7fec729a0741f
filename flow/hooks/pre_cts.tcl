# MACRO CLOCKS
# The tree builder puts the macros' clock pins on a tree of their own, with the clock gates, and that
# tree reaches them at another time than the registers that address them. They are taken off the clock
# here and hung on the register tree once it is built (post_cts.tcl).
set block [ord::get_db_block]

set root_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend root_nets [$bterm getNet]
    }
  }
}

set ::rxv_macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net in $root_nets} {
      lappend ::rxv_macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
puts "Clock tree: [llength $::rxv_macro_clock_pins] macro clock pins held off the tree"

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, which would size the tree for M2. The tree is routed on
# M5 to M7 (global_route.tcl), so it is estimated on M5, at 19 ohm/um.
set_wire_rc -clock -layer M5
