# clock tree, with the SDC read again once the tree is built
# Tree sizing, from the typical Liberty and the clock wire of wire_rc.tcl (0.152 fF and 2.0 ohm per um):
# - Leaves are buf_4 with eight sinks within 100 um. Eight scan flop clock pins (2.94 fF each) and about 200 um of
#   Steiner wire make 54 fF, where buf_4 gives about 70 ps of output slew at typical (107 ps at 94 fF), against the
#   150 ps limit. The slow corner's tables give about 1.6 times as much. Liberty's fanout limit of 8 sets the size.
# - Repeaters go every 300 um. Such a segment with the next buffer's input is under 55 fF, which buf_4 drives in
#   about 70 ps and buf_8 in under 50, and its wire adds 14 ps. Fewer levels keep the insertion delay down: at 200 um
#   with buf_4 alone the trial tree reached 2.93 ns of mean insertion at the slow corner, at 300 um with buf_4 and
#   buf_8 2.44 ns.
# - The root is buf_4. The builder uses the root's cell for every level under each clock gate copy (about 1,070
#   cells, each driving at most eight sinks within its copy's 300 um), and with buf_8 there those cells took 11.3 of
#   the 28.6 mW of clock power at global routing; with buf_4 the clock took 21.9 mW, for 0.33 ns more insertion.
# Release 1.0 built every level of buf_16 (2,784 buffers, 45.4 um2 each).
# - At 6.667 ns the same tree stays. After the tree the registers' mean arrival is about 1.9 ns at the slow corner
#   (2.2 to 2.4 ns after routing), and the 5% derates cost a path about 0.1 times its unshared insertion, some 0.15 ns
#   for 1.5 ns on each side, or 2% of the period. A tree of larger buffers would take about 0.3 ns off the insertion
#   and give back 0.03 ns, for two to three times the clock power (release 1.0's 66 mW). The arrivals spread over
#   0.7 ns across the block after the tree, between registers far apart. Where it reaches a port or a memory read,
#   post_cts.tcl corrects it: it sizes up the slow buffers that made the stream port's skew and balances the SRAM
#   clocks with their capture registers.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 300 \
  -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_4 -sink_clustering_buffer sg13g2_buf_4

# Split clock gates: at most 56 registers, 300 um half-perimeter (clock_gates.tcl). The tree builder halves a
# copy's sinks until a region holds fewer than eight, so a copy of 57 to 64 registers got 16 leaves on one root
# buffer, over Liberty's fanout limit of 8 (46 roots in run 20), and 56 leaves it 8.
export CLOCK_GATE_SIZE = 56
export CLOCK_GATE_SPAN = 300

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export CHLORITE_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.03

# setup is repaired with a small margin after the tree and at global routing, since the wire RC of wire_rc.tcl
# brings the global-route estimate of the worst paths to within 0.1 to 0.2 ns of extraction
export SETUP_SLACK_MARGIN = 0.1

# hard blockages lifted and clock gates split for the tree builder
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
