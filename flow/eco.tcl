source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DB) $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# parasitics of the routed wires, written by eco_extract.tcl in a session of its own, since extraction drops the
# router's patches from the database in memory
read_spef -corner slow $::env(RESULTS_DIR)/$::env(ECO_SPEF_PREFIX)_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/$::env(ECO_SPEF_PREFIX)_fast.spef

proc report_corners {label} {
  foreach corner {slow fast} {
    foreach check {max min} {
      set path [lindex [find_timing_paths -path_delay $check -corner $corner -sort_by_slack] 0]
      puts [format "eco: %s, %s corner, worst %s slack %.3f ns" $label $corner \
        [expr {$check eq "max" ? "setup" : "hold"}] [get_property $path slack]]
    }
  }
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout
}
report_corners "before repair"

source [file join [file dirname [info script]] eco_route.tcl]
set pins_before [net_pins]

# SRAM clocks against their capture registers on the routed wires (flow/sram_clock_eco.tcl)
source [file join [file dirname [info script]] sram_clock_eco.tcl]
set sram_clock_buffers [sram_clock_buffers]

# repair on the extracted parasitics; new and changed nets are estimated from placement
remove_fillers
global_route -start_incremental

# clock nets over the fanout limit get a level of buffers (flow/clock_fanout.tcl), before the repairs time it
source [file join [file dirname [info script]] clock_fanout.tcl]
split_clock_fanout 8 sg13g2_buf_4 200
remove_sram_clock_buffers $sram_clock_buffers

# Antenna diodes count as loads in the design repair but not at sign-off, so a net that its diodes take over the
# fanout limit of 8 was split by weak buffers on its critical path (0.44 ns lost in run 8's first round). Such nets
# are held out of the design repair.
set diode_nets {}
foreach net [[ord::get_db_block] getNets] {
  set loads 0
  set diodes 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        incr diodes
      }
    }
  }
  if {$diodes > 0 && $loads > 8 && $loads - $diodes <= 8 && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend diode_nets $net
  }
}
repair_design_helper
foreach net $diode_nets {
  $net setDoNotTouch 0
}
puts "eco: [llength $diode_nets] nets over the fanout limit by their antenna diodes alone, left out of the design repair"
# The setup repair's buffer removal crashed the tool (SIGSEGV in the resizer's net tree stitching, reached from its
# slew estimate after a removal) in run 21's second round, so the ECO keeps every buffer; on routed wires a removal
# would reroute its nets anyway.
repair_timing -setup -setup_margin 0.2 -repair_tns 100 -skip_buffer_removal -verbose
# hold buffers go only where setup keeps 0.2 ns, since in an earlier build they sat on paths that clock skew had
# shortened and took the setup slack of the critical ones
repair_timing -hold -hold_margin 0.03 -setup_margin 0.2 -verbose
detailed_placement
source [file join [file dirname [info script]] refix_sites.tcl]
check_placement -verbose

reroute_changed_nets $pins_before $::env(ECO_OUT)

report_design_area
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUT).sdc
