set max_length 400
set out_dir $::env(SCAN_OUT)
set problems 0

proc problem {message} {
  global problems
  puts "scan-shift problem: $message"
  incr problems
}

proc flops {count} {
  return [expr {$count == 1 ? "1 flop" : "$count flops"}]
}

proc give_up {message} {
  puts "scan-shift cannot run: $message"
  exit 1
}

# READ DESIGN
if {[info exists ::env(SCAN_ODB)] && $::env(SCAN_ODB) ne ""} {
  set source_file $::env(SCAN_ODB)
  if {![file readable $source_file] || [catch {read_db $source_file} message]} {
    give_up "cannot read $source_file"
  }
} elseif {[info exists ::env(SCAN_NETLIST)] && $::env(SCAN_NETLIST) ne ""} {
  set source_file $::env(SCAN_NETLIST)
  foreach lef $::env(SCAN_LEFS) {
    if {[catch {read_lef $lef} message]} {
      give_up "cannot read $lef ($message)"
    }
  }
  if {![file readable $source_file] || [catch {read_verilog $source_file} message]} {
    give_up "cannot read $source_file"
  }
  if {[catch {link_design $::env(SCAN_TOP)} message]} {
    give_up "cannot link $::env(SCAN_TOP) in $source_file ($message)"
  }
} else {
  give_up "no design given (set SCAN_ODB, or SCAN_NETLIST, SCAN_LEFS and SCAN_TOP)"
}

set block [[[ord::get_db] getChip] getBlock]
puts "scan-shift design [$block getName] from $source_file"

# The Verilog writer takes a macro's bus pins from its Liberty view.
set macro_masters {}
set physical_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match BLOCK* $type]} {
    lappend macro_masters [$master getName]
  } elseif {[regexp {SPACER|WELLTAP|ENDCAP|ANTENNA} $type]} {
    lappend physical_masters [$master getName]
  }
}
set macro_masters [lsort -unique $macro_masters]
set physical_masters [lsort -unique $physical_masters]

set macro_libs {}
foreach name $macro_masters {
  set lib [file join $::env(SCAN_LIB_DIR) $name.lib]
  if {![file readable $lib]} {
    give_up "no Liberty view for macro $name"
  }
  lappend macro_libs $lib
}
foreach lib $macro_libs {
  if {[catch {read_liberty $lib} message]} {
    give_up "cannot read $lib ($message)"
  }
}

# CELL ROLES
proc is_scan_flop {master} {
  return [regexp {^SDF[HL]x} [$master getName]]
}

proc is_buffer {master} {
  return [regexp {^(BUFx|HB[0-9]xp)} [$master getName]]
}

proc is_inverter {master} {
  return [regexp {^(INVx|INVxp|CKINVDCx)} [$master getName]]
}

proc is_clock_gate {master} {
  return [regexp {^ICGx} [$master getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc input_iterm {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    return ""
  }
  return $iterm
}

# CLOCK ROOTS
# A flop's clock is traced back through buffers, inverters and clock gates
# to a top port. Any other driver names the domain by its own pin.
array set root_of_net {}

proc clock_root {net} {
  global root_of_net
  if {$net eq "NULL" || $net eq ""} {
    return "unconnected"
  }
  set key [$net getName]
  if {[info exists root_of_net($key)]} {
    return $root_of_net($key)
  }

  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    set root "undriven net $key"
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_buffer $master] || [is_inverter $master]} {
        set root [clock_root [[input_iterm $inst A] getNet]]
      } elseif {[is_clock_gate $master]} {
        set root [clock_root [[input_iterm $inst CLK] getNet]]
      } else {
        set root "[$inst getName]/[[$iterm getMTerm] getName] ([$master getName])"
      }
    }
  }
  set root_of_net($key) $root
  return $root
}

# NEXT CHAIN ELEMENT
# From a net, the chain goes on at a scan input or a scan_out port, reached
# directly or through buffers and inverters. Functional loads are passed by.
proc chain_sinks {net inversions} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]

    if {[is_scan_flop $master] && $pin eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {[is_buffer $master] || [is_inverter $master]} {
      set next_inversions [expr {$inversions + [is_inverter $master]}]
      set output [output_iterm $inst]
      if {$output ne ""} {
        lappend found {*}[chain_sinks [$output getNet] $next_inversions]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
      lappend found [list port $index $inversions]
    }
  }
  return $found
}

