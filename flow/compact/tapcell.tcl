# Taps and end caps as in release 1.0 (flow/hooks/tapcell.tcl), then a fence for each pass-through
# stage, which global placement must respect.
source $::env(RXV_COMPACT)/plan.tcl
source $::env(RXV_HOOKS)/tapcell.tcl

# PASS-THROUGH STAGE FENCES
# Stage 2 below the static row and stage 1 below stage 2 (plan.tcl), outside the macro channels. A fence is exclusive: it holds its stage's flops, the gate that alone drives each flop's D
# (the synchronous reset) and the taps in its rows, and no other cell.

# x on the site grid of the core, rounded down or up
proc snap_site {x origin direction} {
  set sites [expr {($x - $origin) / 0.054}]
  set sites [expr {$direction eq "down" ? floor($sites + 1e-6) : ceil($sites - 1e-6)}]
  return [expr {$origin + $sites * 0.054}]
}

# x ranges from x0 to x1 outside the channels
proc free_spans {x0 x1 channels origin} {
  set ranges [list [list $x0 $x1]]
  foreach {low high} $channels {
    set next {}
    foreach range $ranges {
      lassign $range a b
      if {$high <= $a || $low >= $b} {
        lappend next $range
        continue
      }
      if {$low > $a} { lappend next [list $a $low] }
      if {$high < $b} { lappend next [list $high $b] }
    }
    set ranges $next
  }
  set spans {}
  foreach range $ranges {
    lappend spans [snap_site [lindex $range 0] $origin up] [snap_site [lindex $range 1] $origin down]
  }
  return $spans
}

proc stage_members {block prefix} {
  set members {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] != 0} continue
    lappend members $inst
    set d [$inst findITerm D]
    if {$d eq "NULL" || [set net [$d getNet]] eq "NULL"} continue
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    if {[llength $drivers] == 1 && [llength [$net getITerms]] == 2 && ![[[lindex $drivers 0] getMaster] isSequential]} {
      lappend members [lindex $drivers 0]
    }
  }
  return $members
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [plan_core $block]
lassign $core x0 y0 x1 y1
lassign [plan_master_size fakeram_256x64] static_width static_height
lassign [plan_master_size fakeregfile_128x64] hot_width hot_height
set rows [compact_rows $core $static_height $hot_height]
# the span of the pt_in pins along the south edge, from the pin table
set channel [open $::env(RXV_PIN_TABLE) r]
set span_from ""
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] eq "span" && [lindex $line 1] eq "pt_in"} {
    lassign [lrange $line 3 4] span_from span_to
  }
}
close $channel
if {$span_from eq ""} {
  utl::error FLW 905 "the pin table has no span for pt_in"
}
lassign [plan_die $block] die_x0 die_y0 die_x1 die_y1
set pins_x0 [expr {max($x0, $die_x0 + $span_from * ($die_x1 - $die_x0))}]
set pins_x1 [expr {min($x1, $die_x0 + $span_to * ($die_x1 - $die_x0))}]
set spans [free_spans $pins_x0 $pins_x1 [plan_channel_spans $core] $x0]
# synthesis names stage 2's flops after the output they drive
foreach {stage prefix} {1 u_pt_pipe.stage1_q 2 u_pt_pipe.pt_out} {
  lassign [dict get $rows stage$stage] band_y0 band_y1
  set region [odb::dbRegion_create $block pt_stage$stage]
  $region setRegionType EXCLUSIVE
  foreach {span_x0 span_x1} $spans {
    odb::dbBox_create $region [expr {round($span_x0 * $dbu)}] [expr {round($band_y0 * $dbu)}] \
      [expr {round($span_x1 * $dbu)}] [expr {round($band_y1 * $dbu)}]
  }
  set group [odb::dbGroup_create $region pt_stage$stage]
  set members [stage_members $block $prefix]
  set flops 0
  foreach inst $members {
    $group addInst $inst
    if {[[$inst getMaster] isSequential]} { incr flops }
  }
  # the taps and end caps in the fence's rows belong to it too
  set taps 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(TAP_CELL_NAME)} continue
    lassign [$inst getLocation] x y
    if {$y < round($band_y0 * $dbu) || $y >= round($band_y1 * $dbu)} continue
    foreach {span_x0 span_x1} $spans {
      if {$x >= round($span_x0 * $dbu) && $x < round($span_x1 * $dbu)} {
        $group addInst $inst
        incr taps
      }
    }
  }
  if {$flops != 576} {
    utl::error FLW 904 "pass-through stage $stage has $flops flops, expected 576"
  }
  puts [format "Fence pt_stage%d: %d flops, %d gates and %d taps, y %.3f to %.3f um" $stage $flops \
    [expr {[llength $members] - $flops}] $taps $band_y0 $band_y1]
}
