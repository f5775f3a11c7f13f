# hard blockages back, lifted for the tree by cts_prepare.tcl
foreach box $::lifted_blockages {
  odb::dbBlockage_create [ord::get_db_block] {*}$box
}
puts "post_cts: [llength $::lifted_blockages] hard blockages restored"

# The tree builder joins an isolated register to the nearest node of its H-tree, up to 400 um away, where the clock
# slew at the typical corner reached 500 ps. Such a register gets a buffer of its own, halfway along that wire. The
# SRAMs' clocks are balanced by the tree builder itself and stay as they are.
set far_registers 0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $driver] != 1} {
    continue
  }
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
  lassign [$iterm getAvgXY] found x y
  if {abs($x - $driver_x) + abs($y - $driver_y) > 100 * $dbu} {
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin \
      -location [list [expr {($x + $driver_x) / 2.0 / $dbu}] [expr {($y + $driver_y) / 2.0 / $dbu}]] \
      -buffer_name clkbuf_far_$far_registers -net_name clknet_far_$far_registers
    incr far_registers
  }
}
puts "post_cts: $far_registers registers over 100 um from their clock driver, each with a buffer halfway"

# port budgets count from the built tree's mean arrival, so the constraints are read again before timing repair
set ::clock_tree_built 1
read_sdc $::env(CHLORITE_SDC)

# the scan enable switches only between the tester's slow shift cycles, and sign-off holds it by case analysis in both
# modes, so its tree to every flop is not timed to the core period here; its hold is still repaired.
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

# SRAM input hold
source [file join [file dirname [info script]] sram_hold.tcl]
insert_sram_delays

repair_timing_helper
detailed_placement
if {[catch {check_placement -verbose} message]} {
  write_db $::env(RESULTS_DIR)/4_1_cts_error.odb
  error "post_cts: placement check failed, database in 4_1_cts_error.odb: $message"
}

# timing after the tree
estimate_parasitics -placement
report_sram_inputs $::env(REPORTS_DIR)/4_sram_inputs.rpt
foreach corner {slow fast} {
  foreach check {setup hold} {
    set path [lindex [find_timing_paths -path_delay [expr {$check eq "setup" ? "max" : "min"}] -corner $corner -sort_by_slack] 0]
    puts [format "post_cts: worst %s slack at the %s corner %.3f ns" $check $corner [get_property $path slack]]
  }
}
report_tns -digits 3
report_clock_skew -digits 3
