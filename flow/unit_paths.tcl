# worst setup path of each unit at the slow corner, with its logic levels, and the stream, memory read and memory
# input paths. Run in openroad with UNIT_STAGE (a stage of the results folder), UNIT_CLOCKS (ideal or propagated),
# UNIT_SPEF (optional, the slow corner's extraction) or UNIT_GUIDES (optional, the global-route estimate), and
# UNIT_OUT.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(UNIT_STAGE).odb $::env(UNIT_STAGE).sdc
# functional mode: the flow's own SDC leaves the scan enable free
set_case_analysis 0 [get_ports scan_en]
if {$::env(UNIT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(UNIT_SPEF)] && $::env(UNIT_SPEF) ne ""} {
  read_spef -corner slow $::env(UNIT_SPEF)
} elseif {[info exists ::env(UNIT_GUIDES)] && $::env(UNIT_GUIDES) ne ""} {
  read_guides $::env(UNIT_GUIDES)
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# unit of an instance: its first hierarchy level, the detectors and the ring writers one by one
proc unit_of {name} {
  set top [lindex [split $name "/."] 0]
  if {[regexp {^(u_det\d|u_wr\d|u_ring\d|u_cand_ram|u_cell_ram)} $top unit]} {
    return $unit
  }
  if {[regexp {^u_[a-z_]+} $top unit]} {
    return $unit
  }
  return top
}

proc levels_of {path} {
  set levels 0
  set first 1
  foreach point [get_property $path points] {
    if {!$first && [get_property [get_property $point pin] direction] eq "input"} {
      incr levels
    }
    set first 0
  }
  return $levels
}

# the cell of a path's start or end, empty at a port
proc cell_of {pin} {
  if {[string first "/" [get_full_name $pin]] < 0 && [get_ports -quiet [get_full_name $pin]] ne ""} {
    return ""
  }
  return [get_cells -of_objects $pin]
}

proc macro_cell {cell} {
  return [expr {$cell ne "" && [string match RM_IHPSG13_* [get_property $cell ref_name]]}]
}

# every endpoint's worst path
set rows {}
set wns 1e9
set failing 0
set tns 0.0
set stream_count 0
set stream_failing 0
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 200000 -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $path slack]
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set wns [expr {min($wns, $slack)}]
  if {$slack < 0} {
    incr failing
    set tns [expr {$tns + $slack}]
  }
  set start_cell [cell_of $start]
  set end_cell [cell_of $end]
  if {$start_cell eq ""} {
    if {[string match chan_* $start_name]} {
      set class stream
      incr stream_count
      if {$slack < 0} {
        incr stream_failing
      }
    } else {
      set class "port $start_name"
      regsub {\[\d+\]} $class {} class
    }
  } elseif {[macro_cell $start_cell]} {
    set class "read [unit_of [get_full_name $start_cell]]"
  } elseif {[macro_cell $end_cell]} {
    set class "input [unit_of [get_full_name $end_cell]]"
  } elseif {$end_cell eq ""} {
    set class "output [regsub {\[\d+\]} $end_name {}]"
  } else {
    set class [unit_of [get_full_name $end_cell]]
  }
  if {![dict exists $rows $class]} {
    dict set rows $class [list $slack [levels_of $path] $start_name $end_name 0 0]
  }
  lassign [dict get $rows $class] worst levels from to count below
  incr count
  if {$slack < 0} {
    incr below
  }
  dict set rows $class [list $worst $levels $from $to $count $below]
}

# memory input hold
set hold_rows {}
foreach path [find_timing_paths -path_delay min -corner slow -group_path_count 200000 -endpoint_path_count 1 -sort_by_slack] {
  set end_cell [cell_of [get_property $path endpoint]]
  if {![macro_cell $end_cell]} {
    continue
  }
  set class "hold [unit_of [get_full_name $end_cell]]"
  if {![dict exists $hold_rows $class]} {
    dict set hold_rows $class [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}

# No clock arrivals here: this session has the slow and the fast corner loaded, and a pin's arrival properties take
# the earliest and the latest arrival over both, so a midway figure would mix the corners. The clock figures check
# (one corner a session) and port_skew_trace.tcl (slow corner alone) read the arrivals on the final database.

set out [open $::env(UNIT_OUT) w]
puts $out [format "wns %.3f ns, tns %.1f ns, %d failing endpoints, stream paths %d (%d failing)" \
  $wns $tns $failing $stream_count $stream_failing]
puts $out "class\tworst_slack\tlevels\tendpoints\tfailing\tstart\tend"
foreach class [lsort [dict keys $rows]] {
  lassign [dict get $rows $class] worst levels from to count below
  puts $out [format "%s\t%.3f\t%d\t%d\t%d\t%s\t%s" $class $worst $levels $count $below $from $to]
}
foreach class [lsort [dict keys $hold_rows]] {
  lassign [dict get $hold_rows $class] worst pin
  puts $out [format "%s\t%.3f\t-\t-\t-\t-\t%s" $class $worst $pin]
}
close $out
puts "unit_paths: [dict size $rows] classes in $::env(UNIT_OUT)"
