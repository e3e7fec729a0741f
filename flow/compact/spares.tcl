# SPARE CELLS FOR METAL-ONLY CHANGES
source [file join [file dirname $::env(RXV_SDC)] scan_ports.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# CLUSTER CONTENTS
# Inverters mend a polarity and, with a NAND2 or NOR2, make an AND or OR. The two-input gates come in
# pairs, since most fixes gate one signal with another. AOI21 and OAI21 add a term to a path in one cell.
# The kit has no multiplexer, so AO22 with a spare inverter on the select stands in for one. The buffer
# drives a long patch wire or pads a hold path. The flop adds a stage or a state bit; it is a scan flop
# (SDFH is on the dont-use list only to keep the resizer from choosing it) so that it joins a chain like
# every other flop. There is one flop a cluster, because its clock pin draws power every cycle (1.25 uW
# at TT and 1 GHz, by the Liberty).
set spare_kinds {
  inv   INVx2_ASAP7_75t_L   2
  buf   BUFx2_ASAP7_75t_L   1
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2  NOR2x1_ASAP7_75t_L  2
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  ao22  AO22x1_ASAP7_75t_L  1
  flop  SDFHx1_ASAP7_75t_L  1
}
set tie_master_name TIELOx1_ASAP7_75t_L

# {kind suffix master} in placement order, the tie cell first
set members {}
foreach {kind master_name count} [list tielo $tie_master_name 1 {*}$spare_kinds] {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 970 "spare master $master_name is not in the libraries"
  }
  for {set i 0} {$i < $count} {incr i} {
    lappend members [list $kind [expr {$kind eq "tielo" ? "tielo" : "${kind}_$i"}] $master]
  }
}

# CLUSTER FOOTPRINT
# Two rows of about equal width; offsets {x row} from the cluster's lower-left corner.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set total_width 0
foreach member $members {
  incr total_width [[lindex $member 2] getWidth]
}
set offsets {}
set x 0
set row 0
set cluster_width 0
foreach member $members {
  if {$row == 0 && 2 * $x >= $total_width} {
    set x 0
    set row 1
  }
  lappend offsets [list $x $row]
  incr x [[lindex $member 2] getWidth]
  set cluster_width [expr {max($cluster_width, $x)}]
}
set cluster_height [expr {2 * $row_height}]

# GRID
# Tiles of at most 21 um a side with a cluster at the centre of each, so that no point of a tile lies
# farther from its cluster than half the tile's diagonal.
set pitch_limit [expr {21.0 * $dbu}]
set columns [expr {int(ceil([$core dx] / $pitch_limit))}]
set rows [expr {int(ceil([$core dy] / $pitch_limit))}]
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $rows}]

