# GEOMETRY
# Lengths are in um. Static-context row under a band for the north pass-through stage; each bank is a pair with the
# low half mirrored (MY, pins east) and the high half as drawn (R0, pins west), facing across a channel.
# Hot-state row over a band for the south stage, its pairs centred under the static channels.

set ::plan_channel 12.0         ;# between the pins of a pair
set ::plan_edge_band 8.1        ;# pass-through flop band at the north and south edges, 30 rows
set ::plan_halo 1.0             ;# keep-out around each macro
set ::plan_channel_margin 2.0   ;# pins and straps keep this far from a channel

# {name {master orientation x y} ...}; the lower-left corner of each macro, as placed.
proc plan_macros {core static_size hot_size} {
  lassign $core x0 y0 x1 y1
  lassign $static_size static_width static_height
  lassign $hot_size hot_width hot_height
  set half [expr {$::plan_channel / 2.0}]
  set static_y [expr {$y1 - $::plan_edge_band - $static_height}]
  set hot_y [expr {$y0 + $::plan_edge_band}]

  set result {}
  foreach bank {0 1} center [plan_channel_centers $core] {
    lappend result u_static_b${bank}_lo [list fakeram_256x64 MY [expr {$center - $half - $static_width}] $static_y]
    lappend result u_static_b${bank}_hi [list fakeram_256x64 R0 [expr {$center + $half}] $static_y]
    set low [expr {2 * $bank}]
    set high [expr {2 * $bank + 1}]
    lappend result u_hot_b$low [list fakeregfile_128x64 MY [expr {$center - $half - $hot_width}] $hot_y]
    lappend result u_hot_b$high [list fakeregfile_128x64 R0 [expr {$center + $half}] $hot_y]
  }
  return $result
}

# Channel centres at the quarter points of the core's width, bank 0 to the west.
proc plan_channel_centers {core} {
  lassign $core x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  return [list [expr {$x0 + 0.25 * $width}] [expr {$x0 + 0.75 * $width}]]
}

# {from to ...}: x ranges that pins on the north and south edges leave free.
proc plan_channel_spans {core} {
  set spans {}
  set reach [expr {$::plan_channel / 2.0 + $::plan_channel_margin}]
  foreach center [plan_channel_centers $core] {
    lappend spans [expr {$center - $reach}] [expr {$center + $reach}]
  }
  return $spans
}

proc plan_core {block} {
  set dbu [$block getDbUnitsPerMicron]
  set box [$block getCoreArea]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc plan_die {block} {
  set dbu [$block getDbUnitsPerMicron]
  set box [$block getDieArea]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc plan_master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# The instance whose name contains the pattern, of the given master; exactly one must match.
proc plan_find_macro {block pattern master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match "*$pattern*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "[llength $found] instances of $master_name match *$pattern*, expected one"
  }
  return [lindex $found 0]
}
