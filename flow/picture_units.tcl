# standard cells coloured by unit, drawn as ImageMagick vector graphics (MVG) for convert to render
foreach name {PICTURE_DB PICTURE_MVG} {
  if {![info exists ::env($name)]} {
    puts "picture_units: $name is not set"
    exit 1
  }
}
if {![file exists $::env(PICTURE_DB)]} {
  puts "picture_units: no $::env(PICTURE_DB)"
  exit 1
}
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# units in drawing order, with colour and legend text
set units {
  other   #b3b3b3 "other and top level"
  chan    #6b6b00 "channel input (u_chan_rx)"
  det0    #7f0000 "tone detector 0 (u_det0)"
  det1    #ff7f00 "tone detector 1 (u_det1)"
  det2    #c51b7d "tone detector 2 (u_det2)"
  det3    #ffbf80 "tone detector 3 (u_det3)"
  det4    #a0522d "tone detector 4 (u_det4)"
  det5    #ff66b3 "tone detector 5 (u_det5)"
  det6    #e31a1c "tone detector 6 (u_det6)"
  det7    #ffd92f "tone detector 7 (u_det7)"
  sched   #99d8c9 "scheduler (u_sched)"
  cordic  #00665e "CORDIC (u_sched/u_cordic)"
  writer  #1f5fbf "ring writers (u_wr0 to u_wr5)"
  reader  #00b0f0 "ring reader (u_reader)"
  derot   #5e2a84 "derotator (u_derot)"
  corr    #4daf4a "correlator lanes (u_corr)"
  peak    #b9a2d8 "peak unit (u_peak)"
  dec     #b8e186 "decoder (u_dec)"
  regs    #3c3c8c "registers (u_regs)"
  port    #9595dd "packet port and mailbox (u_pkt, u_cdc)"
  spare   #ff00ff "spare cells and their ties"
}