# KEEP-OUTS
# Macros with their halos, and the exclusive regions (the pass-through stage fences).
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend keepouts [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend keepouts [list [$inst getName] [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
foreach region [$block getRegions] {
  if {[$region getRegionType] ne "EXCLUSIVE"} continue
  foreach box [$region getBoundaries] {
    lappend keepouts [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# ORFS sources this file inside a procedure, so the procedures below take the geometry as a dict.
set area [dict create core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] keepouts $keepouts \
  half_width [expr {$cluster_width / 2.0}] half_height [expr {$cluster_height / 2.0}] row_height $row_height]

# The keep-out that a cluster centred at (x, y) would overlap, or "" if none and inside the core.
proc cluster_conflict {area x y} {
  set half_width [dict get $area half_width]
  set half_height [dict get $area half_height]
  lassign [dict get $area core] core_x0 core_y0 core_x1 core_y1
  if {$x - $half_width < $core_x0 || $x + $half_width > $core_x1 ||
      $y - $half_height < $core_y0 || $y + $half_height > $core_y1} {
    return "the core edge"
  }
  foreach keepout [dict get $area keepouts] {
    lassign $keepout name x0 y0 x1 y1
    if {$x + $half_width > $x0 && $x - $half_width < $x1 && $y + $half_height > $y0 && $y - $half_height < $y1} {
      return $name
    }
  }
  return ""
}

# The nearest legal centre lies on a line through the point or along an edge of a keep-out or of the
# core, pushed out by half the cluster and one row more, which leaves room for snapping to the rows.
proc nearest_legal {area x y} {
  set margin_x [expr {[dict get $area half_width] + [dict get $area row_height]}]
  set margin_y [expr {[dict get $area half_height] + [dict get $area row_height]}]
  lassign [dict get $area core] core_x0 core_y0 core_x1 core_y1
  set xs [list $x [expr {$core_x0 + $margin_x}] [expr {$core_x1 - $margin_x}]]
  set ys [list $y [expr {$core_y0 + $margin_y}] [expr {$core_y1 - $margin_y}]]
  foreach keepout [dict get $area keepouts] {
    lassign $keepout name x0 y0 x1 y1
    lappend xs [expr {$x0 - $margin_x}] [expr {$x1 + $margin_x}]
    lappend ys [expr {$y0 - $margin_y}] [expr {$y1 + $margin_y}]
  }
  set best {}
  set best_distance 0
  foreach candidate_x $xs {
    foreach candidate_y $ys {
      set distance [expr {hypot($candidate_x - $x, $candidate_y - $y)}]
      if {$best ne {} && $distance >= $best_distance} continue
      if {[cluster_conflict $area $candidate_x $candidate_y] eq ""} {
        set best [list $candidate_x $candidate_y]
        set best_distance $distance
      }
    }
  }
  return $best
}

set clusters {}
set moved_count 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
    set y [expr {[$core yMin] + ($row + 0.5) * $pitch_y}]
    set conflict [cluster_conflict $area $x $y]
    if {$conflict eq ""} {
      lappend clusters [list c${column}_r$row $x $y $x $y ""]
      continue
    }
    set moved [nearest_legal $area $x $y]
    if {$moved eq {}} {
      utl::error FLW 971 "no legal place for spare cluster c${column}_r$row near ([microns $x], [microns $y])"
    }
    lassign $moved moved_x moved_y
    lappend clusters [list c${column}_r$row $x $y $moved_x $moved_y [format "moved %.2f um from (%s, %s), in %s" \
      [expr {hypot($moved_x - $x, $moved_y - $y) / $dbu}] [microns $x] [microns $y] $conflict]]
    incr moved_count
  }
}

# COVERAGE
# Placeable points of the core every micron, each with its distance to the nearest cluster. Clusters
# pushed aside by the macros can leave a point farther than 15 um, mostly along the north edge; such a
# point gets a cluster of its own, the farthest first, until none is left.
set reach [expr {15.0 * $dbu}]
set samples {}
set step $dbu
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
  for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
    set inside 0
    foreach keepout $keepouts {
      lassign $keepout keepout_name x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set inside 1
        break
      }
    }
    if {!$inside} { lappend samples $x $y }
  }
}
set distances [lrepeat [expr {[llength $samples] / 2}] 1e12]
set counted $clusters
set extra 0
while 1 {
  foreach cluster $counted {
    lassign $cluster name grid_x grid_y cluster_x cluster_y
    set updated {}
    foreach {x y} $samples distance $distances {
      lappend updated [expr {min($distance, hypot($x - $cluster_x, $y - $cluster_y))}]
    }
    set distances $updated
  }
  set worst [tcl::mathfunc::max {*}$distances]
  set index [lsearch -exact -real $distances $worst]
  set worst_x [lindex $samples [expr {2 * $index}]]
  set worst_y [lindex $samples [expr {2 * $index + 1}]]
  if {$worst <= $reach} break
  if {$extra == 20} {
    utl::error FLW 976 "20 added spare clusters still leave ([microns $worst_x], [microns $worst_y]) [microns $worst] um from a cluster"
  }
  set conflict [cluster_conflict $area $worst_x $worst_y]
  set place [expr {$conflict eq "" ? [list $worst_x $worst_y] : [nearest_legal $area $worst_x $worst_y]}]
  if {$place eq {}} {
    utl::error FLW 971 "no legal place for a spare cluster near ([microns $worst_x], [microns $worst_y])"
  }
  set counted [list [list e$extra $worst_x $worst_y {*}$place [format "added for (%s, %s), %.2f um from the others" \
    [microns $worst_x] [microns $worst_y] [expr {$worst / $dbu}]]]]
  lappend clusters {*}$counted
  incr extra
}

# CLOCK AND SCAN ENABLE
# The spare flops take clk_core at its port, ahead of every clock gate, so the port must drive the net.
set clock_port [$block findBTerm clk_core]
if {$clock_port eq "NULL" || [set clock_net [$clock_port getNet]] eq "NULL"} {
  utl::error FLW 972 "clk_core has no port or no net"
}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} {
    utl::error FLW 972 "clk_core's net [$clock_net getName] is driven by [[$iterm getInst] getName], not by its port"
  }
}
if {"clk_core" ni [lmap source [get_property [get_clocks clk_core] sources] { get_full_name $source }]} {
  utl::error FLW 972 "the clock clk_core is not defined on the port clk_core"
}

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Global placement buffers scan_en into a tree. Each spare flop takes the nearest of its nets that
# already feed scan flops, by the place of the net's driver: {net x y}.
proc enable_nets {port} {
  set found {}
  set nets [list [$port getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set flops 0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[$iterm isInputSignal] && [string match BUF* $master_name]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} { lappend next $output }
        } elseif {[[$iterm getMTerm] getName] eq "SE" && [string match SDF* $master_name]} {
          incr flops
        }
      }
      if {$flops == 0} continue
      set place [box_center [[lindex [$port getBPins] 0] getBBox]]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set place [box_center [[$iterm getInst] getBBox]] }
      }
      lappend found [list $net {*}$place]
    }
    set nets $next
  }
  return $found
}
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  utl::error FLW 973 "the top has no scan_en port, or it is unconnected"
}
set enable_nets [enable_nets $enable_port]
if {![llength $enable_nets]} {
  utl::error FLW 973 "scan_en reaches no scan flop"
}

