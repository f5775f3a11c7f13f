# the mapper's buffers go first, so the netlist is measured as the floorplan step leaves it
remove_buffers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set instance_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr {$instance_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
# rows and sites of the kit
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Release 1.2 keeps release 1.1's outline, 2,092.32 by 1,394.82 um: a core of 357 rows by 4,217 sites (2,024.16 by
# 1,349.46 um). Release 1.1 sized the core from the netlist at 53% (3:2, whole rows), which would give 358 rows and a
# die above the specification's die limit for as little as 3,700 um2 more synthesized area. The margins are whole
# rows and sites, the east and west ones half as wide again as the north and south ones, so the die is 3:2 within a
# site. The netlist must fit the outline instead: its starting utilization, cells without the mapper's buffers and
# macros over the core, stays within 1 point of the target, or the floorplan stops here.
set core_rows 357
set core_sites 4217
set margin_y [expr {6 * $row_height}]
set margin_x [expr {71 * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set utilization [expr {100.0 * $instance_area / ($core_width * $core_height)}]
puts [format "floorplan: starting utilization %.2f%% (target %s%%)" $utilization $::env(CORE_UTILIZATION_TARGET)]
if {abs($utilization - $::env(CORE_UTILIZATION_TARGET)) > 1.0} {
  error [format "starting utilization %.2f%% is more than 1 point from %s%%: the netlist no longer fits the fixed outline" \
    $utilization $::env(CORE_UTILIZATION_TARGET)]
}

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "floorplan: %.0f um2 of cells and macros, core %.2f x %.2f um, die %s" $instance_area $core_width $core_height $::env(DIE_AREA)]
