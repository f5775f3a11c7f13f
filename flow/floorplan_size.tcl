# the mapper's buffers go first, so the netlist is measured as the floorplan step leaves it
remove_buffers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
# core at the target utilization of cells and macros together
set core_area [expr {$instance_area * 100.0 / $::env(CORE_UTILIZATION_TARGET)}]

# rows and sites of the kit
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# the outline is 3:2 with its long edges north and south, its core height the nearest whole number of rows. Margins
# are whole rows and sites, so the core stays on the rows and routing tracks, and the east and west ones are half as
# wide again as the north and south ones, so the die is 3:2 as well (within a site).
set margin_y [expr {6 * $row_height}]
set margin_x [expr {71 * $site_width}]
set core_height [expr {round(sqrt($core_area / 1.5) / $row_height) * $row_height}]
set core_width [expr {round((1.5 * ($core_height + 2 * $margin_y) - 2 * $margin_x) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "floorplan: %.0f um2 of cells and macros, core %.2f x %.2f um, die %s" $instance_area $core_width $core_height $::env(DIE_AREA)]
