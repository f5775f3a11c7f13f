# clock tree, with the SDC read again once the tree is built
export CTS_CLUSTER_SIZE = 8
# leaf clusters within 60 um, so that a buf_16 leaf keeps the clock slew at its sinks far under 150 ps at the typical
# corner; a leaf that the builder left with sinks 400 um apart reached 330 ps
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export CHLORITE_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.03

# setup is repaired with a small margin after the tree and at global routing, since the wire RC of wire_rc.tcl
# brings the global-route estimate of the worst paths to within 0.1 to 0.2 ns of extraction
export SETUP_SLACK_MARGIN = 0.1

# hard blockages lifted and clock gates split for the tree builder
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
