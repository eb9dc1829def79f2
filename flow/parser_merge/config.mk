export DESIGN_NAME         = parser_merge
export FLOW_ROOT          := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export SDC_FILE            = $(FLOW_ROOT)/sdc/parser_merge_flow.sdc
export VIEW_SDC_FILE       = $(FLOW_ROOT)/sdc/parser_merge_views.sdc
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/synth.v
export MACROS              = fakeregfile_128x64
export MAX_ROUTING_LAYER   = M6
export NUM_CORES           = 4

include $(FLOW_ROOT)/common.mk

# lane 1 and 2 inputs line up with the pins of the lane as floorplanned
$(RESULTS_DIR)/2_1_floorplan.odb: $(wildcard $(WORK_HOME)/../parser_lane/outline.tcl)

# memory pins entered along M4, and the collars kept from global routing on
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_pre_merge.tcl

# registers behind narrow-window input ports go onto the leaf that suits them
export CTS_BALANCE_TCL = $(FLOW_SCRIPTS)/cts_window.tcl

# The ECO times the routed merge on sign-off's extraction
# (flow/scripts/signoff_extraction.tcl), repairs the paths between its own
# registers against 50 ps at 689.6 ps, which leaves them the 1.6 GHz
# grade's margin, and times vec_credit's register against the other
# flavours of its two clock buffers (flow/scripts/eco_clock_window.tcl).
export ECO_SIGNOFF_EXTRACTION = 1
export ECO_INTERNAL_SETUP_MARGIN = 50
export ECO_CLOCK_WINDOW_PORTS = vec_credit
