# Where the port-register skew of the stream port comes from: a report, not a check.
# Run in openroad with FLOW_RESULTS (a results folder with 6_final.odb and the slow corner's extraction) and
# SKEW_OUT (a folder). At the slow corner it takes the registers that capture chan_valid and chan_data and the one
# that drives chan_ready, as checks/clock_figures.tcl does, and writes their clock arrivals by leaf buffer, the clock
# path of the earliest and the latest, and the skew again with the latest path's slowest buffer one size up (a
# timing what-if on the same wires, neither placed nor routed).
proc fail_now {message} {
  puts "FAIL port skew trace: $message"
  exit 1
}

foreach name {FLOW_HOME PDK_ROOT FLOW_RESULTS SKEW_OUT} {
  if {![info exists ::env($name)]} {
    fail_now "$name is not set"
  }
}
set project [file normalize [file join [file dirname [info script]] ..]]
set results $::env(FLOW_RESULTS)
set out $::env(SKEW_OUT)
file mkdir $out
foreach file [list $results/6_final.odb $results/5_6_eco_check_slow.spef] {
  if {![file exists $file]} {
    fail_now "no $file"
  }
}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $results/6_final.odb
read_spef $results/5_6_eco_check_slow.spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $project/flow/chlorite_cse.sdc
set_propagated_clock [all_clocks]

# the stream port's registers, by their clock pins
set clock_pins {}
foreach pin [concat [get_fanout -from [get_ports {chan_valid chan_data[*]}] -endpoints_only -flat] \
               [get_fanin -to [get_ports chan_ready] -startpoints_only -flat]] {
  set cell [get_cells -of_objects $pin]
  set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {$clock_pin ne ""} {
    dict set clock_pins [get_full_name $clock_pin] 1
  }
}
if {[dict size $clock_pins] < 2} {
  fail_now "[dict size $clock_pins] stream port registers found"
}

# the cell that drives a pin's net, or "" at a port
proc driver_of {pin} {
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $drivers] != 1} {
    return ""
  }
  return [lindex $drivers 0]
}

# arrival midway between early and late, as checks/clock_figures.tcl takes it
proc arrivals {} {
  set rows {}
  foreach name [dict keys $::clock_pins] {
    set pin [get_pins $name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      fail_now "$name has no clock arrival"
    }
    lappend rows [list [expr {($early + $late) / 2.0}] $name]
  }
  return [lsort -real -index 0 $rows]
}

set rows [arrivals]
set skew [expr {[lindex $rows end 0] - [lindex $rows 0 0]}]
set text [format "stream port registers %d, skew %.3f ns (%.3f to %.3f), slow corner\n" [llength $rows] $skew \
  [lindex $rows 0 0] [lindex $rows end 0]]

# by leaf buffer and the buffer above it
set leaves [dict create]
foreach row $rows {
  lassign $row time name
  set leaf [driver_of [get_pins $name]]
  if {$leaf eq ""} {
    fail_now "$name has no clock driver"
  }
  set leaf_cell [get_cells -of_objects $leaf]
  set parent [driver_of [get_pins [get_full_name $leaf_cell]/A]]
  set key [list [get_full_name $leaf_cell] [expr {$parent eq "" ? "port" : [get_full_name [get_cells -of_objects $parent]]}]]
  dict lappend leaves $key $time
}
append text "leaf buffer, its driver, registers, arrival min and max (ns)\n"
foreach key [dict keys $leaves] {
  set times [dict get $leaves $key]
  append text [format "  %s %s %d %.3f %.3f\n" {*}$key [llength $times] [tcl::mathfunc::min {*}$times] \
    [tcl::mathfunc::max {*}$times]]
}

# the clock path of the latest register, source to sink, and its slowest buffer
append text "clock path of [lindex $rows end 1]: cell, type, fanout, output slew and arrival (ns)\n"
set pin [get_pins [lindex $rows end 1]]
set stages {}
while {[set driver [driver_of $pin]] ne ""} {
  set cell [get_cells -of_objects $driver]
  set fanout [llength [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction==input"]]
  set stages [linsert $stages 0 [list [get_full_name $cell] [get_property $cell ref_name] $fanout \
    [get_property $driver slew_max] [get_property $driver arrival_max_rise]]]
  set inputs [get_pins -quiet -of_objects $cell -filter "direction==input"]
  if {[llength $inputs] == 1} {
    set pin $inputs
  } else {
    # a clock gate: follow its clock input
    set pin [get_pins -quiet [get_full_name $cell]/GATE]
    if {$pin eq ""} {
      set pin [get_pins -quiet [get_full_name $cell]/CLK]
    }
    if {$pin eq ""} {
      fail_now "no clock input on [get_full_name $cell]"
    }
  }
}
if {![llength $stages]} {
  fail_now "no clock path to [lindex $rows end 1]"
}
set slowest ""
set slowest_slew -1.0
foreach stage $stages {
  lassign $stage name ref fanout slew arrival
  append text [format "  %s %s %d %.3f %.3f\n" $name $ref $fanout $slew $arrival]
  if {[string match sg13g2_buf_* $ref] && $slew > $slowest_slew} {
    set slowest $name
    set slowest_slew $slew
    set slowest_ref $ref
  }
}
if {$slowest eq ""} {
  fail_now "no buffer on the clock path"
}

# where the slowest buffer and its loads stand
proc location {name} {
  set inst [[ord::get_db_block] findInst $name]
  lassign [$inst getLocation] x y
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  return [format "(%.1f, %.1f) um" [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
}
append text "$slowest at [location $slowest] drives:\n"
foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $slowest/X]] -filter "direction==input"] {
  set cell [get_full_name [get_cells -of_objects $load]]
  append text "  $cell at [location $cell]\n"
}

# the tree's buffers by output slew at this corner
set bins [dict create]
set buffers 0
set slow_buffers {}
foreach cell [get_cells clkbuf_*] {
  set output [get_pins -quiet [get_full_name $cell]/X]
  if {$output eq ""} {
    continue
  }
  incr buffers
  set slew [get_property $output slew_max]
  dict incr bins [expr {min(int($slew / 0.05), 6)}]
  if {$slew > 0.2} {
    lappend slow_buffers [format "%s %s %.3f" [get_full_name $cell] [get_property $cell ref_name] $slew]
  }
}
if {!$buffers} {
  fail_now "no clock buffer found"
}
append text "clock buffers $buffers by output slew:"
foreach bin [lsort -integer [dict keys $bins]] {
  append text [format " %s %d" [expr {$bin == 6 ? ">=300 ps" : "[expr {$bin * 50}]-[expr {$bin * 50 + 50}] ps"}] \
    [dict get $bins $bin]]
}
append text "\nclock buffers above 200 ps (ns):\n"
foreach line $slow_buffers {
  append text "  $line\n"
}

# the what-if: the slowest buffer one size up
set larger [dict get {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16} $slowest_ref]
replace_cell $slowest $larger
set rows [arrivals]
append text [format "with %s as %s: output slew %.3f ns, skew %.3f ns (%.3f to %.3f)\n" $slowest $larger \
  [get_property [get_pins $slowest/X] slew_max] [expr {[lindex $rows end 0] - [lindex $rows 0 0]}] \
  [lindex $rows 0 0] [lindex $rows end 0]]

set file [open $out/port_skew_slow.txt w]
puts -nonewline $file $text
close $file
puts -nonewline $text
