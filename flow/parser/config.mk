export DESIGN_NAME         = parser
export FLOW_ROOT          := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export SDC_FILE            = $(FLOW_ROOT)/sdc/parser_func.sdc
export SYNTH_NETLIST_FILES = $(WORK_HOME)/synth/synth.v
export MACROS              = fakeregfile_64x64
export PARTITIONS          = parser_lane parser_merge
export MAX_ROUTING_LAYER   = M7
export NUM_CORES           = 4
# every pin meets a partition pin or a register of the top region
export DONT_BUFFER_PORTS   = 1

include $(FLOW_ROOT)/common.mk
