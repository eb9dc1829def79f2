export DESIGN_NAME         = parser_lane
export FLOW_ROOT          := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export SDC_FILE            = $(FLOW_ROOT)/sdc/parser_lane_flow.sdc
export VIEW_SDC_FILE       = $(FLOW_ROOT)/sdc/parser_lane_views.sdc
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/synth.v
export MACROS              = fakeram7_64x256 fakeram_256x64 fakeram_256x128 fakeregfile_64x64
export MAX_ROUTING_LAYER   = M6
export NUM_CORES           = 8

include $(FLOW_ROOT)/common.mk

# Timing-driven placement keeps none of its trial buffers here: in release
# 1.0 they were 3,628 of the lane's cells, and the placement repair after it
# buffers and sizes only where timing still misses. The merge's placement
# repair then ended 12 ps short on its vector buses, and the top took 1,700
# more slew buffers at global routing, which filled its port rows, so both
# keep them.
export GPL_KEEP_OVERFLOW = 0
