source /opt/signoff/sdc.tcl

# Modes: func and shift, named by the sign-off run. The flow itself times with the functional clocks and leaves
# scan_en free, so that shift paths get their hold repair too.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
# release 1.2's speed grade: core_clk at 150 MHz
set core_period 6.667
set fabric_period 15.15
if {$mode eq "shift"} {
  set core_period 40.0
  set fabric_period 40.0
}

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.23 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# fabric clock
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 0.45 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fabric_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan_mode is static in every mode: low for function, and for the flow, whose shift paths need only scan_en
if {$mode ne "shift"} {
  set_case_analysis 0 [get_ports scan_mode]
}

# functional mode holds the scan enable low
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# shift mode holds them high: scan muxes select the chain and every clock gate is open
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads outside the block
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [get_ports chan_ready]
set_load 0.010 [get_ports {pkt_cmdack pkt_rspval pkt_rspeop pkt_rspdata[*] irq scan_out[*]}]

set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

set core_inputs [get_ports {chan_valid chan_data[*] frame_strobe frame_number[*] scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {chan_ready irq scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set fabric_inputs [get_ports {pkt_cmdval pkt_cmdeop pkt_cmddata[*] pkt_rspack scan_in[7]}]
set fabric_outputs [get_ports {pkt_cmdack pkt_rspval pkt_rspeop pkt_rspdata[*] scan_out[7]}]

if {$mode eq "shift"} {

  # tester, 40% of its period on each side
  set_input_delay {*}$core_outside -max 16.0 $core_inputs
  set_input_delay {*}$core_outside -min 0.0 $core_inputs
  set_output_delay {*}$core_outside -max 16.0 $core_outputs
  set_output_delay {*}$core_outside -min 0.0 $core_outputs
  set_input_delay {*}$fabric_outside -max 16.0 $fabric_inputs
  set_input_delay {*}$fabric_outside -min 0.0 $fabric_inputs
  set_output_delay {*}$fabric_outside -max 16.0 $fabric_outputs
  set_output_delay {*}$fabric_outside -min 0.0 $fabric_outputs

} else {

  # The port budgets stay in ns as the specification's limits give them, since the neighbours' delays do not shrink
  # with this block's clock: at 6.667 ns the stream's 4.89 ns is 73% of the core period, the frame inputs' 3.76 ns
  # 56% and the interrupt's 3.38 ns 51% (they were 65%, 50% and 45% of 7.52 ns).

  # channelizer stream, west edge
  set_input_delay {*}$core_outside -max 4.89 [get_ports {chan_valid chan_data[*]}]
  set_input_delay {*}$core_outside -min 0.0 [get_ports {chan_valid chan_data[*]}]
  set_output_delay {*}$core_outside -max 4.89 [get_ports chan_ready]
  set_output_delay {*}$core_outside -min 0.0 [get_ports chan_ready]

  # frame timing and interrupt, east edge
  set_input_delay {*}$core_outside -max 3.76 [get_ports {frame_strobe frame_number[*]}]
  set_input_delay {*}$core_outside -min 0.0 [get_ports {frame_strobe frame_number[*]}]
  set_output_delay {*}$core_outside -max 3.38 [get_ports irq]
  set_output_delay {*}$core_outside -min 0.0 [get_ports irq]

  # packet port, east edge
  set_input_delay {*}$fabric_outside -max 6.06 [get_ports {pkt_cmdval pkt_cmdeop pkt_cmddata[*] pkt_rspack}]
  set_input_delay {*}$fabric_outside -min 0.0 [get_ports {pkt_cmdval pkt_cmdeop pkt_cmddata[*] pkt_rspack}]
  set_output_delay {*}$fabric_outside -max 6.06 [get_ports {pkt_cmdack pkt_rspval pkt_rspeop pkt_rspdata[*]}]
  set_output_delay {*}$fabric_outside -min 0.0 [get_ports {pkt_cmdack pkt_rspval pkt_rspeop pkt_rspdata[*]}]

  # scan ports, 40% of their chain's clock
  set core_scan_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
  set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
  set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $core_scan_inputs
  set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
  set_output_delay {*}$core_outside -max [expr {0.40 * $core_period}] $core_scan_outputs
  set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
  set_input_delay {*}$fabric_outside -max [expr {0.40 * $fabric_period}] [get_ports {scan_in[7]}]
  set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[7]}]
  set_output_delay {*}$fabric_outside -max [expr {0.40 * $fabric_period}] [get_ports {scan_out[7]}]
  set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[7]}]

}

# The clocks are asynchronous. Every crossing is a two-flop synchronizer or mailbox data held while a synchronized
# toggle settles, so its delay is bounded to one core period rather than cut.
set_max_delay 6.667 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 6.667 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# The resets assert asynchronously and deassert through each domain's own synchronizer, so the pins are bounded to
# one core period rather than timed to a clock.
set_max_delay 6.667 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]

# an asynchronous pin has no hold relation to either clock
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]
