# Retired: the post-route well-spacing ECO stage of release 1.0 (run 9, runs/well_spacing.rst). It runs in the
# flow of commit be4808c as 'make wells'; no target of the present flow calls it, and CI does not run it. Since
# release 1.1 the NWell clearance at the macros' corners is a placement blockage (flow/bit_columns.tcl).
# Well spacing at the macros' corners, as a scripted ECO on the routed database.
#
# The row under a north ring's pin edge is kept empty (bit_columns.tcl), since the wells of cells there would come
# within the kit's NWell spacing (NW.b1, 1.8 um) of the macro's well. That blockage starts at the macro's west
# edge, so a cell placed against its west end still reaches the macro's well diagonally: in run 8 a core_clk leaf
# buffer stood there and gave the one DRC marker of the run. This stage extends each such blockage past the macro's
# ends by the clearance that the rule needs, moves the cells that stand in the extension to the nearest free sites,
# and reroutes their nets. Every other cell is locked while they move. The row's wells are taken to reach past
# either edge of the row, so the clearance holds for both row orientations.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DB) $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set site_width [[$row getSite] getWidth]

# NWell spacing and the wells' reach past the cell row's edge and past the SRAM's outline, as drawn in the kit's
# cell and SRAM layouts (read in the merged GDS of run 8 at the marker)
set nw_space [expr {round(1.8 * $dbu)}]
set row_well_reach [expr {round(0.39 * $dbu)}]
set macro_well_reach [expr {round(0.225 * $dbu)}]

# one-row blockages that lie along a macro's pin edge; for each, the gap between the row's wells and the macro's,
# and the extension at each end of the macro that the rule then needs
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set macro [$inst getBBox]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] || [$box yMax] - [$box yMin] != $row_height} {
      continue
    }
    if {[$box yMax] <= [$macro yMin] && [$macro yMin] - [$box yMax] < $row_height} {
      set gap [expr {[$macro yMin] - $macro_well_reach - [$box yMax] - $row_well_reach}]
    } elseif {[$box yMin] >= [$macro yMax] && [$box yMin] - [$macro yMax] < $row_height} {
      set gap [expr {[$box yMin] - $row_well_reach - [$macro yMax] - $macro_well_reach}]
    } else {
      continue
    }
    if {$gap >= $nw_space} {
      continue
    }
    # the horizontal clearance between the wells, plus both wells' reach, rounded up to whole sites and one more
    set clearance [expr {sqrt(double($nw_space) * $nw_space - double($gap) * $gap) + $row_well_reach + $macro_well_reach}]
    set extension [expr {(int(ceil($clearance / $site_width)) + 1) * $site_width}]
    if {[$box xMin] == [$macro xMin] && [$box xMin] > [$core xMin]} {
      lappend keepouts [list [$inst getName] west [expr {max([$core xMin], [$box xMin] - $extension)}] [$box yMin] \
        [$box xMin] [$box yMax]]
    }
    if {[$box xMax] == [$macro xMax] && [$box xMax] < [$core xMax]} {
      lappend keepouts [list [$inst getName] east [$box xMax] [$box yMin] \
        [expr {min([$core xMax], [$box xMax] + $extension)}] [$box yMax]]
    }
  }
}
set keepouts [lsort -unique $keepouts]
if {[llength $keepouts] == 0} {
  utl::error FLW 810 "eco_wells: no empty row along a macro's pin edge was found; the floorplan has changed"
}

remove_fillers
global_route -start_incremental

# the extensions as hard blockages, which the detailed placer and the filler placement keep clear
proc um {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}
set movers {}
foreach keepout $keepouts {
  lassign $keepout macro side x1 y1 x2 y2
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
  puts "eco_wells: $macro, $side end: blockage ([um $x1], [um $y1]) to ([um $x2], [um $y2])"
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "BLOCK" || [$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} {
      continue
    }
    if {[$inst isFixed]} {
      utl::error FLW 811 "eco_wells: fixed instance [$inst getName] stands in the well clearance of $macro"
    }
    lappend movers $inst
  }
}
set movers [lsort -unique $movers]
puts "eco_wells: [llength $movers] instances stand in the well clearance"

if {[llength $movers] > 0} {
  # only the cells in the clearance may move
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $movers $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set before [dict create]
  foreach inst $movers {
    dict set before [$inst getName] [$inst getLocation]
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set nets {}
  foreach inst $movers {
    lassign [dict get $before [$inst getName]] x0 y0
    lassign [$inst getLocation] x y
    puts "eco_wells: [$inst getName] ([[$inst getMaster] getName]) moved from ([um $x0], [um $y0]) to ([um $x], [um $y])"
    foreach keepout $keepouts {
      lassign $keepout macro side x1 y1 x2 y2
      set box [$inst getBBox]
      if {!([$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2)} {
        utl::error FLW 812 "eco_wells: [$inst getName] is still in the well clearance of $macro after placement"
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
  }
  set nets [lsort -unique $nets]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco_wells: [llength $nets] nets rerouted"
}
global_route -end_incremental

if {[llength $movers] > 0} {
  set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUT)_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_wells_maze.log \
    -droute_end_iter 64 -verbose 1]
  detailed_route {*}$route_args
  set iteration 0
  while {[check_antennas] && $iteration < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr iteration
  }
  check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_OUT)_antennas.log
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if {![design_is_routed]} {
  error "eco_wells: the design has unrouted nets"
}

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUT).sdc