proc describe {element} {
  if {[lindex $element 0] eq "flop"} {
    return "SI of [[lindex $element 1] getName]"
  }
  return "scan_out\[[lindex $element 1]\]"
}

# TRACE CHAINS
set chain_count 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    set chain_count [expr {max($chain_count, $index + 1)}]
  }
}
set out_count 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    set out_count [expr {max($out_count, $index + 1)}]
  }
}
if {$chain_count == 0} {
  give_up "no scan_in ports"
}
if {$chain_count != $out_count} {
  problem "$chain_count scan_in ports against $out_count scan_out ports"
}

array set on_chain {}
set chain_table {}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  set length 0
  set inversions 0
  set domains {}
  set status ok
  set whole 0

  while {1} {
    if {$net eq "NULL"} {
      set status "broken after [flops $length], open net"
      break
    }
    set sinks [chain_sinks $net $inversions]
    if {[llength $sinks] == 0} {
      set status "broken after [flops $length], net [$net getName] reaches no scan input"
      break
    }
    if {[llength $sinks] > 1} {
      set names [lmap element $sinks {describe $element}]
      set status "forks after [flops $length] at net [$net getName] into [join $names {, }]"
      break
    }

    lassign [lindex $sinks 0] kind target inversions
    if {$kind eq "port"} {
      if {$target == $chain} {
        set whole 1
      } else {
        set status "ends at scan_out\[$target\]"
      }
      break
    }

    set name [$target getName]
    if {[info exists on_chain($name)]} {
      set status "reaches $name twice, which chain $on_chain($name) already holds"
      break
    }
    set on_chain($name) $chain
    incr length

    set root [clock_root [[input_iterm $target CLK] getNet]]
    if {[lsearch -exact $domains $root] < 0} {
      lappend domains $root
    }

    set output [input_iterm $target QN]
    if {$output ne ""} {
      incr inversions
    } else {
      set output [input_iterm $target Q]
    }
    set net [$output getNet]
  }

  if {$status eq "ok" && $length == 0} {
    set status "holds no flop"
  }
  if {$status eq "ok" && $length > $max_length} {
    set status "holds $length flops, over $max_length"
  }
  if {$status eq "ok" && [llength $domains] > 1} {
    set status "mixes clocks [join $domains {, }]"
  }
  if {$status ne "ok"} {
    problem "chain $chain $status"
  }

  lappend chain_table [list $chain $length [expr {$inversions % 2}] [join $domains {,}] $status $whole]
}

# SCAN FLOPS OUTSIDE THE CHAINS
set loose {}
foreach inst [$block getInsts] {
  if {[is_scan_flop [$inst getMaster]] && ![info exists on_chain([$inst getName])]} {
    lappend loose [$inst getName]
  }
}
if {[llength $loose] > 0} {
  problem "[flops [llength $loose]] of scan type on no chain, first [lindex $loose 0]"
}

set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "scan-shift [flops $plain] without scan left out of the chains"

# CHAIN TABLE
set table [open [file join $out_dir chains.txt] w]
puts $table [format "%-6s %-7s %-7s %-12s %s" chain length invert clock status]
foreach row $chain_table {
  lassign $row chain length invert domain status
  puts $table [format "%-6s %-7s %-7s %-12s %s" $chain $length $invert $domain $status]
}
close $table

set flops_total 0
foreach row $chain_table {
  incr flops_total [lindex $row 1]
}
puts "scan-shift traced $chain_count chains, $flops_total flops"

# NETLIST AND STUBS
write_verilog [file join $out_dir netlist.v]

set stubs [open [file join $out_dir physical.v] w]
foreach name $physical_masters {
  puts $stubs "module $name ();\nendmodule\n"
}
close $stubs

set macro_list [open [file join $out_dir macro_libs.txt] w]
puts $macro_list [join $macro_libs "\n"]
close $macro_list

