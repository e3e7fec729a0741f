# Pins of the compact derivative: release 1.0's hook (flow/hooks/pins.tcl) with two changes for the
# shorter north and south edges. A span may name several layers, which its pins take in turn, and a
# pin keeps off the tracks under the supply straps of its own layer (flow/hooks/pdn.tcl), so that its
# wire leaves the edge on that layer.
source $::env(RXV_COMPACT)/plan.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
lassign [plan_die $block] die_x0 die_y0 die_x1 die_y1
set core [plan_core $block]

# TABLE
set spans [dict create]
set members [dict create]
set channel [open $::env(RXV_PIN_TABLE) r]
while {[gets $channel line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  switch [lindex $line 0] {
    span { dict set spans [lindex $line 1] [lrange $line 2 end] }
    pin  { dict lappend members [lindex $line 1] [lindex $line 2] }
    default { utl::error FLW 910 "pin table: cannot read '$line'" }
  }
}
close $channel

# Track positions of a layer across an edge: y for west and east, x for north and south.
proc edge_tracks {block tech layer_name edge} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$edge in {west east}} {
    return [$grid getGridY]
  }
  return [$grid getGridX]
}

# Ranges along the edge, in um, after the macro channels are taken out.
proc free_ranges {start end channels} {
  set ranges [list [list $start $end]]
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
  return $ranges
}

# Evenly spaced points over the ranges, one for each pin.
proc spread {ranges count} {
  set total 0.0
  foreach range $ranges { set total [expr {$total + [lindex $range 1] - [lindex $range 0]}] }
  set step [expr {$total / $count}]
  set points {}
  for {set i 0} {$i < $count} {incr i} {
    set along [expr {($i + 0.5) * $step}]
    foreach range $ranges {
      lassign $range a b
      if {$along <= $b - $a} {
        lappend points [expr {$a + $along}]
        break
      }
      set along [expr {$along - ($b - $a)}]
    }
  }
  return $points
}

# Straps of the core grid that run across the north and south edges (flow/hooks/pdn.tcl): offset,
# width, spacing between the VDD and VSS strap, pitch, in um from the core's west edge.
set straps [dict create M5 {0.3 0.12 0.072 5.4} M7 {1.0 0.544 0.192 10.8}]

# Whether a track position (um) lies under a strap of the layer, or within its spacing.
proc under_strap {straps layer_name along core_origin} {
  if {![dict exists $straps $layer_name]} { return 0 }
  lassign [dict get $straps $layer_name] offset width spacing pitch
  set local [expr {fmod($along - $core_origin - $offset, $pitch)}]
  if {$local < 0} { set local [expr {$local + $pitch}] }
  # VDD strap from 0 to width, VSS strap from width + spacing, each kept by one spacing either side
  foreach start [list 0.0 [expr {$width + $spacing}]] {
    if {$local > $start - $spacing && $local < $start + $width + $spacing} { return 1 }
    if {$local - $pitch > $start - $spacing && $local - $pitch < $start + $width + $spacing} { return 1 }
  }
  return 0
}

# PLACEMENT
set depth 0.192
set placed 0
dict for {group span} $spans {
  lassign $span edge start end layer_name channels
  if {![dict exists $members $group]} continue
  set names [dict get $members $group]
  if {$edge in {west east}} {
    set length [expr {$die_y1 - $die_y0}]
    set origin $die_y0
  } else {
    set length [expr {$die_x1 - $die_x0}]
    set origin $die_x0
  }
  set excluded {}
  if {$channels eq "free"} {
    set excluded [plan_channel_spans $core]
  }
  set ranges [free_ranges [expr {$origin + $start * $length}] [expr {$origin + $end * $length}] $excluded]
  set points [spread $ranges [llength $names]]

  set layer_names [split $layer_name ,]
  if {$edge in {west east}} {
    set core_origin [lindex $core 1]
  } else {
    set core_origin [lindex $core 0]
  }
  set tracks [dict create]
  foreach layer $layer_names {
    set usable {}
    foreach track [edge_tracks $block $tech $layer $edge] {
      if {![under_strap $straps $layer [expr {$track / double($dbu)}] $core_origin]} {
        lappend usable $track
      }
    }
    dict set tracks $layer $usable
  }
  set taken [dict create]
  set turn 0
  set last -1
  foreach name $names point $points {
    set layer [lindex $layer_names [expr {$turn % [llength $layer_names]}]]
    incr turn
    # nearest free track of the pin's layer past the previous pin, so that the order holds
    set target [expr {round($point * $dbu)}]
    set best ""
    foreach track [dict get $tracks $layer] {
      if {$track <= $last || [dict exists $taken $layer,$track]} continue
      if {$best eq "" || abs($track - $target) < abs($best - $target)} { set best $track }
    }
    set last $best
    if {$best eq ""} {
      utl::error FLW 912 "no free $layer track for $name"
    }
    dict set taken $layer,$best 1
    set along [expr {$best / double($dbu)}]
    set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
    switch $edge {
      west  { set location [list $die_x0 $along]; set size [list $depth $width] }
      east  { set location [list $die_x1 $along]; set size [list $depth $width] }
      south { set location [list $along $die_y0]; set size [list $width $depth] }
      north { set location [list $along $die_y1]; set size [list $width $depth] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr placed
  }
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 911 "[llength $unplaced] ports have no row in the pin table: [lrange $unplaced 0 9]"
}
puts "Placed $placed pins from [file tail $::env(RXV_PIN_TABLE)]"
