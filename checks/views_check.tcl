set project [file normalize [file join [file dirname [info script]] ..]]
set design chlorite_cse
set corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
set nominal {slow {1.08 125} fast {1.32 -40}}

# Clock-to-output of the Liberty view against the final database at that corner, with the same load and no
# derates. The view's table is interpolated along the load, so it may differ by 1% or 5 ps.
set load_pf 0.010
set tolerance_pct 1.0
set tolerance_ns 0.005

proc fail_now {message} {
  puts "FAIL views: $message"
  exit 1
}

foreach name {FLOW_HOME PDK_ROOT FLOW_RESULTS VIEWS_DIR CHECK_OUT} {
  if {![info exists ::env($name)]} {
    fail_now "$name is not set"
  }
}
set results $::env(FLOW_RESULTS)
set views $::env(VIEWS_DIR)
set out $::env(CHECK_OUT)

proc read_text {name} {
  set file [open $name]
  set text [read $file]
  close $file
  return $text
}

proc write_text {name text} {
  set file [open $name w]
  puts -nonewline $file $text
  close $file
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# one corner's libraries, layout, functional constraints without drivers or derates, and parasitics
proc load_corner {corner} {
  global results project sram_corners corners
  read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $corners $corner].lib
  foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_[dict get $sram_corners $corner].lib
  }
  read_db $results/6_final.odb
  set kept {}
  foreach line [split [read_text $project/flow/chlorite_cse.sdc] "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
      lappend kept $line
    }
  }
  write_text $::env(CHECK_OUT)/reference_$corner.sdc [join $kept "\n"]
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) func
  read_sdc $::env(CHECK_OUT)/reference_$corner.sdc
  set_propagated_clock [all_clocks]
  unset_timing_derate

  # OpenSTA times a load set after the parasitics wrongly, so the SPEF comes last
  set_load $::load_pf [all_outputs]
  read_spef $results/5_6_eco_check_$corner.spef
}

# worst arrival at each output, by rise and fall, max and min
proc output_arrivals {} {
  set text ""
  foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "output"} {
      continue
    }
    set name [get_full_name $port]
    set figures {}
    foreach side {max min} {
      foreach edge {rise fall} {
        set ends [find_timing_paths -unconstrained -path_delay $side -${edge}_to $port]
        if {![llength $ends]} {
          lappend figures none none
          continue
        }
        set end [lindex $ends 0]
        set point [lindex [get_property $end points] end]
        lappend figures [format %.4f [get_property $point arrival]] [get_full_name [get_property $end startpoint_clock]]
      }
    }
    append text "arrival $name $figures\n"
  }
  return $text
}

proc port_list {} {
  set text ""
  foreach port [get_ports -quiet *] {
    append text "port [get_full_name $port] [get_property $port direction]\n"
  }
  return $text
}

set part [expr {[info exists ::env(VIEWS_PART)] ? $::env(VIEWS_PART) : ""}]

