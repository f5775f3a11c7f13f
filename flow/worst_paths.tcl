# worst setup paths of a stage's database, each put in one class by its largest loss:
#   sram      the launch is an SRAM's clock-to-output
#   skew      the capture clock arrives over 0.2 ns before the launch clock, as the path end's clock skew says
#   detour    a net of the path is globally routed over twice its half-perimeter and costs over 0.3 ns
#   depth     none of these: the logic itself
# Run in openroad with STAGE_DB, STAGE_SPEF (empty for an estimate), STAGE_GUIDES (for the global-route estimate)
# and PATHS_OUT.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_DB) [file rootname $::env(STAGE_DB)].sdc
set_propagated_clock [all_clocks]
if {$::env(STAGE_SPEF) ne ""} {
  read_spef -corner slow $::env(STAGE_SPEF)
} elseif {[info exists ::env(STAGE_GUIDES)]} {
  read_guides $::env(STAGE_GUIDES)
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# length of a net's global-route guides, which the routed database keeps, against its half-perimeter
proc net_lengths {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} {
    return {0 0}
  }
  set hpwl [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set routed 0.0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set routed [expr {$routed + max([$box dx], [$box dy]) / double($dbu)}]
  }
  return [list $hpwl $routed]
}

# the paths first, since a later timing query frees them
set paths {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  set points {}
  foreach point [get_property $path points] {
    lappend points [list [get_property $point pin] [get_property $point arrival]]
  }
  lappend paths [list [get_property $path slack] [get_property $path startpoint] [get_property $path endpoint] $points \
    [expr {[$path clk_skew] * 1e9}]]
}

set out [open $::env(PATHS_OUT) w]
puts $out "slack\tclass\tskew\tlaunch\tcapture\tlevels\tworst_net\tnet_delay\thpwl\trouted"
set classes [dict create]
foreach path $paths {
  lassign $path slack start end points skew
  set launch_pin [get_full_name $start]
  set capture_pin [get_full_name $end]
  set launch_cell [get_cells -quiet -of_objects $start]
  set capture_cell [get_cells -quiet -of_objects $end]

  # the costliest net of the data path: arrival at a cell input minus the arrival at its driver
  set levels 0
  set worst_net ""
  set worst_delay 0.0
  set previous_pin ""
  set previous_arrival 0.0
  foreach point $points {
    lassign $point pin arrival
    if {$previous_pin ne "" && [get_property $pin direction] eq "input"} {
      set delay [expr {$arrival - $previous_arrival}]
      if {$delay > $worst_delay} {
        set worst_delay $delay
        set worst_net [get_nets -of_objects $pin]
      }
      incr levels
    }
    set previous_pin $pin
    set previous_arrival $arrival
  }
  set hpwl 0
  set routed 0
  if {$worst_net ne ""} {
    lassign [net_lengths [sta::sta_to_db_net $worst_net]] hpwl routed
    set worst_net [get_full_name $worst_net]
  }

  if {$launch_cell ne "" && [string match RM_IHPSG13_* [get_property $launch_cell ref_name]]} {
    set class sram
  } elseif {$skew < -0.2} {
    set class skew
  } elseif {$worst_delay > 0.3 && $routed > 2 * $hpwl} {
    set class detour
  } else {
    set class depth
  }
  dict incr classes $class
  puts $out [format "%.3f\t%s\t%.3f\t%s\t%s\t%d\t%s\t%.3f\t%.0f\t%.0f" $slack $class $skew $launch_pin $capture_pin \
    $levels $worst_net $worst_delay $hpwl $routed]
}
close $out
puts "worst_paths: [dict get $classes] in $::env(PATHS_OUT)"
