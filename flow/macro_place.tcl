# core outline
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

set ring_master [[ord::get_db] findMaster RM_IHPSG13_1P_256x32_c2_bm_bist]
set ring_width [expr {double([$ring_master getWidth]) / $dbu}]
set ring_height [expr {double([$ring_master getHeight]) / $dbu}]
set table_master [[ord::get_db] findMaster RM_IHPSG13_1P_256x48_c2_bm_bist]
set table_width [expr {double([$table_master getHeight]) / $dbu}]
set table_height [expr {double([$table_master getWidth]) / $dbu}]

# the west band keeps the plan's share of the core width (350 um of 1600 um), which the detectors fill as the core
# grows with the logic. The gaps between rings take what is left, but no less than 10 um.
set west_band [expr {350.0 / 1600.0 * ($core_right - $core_left)}]
set ring_gap [expr {max(10.0, ($core_right - $core_left - $west_band - 3 * $ring_width) / 2)}]
set ring_row_left [expr {$core_right - 3 * $ring_width - 2 * $ring_gap}]
set channel 30.0

# macro edges across on the site grid, so that the rows cut around them stay on it
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
proc snap {value} {
  upvar #0 ::macro_site_width site
  upvar #0 ::macro_core_left left
  return [expr {$left + round(($value - $left) / $site) * $site}]
}
# a macro against the east core edge snaps west, so that it stays inside the core
proc snap_west {value} {
  upvar #0 ::macro_site_width site
  upvar #0 ::macro_core_left left
  return [expr {$left + floor(($value - $left) / $site) * $site}]
}
set ::macro_site_width $site_width
set ::macro_core_left $core_left

# the macro inside a wrapper instance, whatever the synthesis made of the hierarchy separator, goes with its
# bounding box's lower-left corner at (x, y).
proc place_wrapped {block wrapper x y orient} {
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${wrapper}\\W" [$inst getName]]} {
      $inst setOrient $orient
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus FIRM
      return
    }
  }
  utl::error FLW 809 "no macro inside $wrapper"
}

# ring rows, flush with the north, south and east core edges. A ring's pins are all on its bottom edge, so R0 faces
# them south in the north row and MX faces them north in the south row.
set north_y [expr {$core_top - $ring_height}]
set south_y $core_bottom
for {set index 0} {$index < 3} {incr index} {
  set x [snap [expr {$ring_row_left + $index * ($ring_width + $ring_gap)}]]
  place_wrapped $block u_ring$index $x $north_y R0
  place_wrapped $block u_ring[expr {$index + 3}] $x $south_y MX
}

# 256x48 macros at the east end of the middle band, flush with the east core edge, so that no logic lies beyond
# them: the cell RAM upright on the south pin channel with its pins west (R270), and the candidate RAM lying 60 um
# under the north pin channel with its pins south (R0), which leaves a strip for the north-east ring's hold delay
# cells. The registers, the packet port and the east pins lie between the two. An upright macro at the west end of
# the band walled off the detectors from the scheduler, and the candidate RAM lying right on the cell RAM split the
# registers and pulled their clock buffers across it.
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set cell_x [snap_west [expr {$core_right - $table_width}]]
set cell_y [expr {$south_y + $ring_height + $channel}]
set candidate_width [expr {double([$table_master getWidth]) / $dbu}]
set candidate_height [expr {double([$table_master getHeight]) / $dbu}]
set candidate_x [snap_west [expr {$core_right - $candidate_width}]]
# Its pin edge lies 2.98 um above a row boundary, so the row below keeps its well over 1.8 um from the macro's, which
# runs 0.225 um outside that edge (NW.b1). The macro is 31.42 rows high, so its top edge then lies 0.80 um above the
# next boundary, clear of that row's Metal1 rail, which would touch the macro's own Metal1.
set grid_offset 2.98
set candidate_y [expr {$core_bottom + floor(($north_y - $channel - 60.0 - $candidate_height - $core_bottom - $grid_offset) / $row_height) * $row_height + $grid_offset}]
place_wrapped $block u_cell_ram $cell_x $cell_y R270
place_wrapped $block u_cand_ram $candidate_x $candidate_y R0

# pin channels are free of cells. Along the rings and the candidate RAM, the rows next to the macros (three under a
# macro, two above) are left to the placement script, which puts the capture registers there and blocks the rest.
proc hard_blockage {block x1 y1 x2 y2} {
  set dbu [$block getDbUnitsPerMicron]
  odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}
set north_capture_bottom [expr {(floor(($north_y - $core_bottom) / $row_height) - 3) * $row_height + $core_bottom}]
set south_capture_top [expr {(ceil(($south_y + $ring_height - $core_bottom) / $row_height) + 2) * $row_height + $core_bottom}]
hard_blockage $block $ring_row_left [expr {$north_y - $channel}] $core_right $north_capture_bottom
hard_blockage $block $ring_row_left $south_capture_top $core_right [expr {$south_y + $ring_height + $channel}]
set candidate_capture_bottom [expr {(floor(($candidate_y - $core_bottom) / $row_height + 1e-6) - 3) * $row_height + $core_bottom}]
hard_blockage $block $candidate_x [expr {$candidate_y - $channel}] $core_right $candidate_capture_bottom
# the upright cell RAM's capture registers take the 24 um column of its channel next to the pin edge, and the
# placement script blocks the rest of that column
hard_blockage $block [expr {$cell_x - $channel}] $cell_y [expr {$cell_x - 24.0}] [expr {$cell_y + $table_height}]

# soft blockages over the gaps between macros
proc soft_blockage {block x1 y1 x2 y2} {
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}
for {set index 1} {$index < 3} {incr index} {
  set x [expr {$ring_row_left + $index * ($ring_width + $ring_gap)}]
  soft_blockage $block [expr {$x - $ring_gap}] $north_y $x $core_top
  soft_blockage $block [expr {$x - $ring_gap}] $core_bottom $x [expr {$south_y + $ring_height}]
}
