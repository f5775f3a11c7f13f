set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# the scan flop of the design's reset registers
set flop_counts [dict create]
foreach inst [$block getInsts] {
  if {[string match "sg13g2_sdfr*" [[$inst getMaster] getName]]} {
    dict incr flop_counts [[$inst getMaster] getName]
  }
}
set flop_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $flop_counts] 0]

# group contents: the flop in the lower row, the gates side by side in the upper one
set gate_kinds {nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 inv sg13g2_inv_1 mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1
  a21oi sg13g2_a21oi_1 buf sg13g2_buf_2}
set gates_width 0
foreach {kind master_name} $gate_kinds {
  incr gates_width [[[ord::get_db] findMaster $master_name] getWidth]
}
set group_width [expr {max($gates_width, [[[ord::get_db] findMaster $flop_master] getWidth])}]
set group_height [expr {2 * $row_height}]

# Groups sit on a grid of at most 150 um pitch, 14 by 9 nodes of 144.6 by 149.9 um, so a cell inside the grid is
# within 104 um of a node. Nodes on the macros are dropped, which leaves about 100 groups of eight, 1% of the
# placed cells.
set columns [expr {int(ceil([$core dx] / (150.0 * $dbu)))}]
set rows [expr {int(ceil([$core dy] / (150.0 * $dbu)))}]
set step_x [expr {double([$core dx]) / $columns}]
set step_y [expr {double([$core dy]) / $rows}]
set reach [expr {min($step_x, $step_y) / 2}]

# no-go boxes: macros grown by their 30 um pin channel and 10 um more on every side, all placement blockages, and
# every fixed cell
set keepout [expr {round(40.0 * $dbu)}]
set obstacles {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
      [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
  } elseif {[$inst isFixed]} {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# row spans and orientation by the row's y
set ::spare_row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::spare_row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc row_orient {y left right} {
  foreach span [dict get $::spare_row_spans $y] {
    lassign $span span_left span_right orient
    if {$span_left <= $left && $right <= $span_right} {
      return $orient
    }
  }
  return ""
}

proc group_fits {x y width height obstacles} {
  foreach row_y [list $y [expr {$y + $height / 2}]] {
    if {![dict exists $::spare_row_spans $row_y] || [row_orient $row_y $x [expr {$x + $width}]] eq ""} {
      return 0
    }
  }
  foreach box $obstacles {
    lassign $box x1 y1 x2 y2
    if {$x < $x2 && $x1 < $x + $width && $y < $y2 && $y1 < $y + $height} {
      return 0
    }
  }
  return 1
}

# nearest free spot for each node, within half the pitch; a node with none is dropped
set spots {}
set dropped 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set node_x [expr {[$core xMin] + ($column + 0.5) * $step_x}]
    set node_y [expr {[$core yMin] + ($row + 0.5) * $step_y}]
    set near {}
    foreach box $obstacles {
      lassign $box x1 y1 x2 y2
      if {$x2 > $node_x - $reach - $group_width && $x1 < $node_x + $reach + $group_width &&
          $y2 > $node_y - $reach - $group_height && $y1 < $node_y + $reach + $group_height} {
        lappend near $box
      }
    }
    set candidates {}
    set first_row [expr {int(floor(($node_y - $reach - [$core yMin]) / $row_height))}]
    set last_row [expr {int(ceil(($node_y + $reach - [$core yMin]) / $row_height))}]
    set first_site [expr {int(floor(($node_x - $reach - $group_width / 2.0 - [$core xMin]) / $site_width))}]
    set last_site [expr {int(ceil(($node_x + $reach - $group_width / 2.0 - [$core xMin]) / $site_width))}]
    for {set index $first_row} {$index <= $last_row} {incr index} {
      set y [expr {[$core yMin] + $index * $row_height}]
      for {set site $first_site} {$site <= $last_site} {incr site 2} {
        set x [expr {[$core xMin] + $site * $site_width}]
        set distance [expr {hypot($x + $group_width / 2.0 - $node_x, $y + $row_height - $node_y)}]
        if {$distance <= $reach} {
          lappend candidates [list $distance $x $y]
        }
      }
    }
    set found 0
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate distance x y
      if {[group_fits $x $y $group_width $group_height $near]} {
        lappend spots [list $x $y]
        set found 1
        break
      }
    }
    if {!$found} {
      incr dropped
    }
  }
}

# A spare flop is clocked from the core_clk port like any register, so the tree gives it a leaf, and the chain
# stitching that follows takes it into a core chain. It is then shifted by the scan test and needs no exception in
# the scan checks, and its scan connection stays if a change puts it to use.
set clock_net [[$block findBTerm core_clk] getNet]
set ::spare_groups {}
set list_file [open $::env(RESULTS_DIR)/spare_cells.tsv w]
puts $list_file "instance\tmaster\tx_dbu\ty_dbu\torient"
set group 0
foreach spot $spots {
  lassign $spot x y
  set placed {}
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster $flop_master] spare_${group}_flop]
  lappend placed [list $flop $x $y]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm Q] connect [odb::dbNet_create $block spare_${group}_q]

  set gates {}
  set gate_x $x
  foreach {kind master_name} $gate_kinds {
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] spare_${group}_$kind]
    lappend placed [list $gate $gate_x [expr {$y + $row_height}]]
    lappend gates $gate
    incr gate_x [[$gate getMaster] getWidth]
  }
  lappend ::spare_groups [list $group [expr {$x + $group_width}] $y $flop $gates]

  foreach entry $placed {
    lassign $entry inst inst_x inst_y
    set orient [row_orient $inst_y $inst_x [expr {$inst_x + [[$inst getMaster] getWidth]}]]
    $inst setOrient $orient
    $inst setLocation $inst_x $inst_y
    $inst setPlacementStatus FIRM
    puts $list_file [join [list [$inst getName] [[$inst getMaster] getName] $inst_x $inst_y $orient] "\t"]
  }
  incr group
}
close $list_file
puts [format "spare_cells: %d groups on a %d by %d grid of %.1f by %.1f um, %d nodes on macros dropped" $group \
  $columns $rows [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] $dropped]
