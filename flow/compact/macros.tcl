# Macros of the compact derivative (flow/compact/plan.tcl), then a fence for each pass-through stage.
source $::env(RXV_COMPACT)/plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [plan_core $block]
set plan [plan_macros $core [plan_master_size fakeram_256x64] [plan_master_size fakeregfile_128x64]]

set placed 0
dict for {pattern spec} $plan {
  lassign $spec master_name orientation x y
  set inst [plan_find_macro $block $pattern $master_name]
  lassign $core x0 y0 x1 y1
  lassign [plan_master_size $master_name] width height
  if {$x < $x0 || $x + $width > $x1 || $y < $y0 || $y + $height > $y1} {
    utl::error FLW 902 "[$inst getName] at ($x, $y) does not fit in the core; the outline is too narrow for the macro rows"
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set halo [expr {round($::plan_halo * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
  incr placed
}
puts "Placed $placed macros"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "  %-40s %-20s %-3s (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  }
}