proc nearest_enable {enable_nets x y} {
  set best ""
  set best_distance 0
  foreach entry $enable_nets {
    lassign $entry net net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# SCAN PLAN
# The scan port constraints in the floorplan's SDC follow the chain plan without the spare flops, so
# they must not change it.
set chain_count [llength [get_ports {scan_in[*]}]]
set flops_before [scan_flops_by_clock]
set plan_before [scan_chain_plan $flops_before $chain_count]

# CELLS
set row_orient [dict create]
foreach row_object [$block getRows] {
  dict set row_orient [lindex [$row_object getOrigin] 1] [$row_object getOrient]
}

set placed {}
set dont_touch_cells {}
set dont_touch_nets {}
set spare_flops {}
foreach cluster $clusters {
  lassign $cluster name grid_x grid_y x y
  set low [odb::dbNet_create $block spare_${name}_low]
  if {$low eq "NULL"} {
    utl::error FLW 974 "net spare_${name}_low exists already"
  }
  lappend dont_touch_nets [$low getName]

  set left [expr {[$core xMin] + round(($x - $cluster_width / 2.0 - [$core xMin]) / $site_width) * $site_width}]
  set bottom [expr {[$core yMin] + round(($y - $cluster_height / 2.0 - [$core yMin]) / $row_height) * $row_height}]
  foreach member $members offset $offsets {
    lassign $member kind suffix master
    set inst [odb::dbInst_create $block $master spare_${name}_$suffix]
    if {$inst eq "NULL"} {
      utl::error FLW 974 "instance spare_${name}_$suffix exists already"
    }
    switch $kind {
      tielo {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} { $iterm connect $low }
        }
      }
      flop {
        [$inst findITerm D] connect $low
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect [nearest_enable $enable_nets $x $y]
        lappend spare_flops [$inst getName]
      }
      default {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} { $iterm connect $low }
        }
      }
    }
    if {$kind ne "flop"} {
      lappend dont_touch_cells [$inst getName]
    }

    lassign $offset offset_x offset_row
    set cell_y [expr {$bottom + $offset_row * $row_height}]
    if {[dict exists $row_orient $cell_y]} {
      $inst setOrient [dict get $row_orient $cell_y]
    }
    $inst setLocation [expr {$left + $offset_x}] $cell_y
    $inst setPlacementStatus PLACED
    lappend placed [list [$inst getName] [$master getName] [expr {$left + $offset_x}] $cell_y $kind]
  }
}

# Supplies first, since global_connect skips dont_touch cells (ODB-0383).
global_connect

# Repair must neither remove nor resize the spare gates. The flops stay free: the clock tree builder
# stops on a dont_touch sink (ODB-0370).
set_dont_touch [get_cells $dont_touch_cells]
set_dont_touch [get_nets $dont_touch_nets]

# Timing must see every spare flop as a register of clk_core, and the chain plan must stand.
set flops_after [scan_flops_by_clock]
set clock_flops [lmap cell [dict get $flops_after clk_core] { get_full_name $cell }]
set missing {}
foreach flop $spare_flops {
  if {$flop ni $clock_flops} { lappend missing $flop }
}
if {[llength $missing]} {
  utl::error FLW 975 "[llength $missing] spare flops are not registers of clk_core: [lrange $missing 0 4]"
}
set plan_after [scan_chain_plan $flops_after $chain_count]
if {$plan_after ne $plan_before} {
  utl::error FLW 975 "the spare flops change the scan chain plan from {$plan_before} to {$plan_after}"
}

# REPORT
set path $::env(RESULTS_DIR)/spare_cells.txt
set channel [open $path w]
puts $channel "# instance  master  x  y   (lower-left corner in um, as placed after global placement)"
foreach entry $placed {
  lassign $entry inst_name master_name x y
  puts $channel "$inst_name $master_name [microns $x] [microns $y]"
}
close $channel

puts [format "Spares: %d clusters, a %d x %d grid at a pitch of %.3f x %.3f um (%d moved off keep-outs) and %d added" \
  [llength $clusters] $columns $rows [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] $moved_count $extra]
foreach cluster $clusters {
  lassign $cluster name grid_x grid_y x y note
  puts [format "  %-7s (%7s, %7s)  %s" $name [microns $x] [microns $y] $note]
}
set by_kind [dict create]
foreach entry $placed {
  dict incr by_kind [lindex $entry 4]
}
puts "Spares: [join [lmap {kind count} $by_kind { list $kind $count }] {, }]; [llength $placed] cells, list in [file tail $path]"
puts [format "Spares: every placeable point of the core within %.2f um of a cluster, the farthest at (%s, %s)" \
  [expr {$worst / $dbu}] [microns $worst_x] [microns $worst_y]]
