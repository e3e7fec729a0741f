source $::env(RXV_HOOKS)/scan_map.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# SIZE
set site NULL
foreach lib [$db getLibs] {
  if {[set found [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set utilization [expr {$::env(RXV_UTILIZATION) / 100.0}]
set aspect $::env(RXV_ASPECT_RATIO)
set margin $::env(RXV_CORE_MARGIN)

set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width [expr {sqrt($core_area / $aspect)}]
set core_width [expr {round($width / $site_width) * $site_width}]
set core_height [expr {round($width * $aspect / $row_height) * $row_height}]

# The margin is a whole number of sites and rows, so rows and sites start on the die's grid.
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "Floorplan: cells %.0f um2 (flops as scan flops), macros %.0f um2" $cell_area $macro_area]
puts [format "Floorplan: core %.3f x %.3f um (H/W %.3f), die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height [expr {$core_height / $core_width}] $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
