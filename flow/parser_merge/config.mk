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

# the credit return's path from its pin to credit_pin, kept from the
# placement repair on (flow/scripts/port_path_keep.tcl)
export KEEP_PORT_PATHS = vec_credit

# The credit register's clock comes down a chain of RVT buffers from the
# merge's clock pin, built until it comes 10 ps before its leaf at FF
# (flow/scripts/cts_chain.tcl): nine buffers of about 12 ps at FF and 24 ps
# at SS, which give it its leaf's clock at SS and 18 ps less at FF. A tenth
# (the register 4 ps before its leaf at FF and 21 ps after it at SS) failed
# the merge's own hold at SS by 11.0 ps, where its data path from the pin
# is 58 ps.
export WINDOW_CHAIN_PORTS    = vec_credit
export WINDOW_CHAIN_MASTER   = BUFx2_ASAP7_75t_R
export WINDOW_CHAIN_EARLY_PS = 10
