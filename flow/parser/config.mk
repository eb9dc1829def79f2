export DESIGN_NAME         = parser
export FLOW_ROOT          := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export SDC_FILE            = $(FLOW_ROOT)/sdc/parser_flow.sdc
export VIEW_SDC_FILE       = $(FLOW_ROOT)/sdc/parser_views.sdc
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/synth.v
export MACROS              = fakeregfile_64x64
export PARTITIONS          = parser_lane parser_merge
export MAX_ROUTING_LAYER   = M7
export NUM_CORES           = 8

include $(FLOW_ROOT)/common.mk

# the partitions' own layouts go into the top's GDS
export ADDITIONAL_GDS = $(foreach partition,$(PARTITIONS),$(WORK_HOME)/../$(partition)/results/6_final.gds)

# own trunk, balanced against the partitions' trees
export CTS_TRUNK_TCL   = $(FLOW_SCRIPTS)/cts_trunk.tcl
export CTS_BALANCE_TCL = $(FLOW_SCRIPTS)/cts_balance.tcl
