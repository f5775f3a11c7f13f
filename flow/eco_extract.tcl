source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DB) $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# The last repair runs on the routed wires, 11% above nominal RC at the slow corner and 11% below at the fast one, as
# sign-off extracts them. adjust_rc scales what extraction has already written, so each corner is extracted afresh.
define_process_corner -ext_model_index 0 X
foreach {corner factor} {slow 1.11 fast 0.89} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -res_factor $factor -cc_factor $factor -gndc_factor $factor
  write_spef $::env(RESULTS_DIR)/$::env(ECO_SPEF_PREFIX)_$corner.spef
}

# timing on those parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF_PREFIX)_$corner.spef
}
foreach corner {slow fast} {
  foreach check {max min} {
    set path [lindex [find_timing_paths -path_delay $check -corner $corner -sort_by_slack] 0]
    puts [format "eco_extract: %s, %s corner, worst %s slack %.3f ns" $::env(ECO_DB) $corner \
      [expr {$check eq "max" ? "setup" : "hold"}] [get_property $path slack]]
  }
}
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout
