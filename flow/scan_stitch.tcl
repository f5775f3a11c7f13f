# spare cells, fixed before the chains are traced so that their flops join them
source [file join [file dirname [info script]] spare_cells.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]

proc scan_flop {inst} {
  return [string match "sg13g2_sdf*" [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# scan flops by the clock port behind them, traced through clock gates and tree cells. A gated register belongs to its
# gate's clock.
set domain_flops [dict create core_clk {} fabric_clk {}]
foreach clock {core_clk fabric_clk} {
  set pending [list [[$block findBTerm $clock] getNet]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[scan_flop $inst]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          dict lappend domain_flops $clock $inst
        }
        continue
      }
      set output [output_iterm $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}

set scan_count 0
foreach inst [$block getInsts] {
  if {[scan_flop $inst]} {
    incr scan_count
  }
}
set traced [expr {[llength [dict get $domain_flops core_clk]] + [llength [dict get $domain_flops fabric_clk]]}]
if {$traced != $scan_count} {
  utl::error FLW 811 "scan_stitch: $scan_count scan flops, but only $traced traced to a clock port"
}

# A synchronizer's first stage goes into the chain right ahead of its second stage, so that it feeds nothing but that
# flop and no chain ends on it.
set follower [dict create]
set leader [dict create]
foreach inst [$block getInsts] {
  if {![scan_flop $inst] || ![regexp {(^|[./])stage1\$} [$inst getName]]} {
    continue
  }
  set second "NULL"
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set sink [$iterm getInst]
    if {[scan_flop $sink] && [[$iterm getMTerm] getName] eq "D" && $sink ne $inst} {
      set second $sink
    }
  }
  if {$second eq "NULL"} {
    utl::error FLW 812 "scan_stitch: no second stage after [$inst getName]"
  }
  dict set follower [$inst getName] $second
  dict set leader [$second getName] 1
}

# units to stitch: a flop, or a synchronizer pair at its first stage's place.
proc chain_units {flops} {
  upvar #0 ::scan_stitch_follower follower
  upvar #0 ::scan_stitch_leader leader
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set units {}
  foreach inst $flops {
    if {[dict exists $leader [$inst getName]]} {
      continue
    }
    set members [list $inst]
    if {[dict exists $follower [$inst getName]]} {
      lappend members [dict get $follower [$inst getName]]
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend units [list $x $y $members]
  }
  return $units
}
set ::scan_stitch_follower $follower
set ::scan_stitch_leader $leader

# orders units in bands of band_height from the north, west to east in even bands and back in odd ones.
proc serpentine {units band_height} {
  if {[llength $units] == 0} {
    return {}
  }
  set top [lindex [lsort -real -decreasing -index 1 $units] 0 1]
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set band [expr {int(floor(($top - $y) / $band_height))}]
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $along $unit]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

# core chains: seven stripes of equal flop count from north to south. The fabric domain is chain 7.
set band_height 15.12
set core_units [lsort -real -decreasing -index 1 [chain_units [dict get $domain_flops core_clk]]]
set core_total [llength [dict get $domain_flops core_clk]]
set stripes [dict create]
set count 0
foreach unit $core_units {
  set chain [expr {min(6, $count * 7 / $core_total)}]
  dict lappend stripes $chain $unit
  incr count [llength [lindex $unit 2]]
}
set chains [dict create]
for {set chain 0} {$chain < 7} {incr chain} {
  dict set chains $chain [serpentine [dict get $stripes $chain] $band_height]
}
dict set chains 7 [serpentine [chain_units [dict get $domain_flops fabric_clk]] $band_height]

# port buffers, next to the pins
proc port_buffer {name pin_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set box [[lindex [[$block findBTerm $pin_name] getBPins] 0] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] < ([$core xMin] + [$core xMax]) / 2} {
    set x [expr {[$core xMin] + $dbu}]
  } else {
    set x [expr {[$core xMax] - 5 * $dbu}]
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  $inst setLocation $x [expr {$y - $y % [[[lindex [$block getRows] 0] getSite] getHeight]}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc buffered_input {pin_name buffer_name net_name} {
  set block [ord::get_db_block]
  set buffer [port_buffer $buffer_name $pin_name]
  set net [odb::dbNet_create $block $net_name]
  [$buffer findITerm A] connect [[$block findBTerm $pin_name] getNet]
  [$buffer findITerm X] connect $net
  return $net
}

set scan_enable [buffered_input scan_en scan_en_buffer scan_en_buffered]

# stitch
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
dict for {chain units} $chains {
  set clock [expr {$chain == 7 ? "fabric_clk" : "core_clk"}]
  set previous [buffered_input "scan_in\[$chain\]" scan_in_buffer_$chain scan_in_buffered_$chain]
  set length 0
  foreach unit $units {
    foreach inst [lindex $unit 2] {
      [$inst findITerm SCD] connect $previous
      [$inst findITerm SCE] connect $scan_enable
      set previous [[$inst findITerm Q] getNet]
      set last $inst
      incr length
    }
  }

  # the RTL ties scan_out low; the tie goes and a buffer from the last flop drives the pin
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      odb::dbInst_destroy $tie
    }
  }
  set buffer [port_buffer scan_out_buffer_$chain "scan_out\[$chain\]"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net

  puts $report "chain $chain clock $clock length $length first [[lindex $units 0 2 0] getName] last [$last getName]"
  puts "scan_stitch: chain $chain on $clock, $length flops, ends on [$last getName]"
}
close $report

# shared ties
source [file join [file dirname [info script]] tie_share.tcl]

# Spare inputs are tied low and the spare flops' resets high, after the shared ties, by ties of each group's own
# beside it, so that a change rewires them without touching other logic. A tie takes at most eight loads (Liberty's
# fanout limit). Every spare but the flop is then kept from repair; the tree builder must still move the flop's
# clock pin to a leaf.
foreach spare_group $::spare_groups {
  lassign $spare_group group x y flop gates
  set low_loads [list [$flop findITerm D]]
  foreach gate $gates {
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        lappend low_loads $iterm
      }
    }
  }
  set ties [list sg13g2_tiehi L_HI [list [$flop findITerm RESET_B]]]
  for {set first 0} {$first < [llength $low_loads]} {incr first 8} {
    lappend ties sg13g2_tielo L_LO [lrange $low_loads $first [expr {$first + 7}]]
  }
  set index 0
  foreach {master_name port loads} $ties {
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] tie_spare_${group}_$index]
    set net [odb::dbNet_create $block spare_${group}_tie_$index]
    [$tie findITerm $port] connect $net
    foreach iterm $loads {
      $iterm connect $net
    }
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    incr index
  }
  foreach gate $gates {
    $gate setDoNotTouch 1
  }
}
global_connect
