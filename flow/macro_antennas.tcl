# A memory input is a weak gate for the kit's antenna rule Ant.b (metal joined to a gate, layer by layer, over the
# gate area, at most 200 unless a diode joins it by then). Its LEF gives 0.20 um2 of gate and 10 to 12 um2 of the
# macro's own Metal2, so about 140 um of routed Metal2 reach the limit. The router's check passes such nets, since
# the kit's LEF rules let the driver's drain protect the net even where the pin's part joins it only through a
# higher metal. Every input read at 90% of the limit gets a diode on the nearest free site and, if that does not
# help, a buffer beside the pin. An input at the limit at the end stops the stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DB) $::env(ECO_SDC)
source [file join [file dirname [info script]] eco_route.tcl]

set RATIO_LIMIT 200.0
set MARGIN 0.9
set DIODE_MASTER sg13g2_antennanp
# um, since the rows of the pin channels hold only the capture registers
set DIODE_REACH 30.0
set BUFFER_MASTER sg13g2_buf_2
set BUFFER_REACH 40.0

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# gate and internal metal areas by pin and layer, from the memories' LEF files
proc read_pin_antenna {files} {
  set areas [dict create]
  foreach file $files {
    set in [open $file]
    set macro ""
    set pin ""
    while {[gets $in line] >= 0} {
      set words [regexp -inline -all {\S+} $line]
      switch -- [lindex $words 0] {
        MACRO { set macro [lindex $words 1] }
        PIN { set pin [lindex $words 1] }
        ANTENNAGATEAREA - ANTENNAPARTIALMETALAREA {
          lassign $words kind area keyword layer
          if {$macro eq "" || $pin eq "" || $keyword ne "LAYER" || ![string is double -strict $area]} {
            error "macro_antennas: cannot read '$line' in $file"
          }
          dict set areas $macro/$pin $kind $layer $area
        }
      }
    }
    close $in
  }
  return $areas
}
set pin_areas [read_pin_antenna $::env(ADDITIONAL_LEFS)]
if {[dict size $pin_areas] == 0} {
  error "macro_antennas: no pin antenna areas in $::env(ADDITIONAL_LEFS)"
}

set METALS {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

proc metal_index {layer} {
  return [lsearch -exact $::METALS [$layer getName]]
}

# The net's conductors as items {kind low high x0 y0 x1 y1 iterm}: a wire segment on metal low = high, a via
# between metals low and high, or a pin on the metals low to high of its cell. Metals are counted from 0 (Metal1).
proc net_items {net} {
  set items {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lappend items [list via [metal_index [$via getBottomLayer]] [metal_index [$via getTopLayer]] {*}$box ""]
        } else {
          set metal [metal_index [$shape getTechLayer]]
          lappend items [list metal $metal $metal {*}$box ""]
        }
      }
    }
  }
  foreach iterm [$net getITerms] {
    set metals {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set metal [metal_index [$geometry getTechLayer]]
        if {$metal >= 0} {
          lappend metals $metal
        }
      }
    }
    if {$metals eq ""} {
      error "macro_antennas: no metal pin shape for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set box [$iterm getBBox]
    lappend items [list pin [tcl::mathfunc::min {*}$metals] [tcl::mathfunc::max {*}$metals] [$box xMin] [$box yMin] \
      [$box xMax] [$box yMax] $iterm]
  }
  foreach item $items {
    if {[lindex $item 1] < 0 || [lindex $item 2] < 0} {
      error "macro_antennas: a conductor of net [$net getName] is on a layer outside $::METALS"
    }
  }
  return $items
}

# the metal from which two touching items join, or -1 if they never do
proc join_metal {a b} {
  lassign $a kind_a low_a high_a
  lassign $b kind_b low_b high_b
  if {$kind_a eq "pin" && $kind_b eq "pin"} {
    return -1
  }
  if {$kind_a ne "via" && $kind_b ne "via"} {
    # wire or pin against wire or pin: a metal that both occupy
    set low [expr {max($low_a, $low_b)}]
    return [expr {$low <= min($high_a, $high_b) ? $low : -1}]
  }
  if {$kind_a eq "via" && $kind_b eq "via"} {
    return [expr {($low_a == $low_b || $low_a == $high_b || $high_a == $low_b) ? max($high_a, $high_b) : -1}]
  }
  if {$kind_b eq "via"} {
    lassign [list $low_a $high_a $low_b $high_b] low_b high_b low_a high_a
  }
  # a via (a) against a wire or pin (b): one of the via's metals must be b's
  foreach metal [list $low_a $high_a] {
    if {$metal >= $low_b && $metal <= $high_b} {
      return [expr {max($high_a, $low_b)}]
    }
  }
  return -1
}

