source $::env(RXV_COMPACT)/clock_plan.tcl
if {[file exists $::env(RXV_COMPACT)/scan_restitch.tcl] && ![info exists ::env(RXV_SKIP_RESTITCH)]} {
  source $::env(RXV_COMPACT)/scan_restitch.tcl
}

# MACRO CLOCKS
# Each macro's clock pins, held off the tree by pre_cts.tcl, get a buffer of their own, a copy of the
# nearest leaf buffer of the register tree. It is fed RXV_MACRO_LEVELS buffers up the tree from that
# leaf, so that the macro sees the clock that much before the leaf's registers do. Every macro pin needs
# about 50 ps of hold, and an early clock gives it to the inputs and adds to the read time.
set block [ord::get_db_block]
set macro_levels [expr {[info exists ::env(RXV_MACRO_LEVELS)] ? $::env(RXV_MACRO_LEVELS) : 0}]

proc leaf_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set drives_register 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
        if {$cell ne "" && [get_property $cell is_buffer]} {
          # the tree's dummy loads drive nothing
          set output [[[$iterm getInst] findITerm Y] getNet]
          if {$output ne "NULL"} { lappend next $output }
        } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
          set drives_register 1
        }
      }
      if {$drives_register} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} { lappend found [$iterm getInst] }
        }
      }
    }
    set nets $next
  }
  return $found
}

set by_macro [dict create]
foreach entry $::rxv_macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend by_macro $inst_name [list $pin_name $net_name]
}

dict for {inst_name pins} $by_macro {
  set inst [$block findInst $inst_name]
  set root [$block findNet [lindex $pins 0 1]]
  lassign [[$inst findITerm [lindex $pins 0 0]] getAvgXY] found pin_x pin_y

  set nearest ""
  set distance 0
  foreach leaf [leaf_buffers $root] {
    lassign [[$leaf findITerm Y] getAvgXY] found x y
    set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $d < $distance} {
      set nearest $leaf
      set distance $d
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 930 "no leaf buffer of [$root getName] for $inst_name"
  }

  set name "clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} $inst_name _]"
  set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
  set feed [[$nearest findITerm A] getNet]
  for {set level 0} {$level < $macro_levels} {incr level} {
    set parent [clock_parent_net $feed]
    if {$parent eq "" || $parent eq "NULL"} break
    set feed $parent
  }
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "Clock tree: %s from the input of %s, %.1f um away" $inst_name [$nearest getName] [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}
global_connect
detailed_placement

# TIMING REPAIR
# Hold repair may use the library's hold buffers (HB1 to HB4), which the platform's dont-use pattern
# *xp* bars with the weak cells. One gives the delay of two to four BUFx2 in about the same area, so a
# path that the tree leaves short takes one cell in place of a string of buffers.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
# Port budgets count from the built tree, so the SDC is read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(RXV_SDC)
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
