# core and die
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]

# west edge, north to south: the stream in ARFCN order, I before Q and bit 0 first, so that each detector sits beside
# its own sixteen pins, then the core clock and reset and scan chains 0 to 6.
set west_pins [list chan_valid chan_ready]
for {set bit 0} {$bit < 128} {incr bit} {
  lappend west_pins "chan_data\[$bit\]"
}
lappend west_pins core_clk core_rst_n scan_en scan_mode
for {set chain 0} {$chain < 7} {incr chain} {
  lappend west_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# east edge, north to south and between the ring rows: packet port, frame timing, interrupt, fabric clock and reset,
# chain 7. The north and south edges carry no pins.
set east_pins [list pkt_cmdval pkt_cmdeop]
for {set bit 0} {$bit < 32} {incr bit} {
  lappend east_pins "pkt_cmddata\[$bit\]"
}
lappend east_pins pkt_cmdack pkt_rspval pkt_rspeop
for {set bit 0} {$bit < 32} {incr bit} {
  lappend east_pins "pkt_rspdata\[$bit\]"
}
lappend east_pins pkt_rspack frame_strobe
for {set bit 0} {$bit < 22} {incr bit} {
  lappend east_pins "frame_number\[$bit\]"
}
lappend east_pins irq fabric_clk fabric_rst_n "scan_in\[7\]" "scan_out\[7\]"

set ring_height [expr {double([[[ord::get_db] findMaster RM_IHPSG13_1P_256x32_c2_bm_bist] getHeight]) / $dbu}]

# pins sit on Metal3 tracks (0.42 um pitch), spread evenly over their span; a location is the pin's centre
proc place_edge {pins x top bottom} {
  set pitch [expr {($top - $bottom) / [llength $pins]}]
  set index 0
  foreach name $pins {
    set y [expr {round(($top - ($index + 0.5) * $pitch) / 0.42) * 0.42}]
    place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {0.90 0.30}
    incr index
  }
}

place_edge $west_pins 0.45 $core_top $core_bottom

# the east pins run between the cell RAM, on the south pin channel, and the candidate RAM's pin channel, as the
# macro placement puts them
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set table_master [[ord::get_db] findMaster RM_IHPSG13_1P_256x48_c2_bm_bist]
set cell_top [expr {$core_bottom + $ring_height + 30.0 + double([$table_master getWidth]) / $dbu}]
set north_y [expr {$core_top - $ring_height}]
set grid_offset 2.98
set candidate_y [expr {$core_bottom + floor(($north_y - 30.0 - 60.0 - double([$table_master getHeight]) / $dbu - $core_bottom - $grid_offset) / $row_height) * $row_height + $grid_offset}]
place_edge $east_pins [expr {$die_right - 0.45}] [expr {$candidate_y - 30.0 - 10.0}] [expr {$cell_top + 40.0}]

# a pin order file as make views writes it (pin edge layer x y width height) places every pin where it says
if {[info exists ::env(PIN_ORDER_FILE)]} {
  set pin_file [open $::env(PIN_ORDER_FILE)]
  set listed 0
  foreach line [split [read $pin_file] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    lassign $line name edge layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr listed
  }
  close $pin_file
  if {$listed != [llength $west_pins] + [llength $east_pins]} {
    utl::error FLW 808 "$::env(PIN_ORDER_FILE) places $listed pins, the plan has [expr {[llength $west_pins] + [llength $east_pins]}]"
  }
}

# every port must have been named above
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 801 "pin [$bterm getName] has no place in the pin plan"
  }
}