# union area in um2, so that segments overlapping at bends count once
proc union_area {rects} {
  set xs {}
  foreach rect $rects {
    lappend xs [lindex $rect 0] [lindex $rect 2]
  }
  set xs [lsort -integer -unique $xs]
  set area 0.0
  for {set k 0} {$k < [llength $xs] - 1} {incr k} {
    set left [lindex $xs $k]
    set right [lindex $xs [expr {$k + 1}]]
    set spans {}
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend spans [list $y0 $y1]
      }
    }
    set covered 0
    set top ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$top eq "" || $y0 > $top} {
        set covered [expr {$covered + $y1 - $y0}]
        set top $y1
      } elseif {$y1 > $top} {
        set covered [expr {$covered + $y1 - $top}]
        set top $y1
      }
    }
    set area [expr {$area + double($right - $left) * $covered}]
  }
  return [expr {$area / ($::dbu * $::dbu)}]
}

proc find_root {parents_name index} {
  upvar $parents_name parents
  while {$parents($index) != $index} {
    set parents($index) $parents($parents($index))
    set index $parents($index)
  }
  return $index
}

# Ant.b ratio at a memory pin. At each metal, the part of the net that the metals made so far join to the pin adds
# that metal's area over the gate area, unless a cell output or a diode is in the part. Returns the sum and the
# wires of the unprotected part that adds the most.
proc pin_ratio {iterm pin_area} {
  set items [net_items [$iterm getNet]]
  set count [llength $items]
  set joins {}
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $items $i] _kind _low _high ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $items $j] _kind _low _high bx0 by0 bx1 by1
      if {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
        set metal [join_metal [lindex $items $i] [lindex $items $j]]
        if {$metal >= 0} {
          lappend joins [list $metal $i $j]
        }
      }
    }
  }
  set pin_index -1
  for {set i 0} {$i < $count} {incr i} {
    if {[lindex $items $i 7] eq $iterm} {
      set pin_index $i
    }
  }
  if {$pin_index < 0} {
    error "macro_antennas: pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not among its net's conductors"
  }
  set gate ""
  set inside 0.0
  set sum 0.0
  set worst 0.0
  set worst_wires {}
  set wires {}
  for {set metal 0} {$metal < [llength $::METALS]} {incr metal} {
    set layer [lindex $::METALS $metal]
    if {[dict exists $pin_area ANTENNAGATEAREA $layer]} {
      set gate [dict get $pin_area ANTENNAGATEAREA $layer]
    }
    if {[dict exists $pin_area ANTENNAPARTIALMETALAREA $layer]} {
      set inside [expr {$inside + [dict get $pin_area ANTENNAPARTIALMETALAREA $layer]}]
    }
    if {$gate eq ""} {
      continue
    }
    array unset parents
    for {set i 0} {$i < $count} {incr i} {
      set parents($i) $i
    }
    foreach join $joins {
      lassign $join at i j
      if {$at <= $metal} {
        set parents([find_root parents $i]) [find_root parents $j]
      }
    }
    set root [find_root parents $pin_index]
    set rects {}
    set wires {}
    set protected 0
    for {set i 0} {$i < $count} {incr i} {
      if {[find_root parents $i] != $root} {
        continue
      }
      lassign [lindex $items $i] kind low high x0 y0 x1 y1 other
      if {$kind eq "metal" && $low == $metal} {
        lappend rects [list $x0 $y0 $x1 $y1]
      }
      if {$kind eq "metal"} {
        lappend wires [list $x0 $y0 $x1 $y1]
      }
      if {$kind eq "pin" && $low <= $metal && [[[$other getInst] getMaster] getType] ne "BLOCK" &&
          ([$other isOutputSignal] || [[[$other getInst] getMaster] getName] eq $::DIODE_MASTER)} {
        set protected 1
      }
    }
    if {!$protected} {
      set share [expr {($inside + [union_area $rects]) / $gate}]
      set sum [expr {$sum + $share}]
      if {$share > $worst} {
        set worst $share
        set worst_wires $wires
      }
    }
    set inside 0.0
  }
  return [list $sum $worst_wires]
}

set master [[ord::get_db] findMaster $DIODE_MASTER]
if {$master eq "NULL"} {
  error "macro_antennas: no master $DIODE_MASTER"
}

# memory inputs whose Ant.b ratio reaches the given share of the limit, as {iterm net ratio wires-of-the-worst-part}
proc inputs_over {label share} {
  set over {}
  set inputs 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      incr inputs
      set key [[$inst getMaster] getName]/[[$iterm getMTerm] getName]
      if {![dict exists $::pin_areas $key ANTENNAGATEAREA]} {
        error "macro_antennas: no gate area for $key in the LEF files"
      }
      lassign [pin_ratio $iterm [dict get $::pin_areas $key]] ratio wires
      if {$ratio >= $share * $::RATIO_LIMIT} {
        puts [format "macro_antennas: %s, %s/%s on net %s, Ant.b ratio %.0f" $label [$inst getName] \
          [[$iterm getMTerm] getName] [$net getName] $ratio]
        lappend over [list $iterm $net $ratio $wires]
      }
    }
  }
  if {$inputs == 0} {
    error "macro_antennas: no memory inputs found"
  }
  puts [format "macro_antennas: %s, %d of %d memory inputs at or above %.0f" $label [llength $over] $inputs \
    [expr {$share * $::RATIO_LIMIT}]]
  return $over
}
set targets [inputs_over "before" $MARGIN]

set pins_before [net_pins]
remove_fillers
global_route -start_incremental

