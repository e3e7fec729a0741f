# Procedures of the ECN ECO's stages: cell and net state, the nets to route again, and the route.

proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { $iterm getName }]
  lsort [concat $pins [lmap bterm [$net getBTerms] { $bterm getName }]]
}

proc snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [cell_state $inst]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets [$net getName] [net_pins $net]
  }
  list $cells $nets
}

# Lock every cell of the start, legalize the rest, then free them again.
proc legalize_new {block cells_before} {
  set added {}
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
      lappend added $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # The placer's search reaches 40 um across and 20 um up or down, since the new cells of one cone
  # start at nearly the same place between locked cells.
  if {[llength $added]} {
    # one name a call: a list of several quotes the escaped brackets of flattened names again
    set added_cells {}
    foreach inst $added {
      lappend added_cells {*}[get_cells [$inst getName]]
    }
    set_placement_padding -instances $added_cells -left 1 -right 1
    detailed_placement -max_displacement {40 20}
    set_placement_padding -instances $added_cells -left 0 -right 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return $added
}

# Nets whose pins changed, or with a cell that was added, resized or moved, and nets whose wire is
# split on a gcell line over one of their pins away from its access points (eco_7: such a split stops
# the incremental detailed route with DRT-1231).
proc nets_to_route {block cells_before nets_before} {
  set changed_cells [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
      dict set changed_cells $name 1
    }
  }
  set changed_nets {}
  set listed [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
    if {!$touched} {
      foreach iterm [$net getITerms] {
        if {[dict exists $changed_cells [[$iterm getInst] getName]]} { set touched 1; break }
      }
    }
    if {$touched} {
      lappend changed_nets $net
      dict set listed $name 1
    }
  }

  set gcell_grid [$block getGCellGrid]
  set gcell_lines [dict create]
  foreach x [$gcell_grid getGridX] { dict set gcell_lines x$x 1 }
  foreach y [$gcell_grid getGridY] { dict set gcell_lines y$y 1 }
  set decoder [odb::dbWireDecoder]
  set split_nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    if {[dict exists $listed [$net getName]]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lassign [[$iterm getInst] getLocation] x0 y0
      set access [lmap ap [$iterm getPrefAccessPoints] {
        lassign [$ap getPoint] x y
        list [expr {$x + $x0}] [expr {$y + $y0}]
      }]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $access]
    }
    set ends {}
    set last ""
    $decoder begin [$net getWire]
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
        if {$last ne ""} { lappend ends $last }
        set last ""
        set first 1
      } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$first} { lappend ends $point; set first 0 }
        set last $point
      }
    }
    if {$last ne ""} { lappend ends $last }
    set split 0
    foreach point $ends {
      lassign $point x y
      if {![dict exists $gcell_lines x$x] && ![dict exists $gcell_lines y$y]} continue
      foreach pin $pins {
        lassign $pin x0 y0 x1 y1 access
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 && $point ni $access} { set split 1; break }
      }
      if {$split} break
    }
    if {$split} {
      lappend changed_nets $net
      incr split_nets
    }
  }
  puts "ECO: $split_nets nets with a wire split on a pin away from its access point"
  list $changed_nets [dict size $changed_cells]
}

# Destroy the wires of the listed nets and route them again, globally and in detail.
proc route_again {block changed_nets list_path stem} {
  set listed [open $list_path w]
  foreach net $changed_nets {
    puts $listed [$net getName]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  close $listed
  if {[catch {
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$stem.rpt
  } message]} {
    utl::error FLW 941 "ECO global route failed: $message"
  }
  if {[catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt \
      -output_maze $::env(RESULTS_DIR)/${stem}_maze.log -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5
  } message]} {
    utl::error FLW 941 "ECO detailed route failed: $message"
  }
  if {![design_is_routed]} {
    utl::error FLW 940 "ECO left unrouted nets"
  }
}

# Routed wires from a separate extraction, read for every corner after the SDC.
proc read_routed_timing {spef} {
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc $::env(RXV_SDC)
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc slack_line {label} {
  format "%s: setup %.1f ps, hold %.1f ps, hold TNS %.1f ps" $label \
    [sta::worst_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]
}

# A start cell that repair made wider goes back to its own master: it is locked in place, and a wider
# cell can overlap a locked neighbour (the second ECN run stopped on two such overlaps). Swaps of
# threshold voltage keep the width and stay.
proc revert_wider {block cells_before} {
  set reverted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    set old_master [[ord::get_db] findMaster [lindex [dict get $cells_before $name] 0]]
    set master [$inst getMaster]
    if {$master ne $old_master && [$master getWidth] > [$old_master getWidth]} {
      $inst swapMaster $old_master
      incr reverted
    }
  }
  puts "ECN: $reverted widened start cells back to their own size"
}