# TESTBENCH
# Every clock runs at 100 MHz in phase. Scan inputs change on the falling edge
# and scan outputs are sampled just before it, so a bit driven at falling edge
# n is seen at falling edge n + length.
set ports {}
array set port_width {}
array set port_direction {}
foreach bterm [$block getBTerms] {
  # Supply pins of a routed block are not in the written netlist.
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bit -1
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    set name $base
  }
  if {![info exists port_width($name)]} {
    lappend ports $name
    set port_width($name) 0
    set port_direction($name) [$bterm getIoType]
  }
  set port_width($name) [expr {max($port_width($name), $bit + 1)}]
}

set clocks {}
foreach name [concat $::env(SCAN_CLOCKS) [lmap row $chain_table {split [lindex $row 3] ,}]] {
  foreach port $name {
    if {[info exists port_direction($port)] && [lsearch -exact $clocks $port] < 0} {
      lappend clocks $port
    }
  }
}
set held_high [concat $::env(SCAN_RESETS) scan_en scan_mode]

set longest 0
foreach row $chain_table {
  set longest [expr {max($longest, [lindex $row 1])}]
}
set compared 256
set cycles [expr {$longest + $compared}]

set tb [open [file join $out_dir scan_shift_tb.sv] w]
puts $tb "`timescale 1ns/1ps\n"
puts $tb "module scan_shift_tb;\n"
puts $tb "  localparam int CHAINS = $chain_count;"
puts $tb "  localparam int CYCLES = $cycles;"
set lengths [lmap row $chain_table {expr {[lindex $row 5] ? [lindex $row 1] : -1}}]
set inverts [lmap row $chain_table {lindex $row 2}]
puts $tb "  localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $tb "  localparam bit INVERT \[CHAINS\] = '{[join $inverts {, }]};\n"

puts $tb "  // PORTS"
foreach name $ports {
  if {$port_width($name) > 0} {
    puts $tb "  logic \[[expr {$port_width($name) - 1}]:0\] $name;"
  } else {
    puts $tb "  logic $name;"
  }
}
puts $tb "  logic clock = 1'b0;\n"

puts $tb "  [$block getName] dut ("
set connections [lmap name $ports {format "    .%s(%s)" $name $name}]
puts $tb "[join $connections ",\n"]\n  );\n"

puts $tb "  // CLOCKS, 100 MHZ"
puts $tb "  always #5 clock = ~clock;"
foreach name $clocks {
  puts $tb "  assign $name = clock;"
}
puts $tb ""

puts $tb "  // HELD INPUTS"
puts $tb "  initial begin"
foreach name $ports {
  if {$port_direction($name) ne "INPUT" || [lsearch -exact $clocks $name] >= 0 || $name eq "scan_in"} {
    continue
  }
  if {[lsearch -exact $held_high $name] >= 0} {
    puts $tb "    $name = '1;"
  } else {
    puts $tb "    $name = '0;"
  }
}
puts $tb "  end\n"

puts $tb {  // SHIFT
  bit sent [CHAINS][CYCLES];
  int errors [CHAINS];
  int first_error [CHAINS];

  initial begin
    int failed;

    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      first_error[chain] = -1;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        sent[chain][cycle] = 1'($urandom);
      end
    end
    scan_in = '0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (LENGTH[chain] >= 0 && cycle >= LENGTH[chain]) begin
          if (scan_out[chain] !== (sent[chain][cycle - LENGTH[chain]] ^ INVERT[chain])) begin
            if (errors[chain] == 0) begin
              first_error[chain] = cycle;
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = sent[chain][cycle];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] < 0) begin
        $display("chain %0d not simulated, it does not reach its scan_out", chain);
        failed++;
      end else if (errors[chain] > 0) begin
        $display("chain %0d length %0d invert %0d: %0d of %0d bits wrong, first at shift %0d",
                 chain, LENGTH[chain], INVERT[chain], errors[chain], CYCLES - LENGTH[chain], first_error[chain]);
        failed++;
      end else begin
        $display("chain %0d length %0d invert %0d: %0d bits arrived", chain, LENGTH[chain], INVERT[chain], CYCLES - LENGTH[chain]);
      end
    end
    if (failed == 0) begin
      $display("SHIFT PASS %0d chains", CHAINS);
    end else begin
      $display("SHIFT FAIL %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule}
close $tb

if {$problems > 0} {
  puts "scan-shift structure has $problems problems"
  exit 2
}
puts "scan-shift structure clean"
exit 0
