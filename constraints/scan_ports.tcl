# Chains fill the clocks in the order of all_clocks, each chain in one domain.
set ::scan_flop_masters {DFFHQN* SDFH* DFFLQN* SDFL*}
set ::scan_max_flops 400

proc scan_flops_by_clock {} {
  set found [dict create]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    dict set found $name {}
    foreach cell [all_registers -clock $clock -cells -edge_triggered] {
      set master [get_property $cell ref_name]
      foreach pattern $::scan_flop_masters {
        if {[string match $pattern $master]} {
          dict lappend found $name $cell
          break
        }
      }
    }
  }
  return $found
}

# {clock chains ...}: at least ceil(flops / 400) chains a clock, the rest to the longest chains.
proc scan_chain_plan {flops chains} {
  set plan [dict create]
  set used 0
  dict for {clock cells} $flops {
    set count [llength $cells]
    set need [expr {($count + $::scan_max_flops - 1) / $::scan_max_flops}]
    dict set plan $clock $need
    incr used $need
  }
  if {$used > $chains} {
    error "scan: $used chains are needed at $::scan_max_flops flops a chain, and the top has $chains"
  }
  for {} {$used < $chains} {incr used} {
    set longest ""
    set length 0
    dict for {clock count} $plan {
      set flops_here [llength [dict get $flops $clock]]
      if {$count > 0 && $flops_here / double($count) > $length} {
        set longest $clock
        set length [expr {$flops_here / double($count)}]
      }
    }
    if {$longest eq ""} break
    dict incr plan $longest
  }
  return $plan
}

# {port clock ...} for every scan_in and scan_out bit.
proc scan_port_clocks {} {
  set chains [llength [get_ports {scan_in[*]}]]
  set plan [scan_chain_plan [scan_flops_by_clock] $chains]
  set result {}
  set index 0
  dict for {clock count} $plan {
    for {set i 0} {$i < $count} {incr i} {
      lappend result "scan_in\[$index\]" $clock "scan_out\[$index\]" $clock
      incr index
    }
  }
  set first [get_name [lindex [all_clocks] 0]]
  for {} {$index < $chains} {incr index} {
    lappend result "scan_in\[$index\]" $first "scan_out\[$index\]" $first
  }
  return $result
}
