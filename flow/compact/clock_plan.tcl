# PLANNED CLOCK ARRIVALS
# Port budgets count from the mean clock arrival of the port registers, with a minimum input delay of 0.
# A capture register at or after that mean needs hold buffers on every bit of its input bus, so groups
# of registers are moved along the built tree as a whole, within sign-off's port skew bars.
set block [ord::get_db_block]

proc clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The net one clock buffer up the tree, or "" at the root.
proc clock_parent_net {net} {
  set driver [clock_net_driver $net]
  if {$driver eq ""} { return "" }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
  return [[$inst findITerm A] getNet]
}

# PASS-THROUGH STAGES
# Stage 1 sits by the pt_in pins, so its inputs have almost no wire to hold against. Stage 2's part of
# the clk_pt tree gets RXV_PT_STAGE2_BUFFERS more buffers, so that stage 1 is early against the mean of
# the port registers and stage 2 late, and the bus between them, about 140 um long, pays the difference.
proc clock_kinds {net} {
  global clock_kinds_of
  set id [$net getId]
  if {[info exists clock_kinds_of($id)]} { return $clock_kinds_of($id) }
  set kinds {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend kinds [expr {[string first u_pt_pipe.pt_out [$inst getName]] == 0 ? "stage2" : "other"}]
      continue
    }
    # the tree's dummy loads drive nothing
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend kinds {*}[clock_kinds [$output getNet]] }
    }
  }
  set clock_kinds_of($id) [lsort -unique $kinds]
  return $clock_kinds_of($id)
}

set buffers [expr {[info exists ::env(RXV_PT_STAGE2_BUFFERS)] ? $::env(RXV_PT_STAGE2_BUFFERS) : 0}]
if {$buffers > 0} {
  set roots {}
  set pending [list [[$block findBTerm clk_pt] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      if {[clock_kinds $output] eq "stage2"} {
        lappend roots $inst
      } else {
        lappend pending $output
      }
    }
  }
  set added 0
  foreach root $roots {
    set input [$root findITerm A]
    set net [$input getNet]
    lassign [$root getLocation] x y
    for {set step 0} {$step < $buffers} {incr step} {
      set name "clkbuf_plan_[regsub -all {[^A-Za-z0-9]+} [$root getName] _]_$step"
      set buffer [odb::dbInst_create $block [$root getMaster] $name]
      set delayed [odb::dbNet_create $block "${name}_clk"]
      $delayed setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $delayed
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net $delayed
      incr added
    }
    $input disconnect
    $input connect $net
  }
  puts "Clock plan: stage 2 of clk_pt behind $added buffers, over [llength $roots] branches"
}
