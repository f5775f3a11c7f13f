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

# The tree builder sizes a buffer above the leaves from its own load estimate, which fell short where the leaves
# below are spread out: in release 1.1 one buf_4 over six leaves across 450 by 420 um gave 342 ps of slew at the slow
# corner and clocked 18 of the stream port's registers 0.08 ns late. Every tree buffer with more than 200 ps of
# output slew at the slow corner is sized up one step, in up to three rounds, since a larger input load slows the
# buffer above.
set sized_buffers 0
for {set round 0} {$round < 3} {incr round} {
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match clkbuf_* [$inst getName]] || ![regexp {^sg13g2_buf_(\d+)$} $master -> strength]} {
      continue
    }
    if {$strength >= 16} {
      continue
    }
    set slew [get_property [get_pins [$inst getName]/X] slew_max]
    if {$slew > 0.200} {
      replace_cell [get_cells [$inst getName]] sg13g2_buf_[expr {$strength * 2}]
      incr resized
    }
  }
  if {$resized == 0} {
    break
  }
  incr sized_buffers $resized
  estimate_parasitics -placement
}
puts "post_cts: $sized_buffers tree buffers sized up for their output slew"

# The tree builder balances the SRAM clocks with delay buffers of their own, and left them up to 0.4 ns later than
# the capture registers at their data pins, which the 6.667 ns read path cannot give. Each SRAM is balanced with its
# capture registers instead: a buffer that drives only its clock pin is removed while the clock arrives later than
# the registers' mean by more than half that buffer's delay. An earlier SRAM clock only eases the hold of its inputs,
# whose setup keeps over 4 ns.
set removed_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set clock_pin [get_pins $name/A_CLK]
  set capture_pins {}
  foreach pin [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -flat] {
    lappend capture_pins [get_pins [get_full_name [get_cells -of_objects $pin]]/CLK]
  }
  set capture_mean [expr {[tcl::mathop::+ {*}[lmap pin $capture_pins {get_property $pin arrival_max_rise}]] \
    / [llength $capture_pins]}]
  while {1} {
    set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction==output"]
    set buffer [get_cells -of_objects $driver]
    if {![string match *delaybuf_* [get_full_name $buffer]] \
          || [llength [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction==input"]] != 1} {
      break
    }
    set buffer_delay [expr {[get_property $driver arrival_max_rise] \
      - [get_property [get_pins [get_full_name $buffer]/A] arrival_max_rise]}]
    if {[get_property $clock_pin arrival_max_rise] - $capture_mean <= $buffer_delay / 2.0} {
      break
    }
    remove_buffers $buffer
    incr removed_buffers
    estimate_parasitics -placement
  }
  puts [format "post_cts: %s clock %.3f ns, its %d capture registers %.3f ns" $name \
    [get_property $clock_pin arrival_max_rise] [llength $capture_pins] $capture_mean]
}
puts "post_cts: $removed_buffers SRAM clock delay buffers removed"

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
