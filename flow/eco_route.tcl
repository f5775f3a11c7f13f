# The steps that the ECO scripts share: the pins of every net before a change, and the new wires of each net whose
# pins changed or moved, routed and checked as in the routing stage, with the fill put back.

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      lappend list [[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# pins_before is what net_pins gave before the change; the design is inside global_route -start_incremental with
# its fillers removed. Writes <out>_drc.rpt and <out>_antennas.log.
proc reroute_changed_nets {pins_before out} {
  set changed 0
  set pins_after [net_pins]
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ([dict exists $pins_before $name] && [dict get $pins_before $name] eq [dict get $pins_after $name])} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  puts "eco: $changed nets rerouted"
  global_route -end_incremental

  # detailed routing of the changed nets, antenna repair as in the routing stage, then fill
  set route_args [list -output_drc $::env(REPORTS_DIR)/${out}_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
    -droute_end_iter 64 -verbose 1]
  detailed_route {*}$route_args
  set iteration 0
  while {[check_antennas] && $iteration < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr iteration
  }
  check_antennas -report_file $::env(REPORTS_DIR)/${out}_antennas.log
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
  }
}
