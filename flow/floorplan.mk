# floorplan

# wire resistance and capacitance for every estimate from here on, fitted to extraction
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/wire_rc.tcl

export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan_size.tcl
export CORE_UTILIZATION_TARGET = 53
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pin_place.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
