# Outline of the compact derivative, given by its core (flow/compact/config.mk) rather than by a
# utilization, since the derivative's die area is a limit of its own.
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

set site NULL
foreach lib [$db getLibs] {
  if {[set found [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width $::env(RXV_CORE_WIDTH)
set core_height $::env(RXV_CORE_HEIGHT)
set margin $::env(RXV_CORE_MARGIN)
foreach {value unit what} [list $core_width $site_width "core width" $core_height $row_height "core height" \
                              $margin $site_width "margin" $margin $row_height "margin"] {
  set count [expr {$value / $unit}]
  if {abs($count - round($count)) > 1e-6} {
    utl::error FLW 903 "$what $value um is not a whole number of $unit um"
  }
}

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

puts [format "Floorplan: cells %.0f um2 (flops as scan flops), macros %.0f um2" $cell_area $macro_area]
puts [format "Floorplan: core %.3f x %.3f um (H/W %.3f), die %.3f x %.3f um (%.1f um2), utilization %.1f%%" \
  $core_width $core_height [expr {$core_height / $core_width}] $die_width $die_height \
  [expr {$die_width * $die_height}] [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