if {$part eq "layout"} {

  # the LEF and the pin order file against the final database
  read_db $results/6_final.odb
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set report ""
  read_lef -library $views/$design.lef
  set master ""
  foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster $design]
    if {$found ne "NULL" && $found ne ""} {
      set master $found
    }
  }
  if {$master eq ""} {
    write_text $out/layout.txt "bad the LEF has no macro $design\ndone\n"
    exit 0
  }

  # outline
  if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    append report "bad LEF size [um [$master getWidth]] x [um [$master getHeight]], database die [um [$die dx]] x [um [$die dy]]\n"
  }
  if {[$master getType] ne "BLOCK"} {
    append report "bad LEF class [$master getType]\n"
  }
  set origin [$master getOrigin]
  if {[lindex $origin 0] != 0 || [lindex $origin 1] != 0} {
    append report "bad LEF origin $origin\n"
  }

  # pins: name, direction, use, layer and every shape
  set pins_on {}
  set checked 0
  set database_pins {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    dict set database_pins $name 1
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL" || $mterm eq ""} {
      append report "bad pin $name is missing from the LEF\n"
      continue
    }
    incr checked
    if {[$mterm getIoType] ne [$bterm getIoType]} {
      append report "bad pin $name direction [$mterm getIoType] in the LEF, [$bterm getIoType] in the database\n"
    }
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    if {$supply ? [$mterm getSigType] ne [$bterm getSigType] : [$mterm getSigType] ni {SIGNAL CLOCK}} {
      append report "bad pin $name use [$mterm getSigType] in the LEF, [$bterm getSigType] in the database\n"
    }
    set expected {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend expected [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        dict lappend pins_on $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $shapes] ne [lsort $expected]} {
      lassign [lindex [lsort $shapes] 0] layer x0 y0 x1 y1
      set stated "$layer [um $x0] [um $y0] [um $x1] [um $y1]"
      lassign [lindex [lsort $expected] 0] layer x0 y0 x1 y1
      set actual "$layer [um $x0] [um $y0] [um $x1] [um $y1]"
      append report "bad pin $name shapes differ: LEF [llength $shapes] from {$stated}, database [llength $expected] from {$actual}\n"
    }
    if {$supply} {
      foreach shape $shapes {
        if {[lindex $shape 0] ne "TopMetal1"} {
          append report "bad supply pin $name has a shape on [lindex $shape 0]\n"
        }
      }
    }
  }
  foreach mterm [$master getMTerms] {
    if {![dict exists $database_pins [$mterm getName]]} {
      append report "bad pin [$mterm getName] is in the LEF only\n"
    }
  }

  # Obstructions: every part of the outline on Metal1 to Metal5 and TopMetal1 is covered, except within 3 um of
  # a pin on that layer; no obstruction touches a pin on its layer; nothing lies on TopMetal2.
  set blocked {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict lappend blocked $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach layer [dict keys $blocked] {
    if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}} {
      append report "bad obstruction on $layer\n"
    }
  }
  foreach layer [dict keys $pins_on] {
    if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}} {
      append report "bad pin shape on $layer\n"
    }
  }
  set reach [expr {3 * $dbu}]
  set width [$die dx]
  set height [$die dy]
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set rects [expr {[dict exists $blocked $layer] ? [dict get $blocked $layer] : {}}]
    set pins [expr {[dict exists $pins_on $layer] ? [dict get $pins_on $layer] : {}}]
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      foreach pin $pins {
        lassign $pin a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
          append report "bad $layer obstruction ([um $x0] [um $y0] [um $x1] [um $y1]) covers a pin at ([um $a0] [um $b0])\n"
        }
      }
    }

    # the outline cut at every rectangle edge; each cell is covered or lies within reach of a pin
    set xs [list 0 $width]
    set ys [list 0 $height]
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      lappend xs [expr {max(0, min($width, $x0))}] [expr {max(0, min($width, $x1))}]
      lappend ys [expr {max(0, min($height, $y0))}] [expr {max(0, min($height, $y1))}]
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set open 0
    set open_area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
      set left [lindex $xs $i]
      set right [lindex $xs $i+1]
      set column {}
      foreach rect $rects {
        if {[lindex $rect 0] <= $left && [lindex $rect 2] >= $right} {
          lappend column $rect
        }
      }
      set near {}
      foreach pin $pins {
        lassign $pin a0 b0 a1 b1
        if {$a0 - $reach <= $left && $a1 + $reach >= $right} {
          lappend near $pin
        }
      }
      for {set j 0} {$j < [llength $ys] - 1} {incr j} {
        set bottom [lindex $ys $j]
        set top [lindex $ys $j+1]
        set covered 0
        foreach rect $column {
          if {[lindex $rect 1] <= $bottom && [lindex $rect 3] >= $top} {
            set covered 1
            break
          }
        }
        if {$covered} {
          continue
        }
        set excused 0
        foreach pin $near {
          if {[lindex $pin 1] - $reach <= $bottom && [lindex $pin 3] + $reach >= $top} {
            set excused 1
            break
          }
        }
        if {!$excused} {
          incr open
          if {$open <= 3} {
            append report "bad $layer is open at ([um $left] [um $bottom]) to ([um $right] [um $top]), away from any pin\n"
          }
        } else {
          set open_area [expr {$open_area + double($right - $left) * ($top - $bottom) / $dbu / $dbu}]
        }
      }
    }
    if {$open > 3} {
      append report "bad $layer is open in [expr {$open - 3}] more places\n"
    }
    append report [format "ok %s obstructed in %d rectangles, %.1f um2 open at and beside %d pin shapes\n" $layer \
      [llength $rects] $open_area [llength $pins]]
  }
  append report "ok LEF $checked pins, size [um [$master getWidth]] x [um [$master getHeight]] um\n"
  append report [format "value die_area_um2 %.3f\n" [expr {double([$die dx]) / $dbu * double([$die dy]) / $dbu}]]

  # the pin order file: every signal pin once, on its edge, layer, centre and size, in order along its edge
  set listed {}
  set order {}
  set lines [split [read_text $views/$design.pins] "\n"]
  if {![string match "# generated by make views*" [lindex $lines 0]]} {
    append report "bad the pin order file does not begin with its make target\n"
  }
  foreach line $lines {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[llength $line] != 7} {
      append report "bad pin order line '$line'\n"
      continue
    }
    lassign $line name edge layer x y w h
    if {[dict exists $listed $name]} {
      append report "bad pin $name is listed twice\n"
    }
    dict set listed $name [list $edge $layer $x $y $w $h]
    dict lappend order $edge [list $name $x $y]
  }
  set signals 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr signals
    set name [$bterm getName]
    if {![dict exists $listed $name]} {
      append report "bad pin $name is missing from the pin order file\n"
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set edge [expr {[$box xMin] == 0 ? "west" : [$box xMax] == [$die xMax] ? "east" : [$box yMax] == [$die yMax] ? "north" : [$box yMin] == 0 ? "south" : "none"}]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    set actual [list $edge $layer [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]] \
      [um [$box dx]] [um [$box dy]]]
    set stated [dict get $listed $name]
    set same [expr {[lindex $stated 0] eq [lindex $actual 0] && [lindex $stated 1] eq [lindex $actual 1]}]
    foreach index {2 3 4 5} {
      if {abs([lindex $stated $index] - [lindex $actual $index]) > 0.0005} {
        set same 0
      }
    }
    if {!$same} {
      append report "bad pin $name in the pin order file at {$stated}, database {$actual}\n"
    }
  }
  if {[dict size $listed] != $signals} {
    append report "bad the pin order file lists [dict size $listed] pins, the database has $signals signal pins\n"
  }
  dict for {edge members} $order {
    set index [expr {$edge in {west east} ? 2 : 1}]
    set values {}
    foreach member $members {
      lappend values [lindex $member $index]
    }
    set sorted [lsort -real [expr {$edge in {west east} ? "-decreasing" : "-increasing"}] $values]
    if {$values ne $sorted} {
      append report "bad the $edge pins of the pin order file are out of order\n"
    }
  }
  append report "ok pin order file [dict size $listed] pins\n"

  # pin_place.tcl reads the file back: a copy with the west pins in reverse order must place them so
  set reversed ""
  set west {}
  foreach line $lines {
    if {[llength $line] == 7 && [lindex $line 1] eq "west"} {
      lappend west $line
    }
  }
  set names {}
  foreach line $west {
    lappend names [lindex $line 0]
  }
  set names [lreverse $names]
  set index 0
  set expected {}
  foreach line $lines {
    if {[llength $line] == 7 && [lindex $line 1] eq "west"} {
      set line [lreplace $line 0 0 [lindex $names $index]]
      incr index
    }
    if {[llength $line] == 7} {
      dict set expected [lindex $line 0] [lrange $line 3 4]
    }
    append reversed "$line\n"
  }
  write_text $out/reversed.pins $reversed
  set ::env(PIN_ORDER_FILE) $out/reversed.pins
  if {[catch {source $project/flow/pin_place.tcl} message]} {
    append report "bad pin_place.tcl stopped on the pin order file: $message\n"
  } else {
    set misplaced 0
    dict for {name centre} $expected {
      set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
      set actual [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
      if {abs([lindex $actual 0] - [lindex $centre 0]) > 0.0005 || abs([lindex $actual 1] - [lindex $centre 1]) > 0.0005} {
        incr misplaced
        if {$misplaced <= 3} {
          append report "bad pin_place.tcl put $name at {$actual}, the pin order file says {$centre}\n"
        }
      }
    }
    append report "ok pin_place.tcl placed [dict size $expected] pins from a reversed copy of the pin order file, $misplaced elsewhere\n"
  }
  write_text $out/layout.txt "${report}done\n"
  exit 0
}