# diodes on the free sites nearest the unprotected wires
proc distance_to_wires {x y wires} {
  set best ""
  foreach wire $wires {
    lassign $wire x0 y0 x1 y1
    set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc free_site_near {wires master reach} {
  set block [ord::get_db_block]
  set width [$master getWidth]
  set height [$master getHeight]
  set margin [expr {round($reach * $::dbu)}]
  set wx0 [expr {[tcl::mathfunc::min {*}[lmap wire $wires {lindex $wire 0}]] - $margin}]
  set wy0 [expr {[tcl::mathfunc::min {*}[lmap wire $wires {lindex $wire 1}]] - $margin}]
  set wx1 [expr {[tcl::mathfunc::max {*}[lmap wire $wires {lindex $wire 2}]] + $margin}]
  set wy1 [expr {[tcl::mathfunc::max {*}[lmap wire $wires {lindex $wire 3}]] + $margin}]
  set obstacles {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $wx0 && [$box xMin] < $wx1 && [$box yMax] > $wy0 && [$box yMin] < $wy1} {
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] > $wx0 && [$box xMin] < $wx1 && [$box yMax] > $wy0 && [$box yMin] < $wy1} {
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set best ""
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < $wy0 || [$row_box yMax] > $wy1 || [$row_box xMax] <= $wx0 || [$row_box xMin] >= $wx1 ||
        [$row_box yMax] - [$row_box yMin] != $height} {
      continue
    }
    set y [$row_box yMin]
    set step [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set blocked {}
    foreach obstacle $obstacles {
      lassign $obstacle ox0 oy0 ox1 oy1
      if {$oy0 < $y + $height && $oy1 > $y} {
        lappend blocked [list $ox0 $ox1]
      }
    }
    set first [expr {max($origin, $wx0)}]
    set first [expr {$origin + (($first - $origin + $step - 1) / $step) * $step}]
    set last [expr {min([$row_box xMax], $wx1) - $width}]
    for {set x $first} {$x <= $last} {incr x $step} {
      set free 1
      foreach span $blocked {
        if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
          set free 0
          break
        }
      }
      if {!$free} {
        continue
      }
      set distance [distance_to_wires [expr {$x + $width / 2}] [expr {$y + $height / 2}] $wires]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $y [$row getOrient]]
      }
    }
  }
  return $best
}

set added {}
set index 0
foreach target $targets {
  lassign $target iterm net _ratio wires
  set site [free_site_near $wires $master $DIODE_REACH]
  if {$site eq ""} {
    error "macro_antennas: no free site within $DIODE_REACH um of net [$net getName]'s unprotected wires"
  }
  lassign $site distance x y orient
  while {[$block findInst macro_diode_$index] ne "NULL"} {
    incr index
  }
  set diode [odb::dbInst_create $block $master macro_diode_$index]
  $diode setOrient $orient
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  puts [format "macro_antennas: %s on net %s at (%.2f, %.2f) um, %.1f um from the pin's unprotected wires" \
    [$diode getName] [$net getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [expr {$distance / double($dbu)}]]
}
check_placement -verbose

reroute_changed_nets $pins_before $::env(ECO_OUT)

# Where the diode could only join at a higher metal, a buffer beside the pin takes it over. The long wire then ends
# at the buffer's input, whose 0.21 um2 gate allows over 200 um of Metal2.
set left [inputs_over "after the diodes" $MARGIN]
if {[llength $left] > 0} {
  set pins_before [net_pins]
  remove_fillers
  global_route -start_incremental
  set buffer_master [[ord::get_db] findMaster $BUFFER_MASTER]
  if {$buffer_master eq "NULL"} {
    error "macro_antennas: no master $BUFFER_MASTER"
  }
  set index 0
  foreach entry $left {
    lassign $entry iterm net
    set box [$iterm getBBox]
    set site [free_site_near [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] $buffer_master $BUFFER_REACH]
    if {$site eq ""} {
      error "macro_antennas: no free site within $BUFFER_REACH um of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    lassign $site distance x y orient
    while {[$block findInst macro_pin_buffer_$index] ne "NULL" || [$block findNet macro_pin_net_$index] ne "NULL"} {
      incr index
    }
    set buffer [odb::dbInst_create $block $buffer_master macro_pin_buffer_$index]
    $buffer setOrient $orient
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set pin_net [odb::dbNet_create $block macro_pin_net_$index]
    $pin_net setSigType SIGNAL
    $iterm disconnect
    $iterm connect $pin_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $pin_net
    puts [format "macro_antennas: %s drives %s/%s from (%.2f, %.2f) um, %.1f um from the pin" [$buffer getName] \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [expr {$distance / double($dbu)}]]
  }
  check_placement -verbose
  reroute_changed_nets $pins_before $::env(ECO_OUT)_buffers
}

# final reading
inputs_over "at the end, at the margin" $MARGIN
if {[llength [inputs_over "at the end, at the limit" 1.0]] > 0} {
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT)_failed.odb
  error "macro_antennas: memory inputs reach the Ant.b limit at the end; the layout is in\
    $::env(ECO_OUT)_failed.odb"
}

report_design_area
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUT).sdc