proc unit_of {name master} {
  set name [string map {\\ {}} $name]
  set leaf [lindex [split $name /.] end]
  if {[string match sg13g2_slgcp_* $master]} {
    return clock
  }
  foreach pattern {clkbuf_* clkload* delaybuf_*} {
    if {[string match $pattern $leaf] || [string match $pattern $name]} {
      return clock
    }
  }
  if {[regexp {^(tie_)?spare_} $name]} {
    return spare
  }
  if {[regexp {^u_det([0-7])[/.]} $name -> index]} {
    return det$index
  }
  foreach {pattern unit} {
    {^u_sched[/.]u_cordic[/.]} cordic {^u_sched[/.]} sched {^u_wr[0-9][/.]} writer {^u_reader[/.]} reader
    {^u_derot[/.]} derot {^u_corr[/.]} corr {^u_peak[/.]} peak {^u_dec[/.]} dec
    {^u_regs[/.]} regs {^u_(pkt|cdc)[/.]} port {^u_chan_rx[/.]} chan
  } {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return other
}

# image geometry, 0.7 pixel a micron
set die [$block getDieArea]
set scale [expr {0.7 / $dbu}]
set margin 20
set die_width [expr {round([$die dx] * $scale)}]
set die_height [expr {round([$die dy] * $scale)}]
set legend_x [expr {$die_width + 2 * $margin}]
set width [expr {$legend_x + 400}]
set height [expr {$die_height + 2 * $margin}]

proc pixel_box {box} {
  global die scale margin die_height
  set x0 [expr {$margin + int(floor(([$box xMin] - [$die xMin]) * $scale))}]
  set x1 [expr {max($x0, $margin + int(ceil(([$box xMax] - [$die xMin]) * $scale)) - 1)}]
  set y0 [expr {$margin + $die_height - int(ceil(([$box yMax] - [$die yMin]) * $scale))}]
  set y1 [expr {max($y0, $margin + $die_height - int(floor(([$box yMin] - [$die yMin]) * $scale)) - 1)}]
  return [list $x0 $y0 $x1 $y1]
}

# cells by unit, macros and clock tree apart
set boxes {}
set bins {}
set macros {}
set clock_marks {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    lappend macros $inst
    continue
  }
  if {$type ne "CORE" || [regexp {^sg13g2_(fill|decap)} [$master getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set name [$inst getName]
  set unit [unit_of $name [$master getName]]
  if {$unit eq "clock"} {
    lappend clock_marks [pixel_box [$inst getBBox]]
    continue
  }
  set box [pixel_box [$inst getBBox]]
  dict lappend boxes $unit $box
  if {$unit in {other spare}} {
    continue
  }
  set label $unit
  regexp {^u_(wr[0-9])[/.]} $name -> label
  lassign $box x0 y0
  dict incr bins "$label [expr {$x0 / 40}] [expr {$y0 / 40}]"
}
if {$unplaced > 0} {
  puts "picture_units: $unplaced standard cells are not placed in $::env(PICTURE_DB)"
  exit 1
}
if {[dict size $boxes] == 0} {
  puts "picture_units: no standard cell in $::env(PICTURE_DB)"
  exit 1
}

set out [open $::env(PICTURE_MVG) w]
puts $out "viewbox 0 0 $width $height"
puts $out "stroke-antialias 0"
puts $out "fill white"
puts $out "rectangle 0,0 $width,$height"
puts $out "stroke '#202020'"
puts $out "rectangle $margin,$margin [expr {$margin + $die_width - 1}],[expr {$margin + $die_height - 1}]"
puts $out "stroke none"

# cells, then the clock tree over them
foreach {unit colour text} $units {
  if {![dict exists $boxes $unit]} {
    continue
  }
  puts $out "fill '$colour'"
  foreach box [dict get $boxes $unit] {
    lassign $box x0 y0 x1 y1
    puts $out "rectangle $x0,$y0 $x1,$y1"
  }
}
foreach {colour size} {white 2 black 1} {
  puts $out "fill $colour"
  foreach box $clock_marks {
    lassign $box x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    puts $out "rectangle [expr {$x - $size}],[expr {$y - $size}] [expr {$x + $size}],[expr {$y + $size}]"
  }
}

# macros, outlined and named
puts $out "font 'DejaVu-Sans'"
puts $out "font-size 13"
puts $out "text-anchor middle"
foreach inst $macros {
  lassign [pixel_box [$inst getBBox]] x0 y0 x1 y1
  puts $out "fill '#e8e8e8'"
  puts $out "stroke '#202020'"
  puts $out "stroke-width 2"
  puts $out "rectangle $x0,$y0 $x1,$y1"
  puts $out "stroke none"
  puts $out "fill black"
  set name [lindex [split [string map {\\ {}} [$inst getName]] /] 0]
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  if {$x1 - $x0 > $y1 - $y0} {
    puts $out "text $x,[expr {$y + 5}] '$name'"
  } else {
    puts $out "push graphic-context"
    puts $out "translate [expr {$x + 5}],$y"
    puts $out "rotate -90"
    puts $out "text 0,0 '$name'"
    puts $out "pop graphic-context"
  }
}

# unit names where their cells are densest over five bins square, on a white halo
foreach {key count} $bins {
  lassign $key label column row
  set total 0
  foreach dx {-2 -1 0 1 2} {
    foreach dy {-2 -1 0 1 2} {
      set near "$label [expr {$column + $dx}] [expr {$row + $dy}]"
      if {[dict exists $bins $near]} {
        incr total [dict get $bins $near]
      }
    }
  }
  if {![info exists densest($label)] || $total > [lindex $densest($label) 0]} {
    set densest($label) [list $total $column $row]
  }
}
puts $out "font 'DejaVu-Sans-Bold'"
puts $out "font-size 12"
foreach label [lsort [array names densest]] {
  lassign $densest($label) count column row
  set x [expr {$column * 40 + 20}]
  set y [expr {$row * 40 + 24}]
  puts $out "stroke white"
  puts $out "stroke-width 3"
  puts $out "fill white"
  puts $out "text $x,$y '$label'"
  puts $out "stroke none"
  puts $out "fill black"
  puts $out "text $x,$y '$label'"
}
puts $out "text-anchor start"

# legend
puts $out "font 'DejaVu-Sans'"
puts $out "font-size 14"
set count_x [expr {$legend_x + 370}]
set y [expr {$margin + 14}]
puts $out "text $legend_x,$y 'Standard cells by unit'"
puts $out "text-anchor end"
puts $out "text $count_x,$y 'cells'"
puts $out "text-anchor start"
incr y 12
foreach {unit colour text} $units {
  set count [expr {[dict exists $boxes $unit] ? [llength [dict get $boxes $unit]] : 0}]
  puts $out "fill '$colour'"
  puts $out "rectangle $legend_x,$y [expr {$legend_x + 15}],[expr {$y + 15}]"
  puts $out "fill black"
  puts $out "text [expr {$legend_x + 24}],[expr {$y + 13}] '$text'"
  puts $out "text-anchor end"
  puts $out "text $count_x,[expr {$y + 13}] '$count'"
  puts $out "text-anchor start"
  incr y 24
}
puts $out "rectangle [expr {$legend_x + 5}],[expr {$y + 5}] [expr {$legend_x + 9}],[expr {$y + 9}]"
puts $out "text [expr {$legend_x + 24}],[expr {$y + 13}] 'clock tree buffers, loads and gates'"
puts $out "text-anchor end"
puts $out "text $count_x,[expr {$y + 13}] '[llength $clock_marks]'"
puts $out "text-anchor start"
incr y 24
puts $out "fill '#e8e8e8'"
puts $out "stroke '#202020'"
puts $out "stroke-width 2"
puts $out "rectangle $legend_x,$y [expr {$legend_x + 15}],[expr {$y + 15}]"
puts $out "stroke none"
puts $out "fill black"
puts $out "text [expr {$legend_x + 24}],[expr {$y + 13}] 'SRAM macro'"
incr y 40

# scale bar, 200 um
set bar [expr {round(200 * $dbu * $scale)}]
puts $out "rectangle $legend_x,$y [expr {$legend_x + $bar}],[expr {$y + 4}]"
puts $out "text $legend_x,[expr {$y + 22}] '200 um'"
close $out
set placed [expr {[llength $clock_marks] + [llength [concat {*}[dict values $boxes]]]}]
puts "picture_units: $placed standard cells ([llength $clock_marks] in the clock tree) and [llength $macros] macros"
puts "picture_units: written to $::env(PICTURE_MVG)"