if {$part eq "reference"} {

  # the final database at one corner: ports and clock-to-output
  set corner $::env(VIEWS_CORNER)
  load_corner $corner
  write_text $out/reference_$corner.txt "[port_list][output_arrivals]done\n"
  exit 0
}

if {$part eq "model"} {

  # the Liberty view alone in OpenSTA, instantiated in a wrapper with the final netlist's ports
  set corner $::env(VIEWS_CORNER)
  read_liberty $views/${design}_[dict get $corners $corner].lib
  set declarations {}
  set connections {}
  foreach line [split [read_text $results/6_final.v] "\n"] {
    if {[regexp {^\s*(wire|\S+\s+\S+\s*\()} $line] && [llength $declarations]} {
      break
    }
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend connections "    .${name}(${name})"
    }
  }
  set names {}
  foreach connection $connections {
    regexp {\.(\S+)\(} $connection -> name
    lappend names $name
  }
  write_text $out/wrapper_$corner.v "module wrapper ([join $names {, }]);\n[join $declarations "\n"]\n  $design u_block (\n[join $connections ",\n"]\n  );\nendmodule\n"
  read_verilog $out/wrapper_$corner.v
  link_design wrapper
  set ports ""
  foreach pin [get_pins u_block/*] {
    append ports "port [string range [get_full_name $pin] [string length u_block/] end] [get_property $pin direction]\n"
  }
  create_clock -name core_clk -period 6.667 [get_ports core_clk]
  create_clock -name fabric_clk -period 15.15 [get_ports fabric_clk]
  set_propagated_clock [all_clocks]
  set_load $load_pf [all_outputs]
  write_text $out/model_$corner.txt "$ports[output_arrivals]done\n"
  exit 0
}

# inputs, which must all be there
file mkdir $out
set missing {}
foreach file [list $views/$design.lef $views/$design.pins $views/${design}_slow_1p08V_125C.lib \
  $views/${design}_fast_1p32V_m40C.lib $results/6_final.odb $results/6_final.v $results/5_6_eco_check_slow.spef \
  $results/5_6_eco_check_fast.spef $project/flow/pin_place.tcl $project/flow/chlorite_cse.sdc] {
  if {![file exists $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  fail_now "missing [join $missing {, }]"
}

set problems {}
proc problem {message} {
  lappend ::problems $message
  puts "bad $message"
}

# Each part runs in a session of its own and writes its findings, ending with 'done'. A session that crashes,
# warns or stops early counts against the views. STA-1010 is let through: it says only that the two clocks'
# periods (6.667 and 15.15 ns) have no common multiple, which the crossings' exceptions already handle.
proc run_part {part tool corner result} {
  global out
  set log $out/[file rootname [file tail $result]].log
  file delete $result
  set ::env(VIEWS_PART) $part
  set ::env(VIEWS_CORNER) $corner
  set status [catch {exec timeout 1800 $tool -no_init -no_splash -threads 1 -exit [info script] > $log 2>@1}]
  unset ::env(VIEWS_PART)
  foreach line [split [read_text $log] "\n"] {
    if {[regexp {(?i)^\s*\[?(warning|error)} $line] && ![string match {*STA-1010*} $line]} {
      problem "$part $corner: $line"
    }
  }
  if {$status} {
    problem "$part $corner session failed, see $log"
  }
  if {![file exists $result]} {
    problem "$part $corner wrote no $result"
    return {}
  }
  set lines [split [string trim [read_text $result]] "\n"]
  if {[lindex $lines end] ne "done"} {
    problem "$part $corner stopped before its end"
  }
  return [lrange $lines 0 end-1]
}

set values {}
foreach line [run_part layout openroad "" $out/layout.txt] {
  if {[regexp {^bad (.*)} $line -> message]} {
    problem $message
  } elseif {[regexp {^value (\S+) (\S+)} $line -> key value]} {
    dict set values $key $value
  } else {
    puts $line
  }
}

# Liberty text: first line, corner, supplies and area
foreach {corner name} $corners {
  set text [read_text $views/${design}_$name.lib]
  if {![string match "/\\* generated by make views*" [lindex [split $text "\n"] 0]]} {
    problem "$name Liberty does not begin with its make target"
  }
  lassign [dict get $nominal $corner] voltage temperature
  foreach {key expected} [list nom_voltage $voltage nom_temperature $temperature] {
    if {![regexp "$key\\s*:\\s*(\[-0-9.\]+)" $text -> found] || abs($found - $expected) > 1e-6} {
      problem "$name Liberty has no $key of $expected"
    }
  }
  foreach supply {VDD VSS} {
    if {![regexp "pg_pin\\(\"$supply\"\\)" $text]} {
      problem "$name Liberty has no pg_pin $supply"
    }
  }
  if {![regexp {\n\s*area\s*:\s*([0-9.]+)\s*;} $text -> area]} {
    problem "$name Liberty has no area"
  } elseif {![dict exists $values die_area_um2] || abs($area - [dict get $values die_area_um2]) > 0.01} {
    problem "$name Liberty area $area um2, die [expr {[dict exists $values die_area_um2] ? [dict get $values die_area_um2] : {unknown}}] um2"
  }
}

# Liberty timing against the final database, corner by corner
foreach {corner name} $corners {
  set reference [run_part reference openroad $corner $out/reference_$corner.txt]
  set model [run_part model sta $corner $out/model_$corner.txt]
  set database_ports {}
  set database_arrivals {}
  foreach line $reference {
    if {[regexp {^port (\S+) (\S+)} $line -> port direction]} {
      dict set database_ports $port $direction
    } elseif {[regexp {^arrival (\S+) (.*)} $line -> port figures]} {
      dict set database_arrivals $port $figures
    }
  }
  set model_ports {}
  set model_arrivals {}
  foreach line $model {
    if {[regexp {^port (\S+) (\S+)} $line -> port direction]} {
      dict set model_ports $port $direction
    } elseif {[regexp {^arrival (\S+) (.*)} $line -> port figures]} {
      dict set model_arrivals $port $figures
    }
  }
  if {![dict size $database_ports] || ![dict size $database_arrivals]} {
    problem "$name: the database gave no ports or arrivals"
    continue
  }
  dict for {port direction} $database_ports {
    if {$port in {VDD VSS}} {
      continue
    }
    if {![dict exists $model_ports $port]} {
      problem "$name Liberty lacks pin $port"
    } elseif {[dict get $model_ports $port] ne $direction} {
      problem "$name Liberty pin $port is [dict get $model_ports $port], the database's $direction"
    }
  }
  dict for {port direction} $model_ports {
    if {![dict exists $database_ports $port]} {
      problem "$name Liberty has pin $port, which the database lacks"
    }
  }

  # max and min arrival of each edge, and the clock it is launched by
  set compared 0
  set worst 0.0
  set worst_port ""
  dict for {port figures} $database_arrivals {
    if {![dict exists $model_arrivals $port]} {
      problem "$name Liberty gives no clock-to-output at $port"
      continue
    }
    set modelled [dict get $model_arrivals $port]
    foreach {label index} {"max rise" 0 "max fall" 2 "min rise" 4 "min fall" 6} {
      set actual [lindex $figures $index]
      set clock [lindex $figures $index+1]
      set view [lindex $modelled $index]
      set view_clock [lindex $modelled $index+1]
      if {$actual eq "none" && $view eq "none"} {
        continue
      }
      if {$actual eq "none" || $view eq "none"} {
        problem "$name $port $label: database $actual, Liberty $view"
        continue
      }
      if {$clock ne $view_clock} {
        problem "$name $port $label launched by $clock in the database, $view_clock in the Liberty"
      }
      set difference [expr {abs($view - $actual)}]
      if {$difference > max($tolerance_ns, $tolerance_pct / 100.0 * abs($actual))} {
        problem [format "%s %s %s clock-to-output %.3f ns in the Liberty, %.3f ns in the database" $name $port $label $view $actual]
      }
      if {$difference > $worst} {
        set worst $difference
        set worst_port "$port $label"
      }
      incr compared
    }
  }
  puts [format "ok %s clock-to-output of %d outputs (%d edges) within %.1f ps of the database, worst %s; %d pins" \
    $name [dict size $database_arrivals] $compared [expr {1000 * $worst}] $worst_port [dict size $model_ports]]
}

if {[llength $problems]} {
  puts "FAIL views: [llength $problems] problems, first: [lindex $problems 0]"
  exit 1
}
puts "PASS views: LEF, pin order file and Liberty at both corners agree with $results/6_final.odb"
exit 0
