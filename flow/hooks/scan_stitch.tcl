# Stitch the scan chains by location after global placement, one clock domain a chain.
# SDFH has only QN, so every stage inverts.
source [file join [file dirname $::env(RXV_SDC)] scan_ports.tcl]

set block [ord::get_db_block]

# The net that a port reaches, past the buffer that buffer_ports put next to it.
proc port_side_iterm_net {bterm} {
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set iterm [lindex $iterms 0]
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "" && [string match BUF* [[$inst getMaster] getName]]} {
      foreach other [$inst getITerms] {
        if {$other ne $iterm && [$other isOutputSignal] && [$other getNet] ne "NULL"} {
          return [list $inst $other]
        }
      }
    }
  }
  return [list "" ""]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# {inst x y} members, north up the west half of each stripe and south down the east half
proc stripe_walk {members stripe_count} {
  set members [lsort -integer -index 1 $members]
  set total [llength $members]
  set order {}
  for {set stripe 0} {$stripe < $stripe_count} {incr stripe} {
    set first [expr {$stripe * $total / $stripe_count}]
    set last [expr {($stripe + 1) * $total / $stripe_count - 1}]
    set part [lrange $members $first $last]
    set half [expr {[llength $part] / 2}]
    lappend order {*}[lsort -integer -increasing -index 2 [lrange $part 0 [expr {$half - 1}]]]
    lappend order {*}[lsort -integer -decreasing -index 2 [lrange $part $half end]]
  }
  return $order
}

# The flow buffers the inputs before the chains exist, and a scan_in port then has no load, so it
# gets its buffer here: the master that buffer_ports gives the other inputs, inside the core at the
# port, for detailed placement to legalize. Returns the buffered net.
proc scan_in_buffer {block port index} {
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block [$port getName]]
    $port connect $port_net
  }
  set net [odb::dbNet_create $block "scan_in_${index}_buffered"]
  port_buffer $block "scan_in_${index}_buffer" $port_net $net $port
  return $net
}

# A port buffer from net_in to net_out, inside the core at the port.
proc port_buffer {block name net_in net_out port} {
  set master [[ord::get_db] findMaster $::rxv_port_buffer]
  if {$master eq "NULL"} {
    utl::error FLW 961 "port buffer master $::rxv_port_buffer is not in the libraries"
  }
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $net_in
  [$inst findITerm Y] connect $net_out
  set pin [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], ([$pin xMin] + [$pin xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], ([$pin yMin] + [$pin yMax]) / 2))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}
set ::rxv_port_buffer BUFx2_ASAP7_75t_L

# A chain never ends on a synchronizer's first stage.
proc first_stage {name} {
  return [string match {*_sync.meta_q*} $name]
}

set flops [scan_flops_by_clock]
set chains [llength [get_ports {scan_in[*]}]]
set plan [scan_chain_plan $flops $chains]

set index 0
set report {}
dict for {clock count} $plan {
  if {$count == 0} continue
  # A hop from one clock gate's flops to another's, or to the ungated flops, crosses two branches of
  # the tree and misses hold by their skew. The flops are walked one clock net at a time, west to east,
  # and the chains are cut from that one sequence, so a chain changes clock net only where a net ends.
  set by_net [dict create]
  foreach cell [dict get $flops $clock] {
    set inst [sta::sta_to_db_inst $cell]
    dict lappend by_net [[[$inst findITerm CLK] getNet] getName] [list $inst {*}[location $inst]]
  }
  set total [llength [dict get $flops $clock]]
  set chain_length [expr {double($total) / $count}]

  # clock nets west to east by their flops' mean x
  set nets {}
  dict for {net members} $by_net {
    set sum 0.0
    foreach member $members { set sum [expr {$sum + [lindex $member 1]}] }
    lappend nets [list $net [expr {$sum / [llength $members]}]]
  }
  set sequence {}
  foreach entry [lsort -real -index 1 $nets] {
    set members [dict get $by_net [lindex $entry 0]]
    set stripe_count [expr {max(1, round([llength $members] / $chain_length))}]
    lappend sequence {*}[lmap member [stripe_walk $members $stripe_count] { lindex $member 0 }]
  }

  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set order [lrange $sequence $first $last]
    while {[first_stage [[lindex $order end] getName]]} {
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }

    # scan_in to the first flop, through a port buffer
    set in_port [$block findBTerm "scan_in\[$index\]"]
    lassign [port_side_iterm_net $in_port] buffer buffer_out
    if {$buffer ne ""} {
      set source_net [$buffer_out getNet]
    } else {
      set source_net [scan_in_buffer $block $in_port $index]
    }
    set previous $source_net
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set qn [$inst findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        $qn connect [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      }
      set previous [$qn getNet]
    }

    # last flop to scan_out, replacing the constant that the RTL drives
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set out_net [$out_port getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set buffer_in [[$driver getInst] findITerm A]
      set tie_net [$buffer_in getNet]
      $buffer_in disconnect
      $buffer_in connect $previous
    } else {
      # No port buffer: the port gets its own, so that it never shares the last QN net with the
      # functional logic that the flop also drives (signoff's port_buffers found nine such ports).
      set tie_net $out_net
      $out_port disconnect
      set port_net [odb::dbNet_create $block "scan_out_${index}_port"]
      $out_port connect $port_net
      port_buffer $block "scan_out_${index}_buffer" $previous $port_net $out_port
    }
    if {$tie_net ne "NULL" && $tie_net ne $previous} {
      foreach iterm [$tie_net getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
          odb::dbInst_destroy $inst
        }
      }
      if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbNet_destroy $tie_net
      }
    }

    lappend report [list $index $clock $order]
    incr index
  }
}

# CHAIN LIST
# One line a flop, from scan_in to scan_out; the value at scan_out after a flop's stage is inverted
# once for each stage from that flop on.
set path $::env(RESULTS_DIR)/scan_chains.txt
set channel [open $path w]
puts $channel "# chain  clock  position  instance   (SDFH, inverting; position 0 is next to scan_in)"
foreach entry $report {
  lassign $entry chain clock order
  set position 0
  foreach inst $order {
    puts $channel "$chain $clock $position [$inst getName]"
    incr position
  }
}
close $channel

set longest 0
foreach entry $report {
  set longest [expr {max($longest, [llength [lindex $entry 2]])}]
}
puts "Scan: [llength $report] chains stitched, longest $longest flops, list in [file tail $path]"
foreach entry $report {
  lassign $entry chain clock order
  puts [format "  scan_in\[%d\] -> scan_out\[%d\]  %-9s %4d flops" $chain $chain $clock [llength $order]]
}

# buffer_ports added cells in this step, and their supply pins are not on the grid yet
global_connect
