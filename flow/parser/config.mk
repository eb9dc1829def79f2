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

# the die pins' buffers at their pins, ahead of the spare groups
export PORT_BUFFERS_TCL = $(FLOW_SCRIPTS)/port_buffers.tcl
$(RESULTS_DIR)/3_3_place_gp.odb: $(PORT_BUFFERS_TCL)

# The top's own cells lie in the port rows and along the band north of the
# lanes, 1,685 um2 when routed in release 1.1. A count from the share (8
# groups) would leave cells 70 um from a group, and the 68 whole groups that
# reach every cell within 25 um take 6.9% of that area. So two whole groups
# go where the free rows are widest (the band's west and east regions, beside
# the dispatch and register logic), and a group of 2 INV, 2 NAND2, 2 NOR2, a
# buffer and a tie cell (2.052 um, 0.554 um2) covers the port rows and the
# band, its grid narrowing until every cell lies within the reach.
export SPARE_BY_REACH     = 1
export SPARE_WHOLE_GROUPS = 2
export SPARE_REACH_GROUP  = TIELOx1_ASAP7_75t_R 1 INVx1_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 \
  BUFx2_ASAP7_75t_R 1
export SPARE_REACH        = 28

# Hold is repaired by the ECO on extracted wires. With the partitions' margin
# of 10 ps after the tree and at global routing, the vector outputs took two
# hold buffers too many and missed setup by 88 ps before the ECO. Those
# repairs still mend setup, and hold only where it misses by more than 200 ps.
export HOLD_SLACK_MARGIN = -200

# The ECO's own timing read vec_credit into the merge 7.7 to 9 ps better
# than sign-off did, where the reference register's late clock and the
# merge's early clock differ by both derates. At 20 ps its port buffer could
# not take the slower threshold voltage that its hold needed (setup 19.7 ps
# in the ECO's own timing after the step, 12.0 ps in sign-off's).
export ECO_SETUP_MARGIN = 15

# Sign-off read hold at the die's header pins 5.2 ps worse than the ECO's
# own timing did (-0.2 ps at FF with a margin of 5 ps).
export ECO_HOLD_MARGIN = 10

# The top keeps its slack: vec_credit into the merge has a window of a few
# picoseconds between setup and hold, set by the margins above.
export ECO_RECOVER_POWER = 0

# The ECO times the routed top on sign-off's extraction
# (flow/scripts/signoff_extraction.tcl). On the router's own, its repair
# left die inputs into the lanes at 3.7 ps of hold in the top's own timing
# on sign-off's extraction, under its margin of 10 ps.
export ECO_SIGNOFF_EXTRACTION = 1

# Paths between the top's own registers and macros are repaired against
# 50 ps at 689.6 ps (flow/scripts/eco.tcl), the 1.6 GHz grade's margin:
# without it the path from the tenant table's read port into
# u_dispatch.rsp_context read -48.3 ps at 625 ps in the top's own timing.
export ECO_INTERNAL_SETUP_MARGIN = 50

# Ends whose hold is under the ECO's margin and whose setup is under this
# one get lower-threshold path buffers and one more buffer
# (flow/scripts/eco_window.tcl). Flat timing read the die's vec_credit input
# 20.4 ps below this flow's own setup slack in release 1.1, so the window
# keeps 25 ps of setup here.
export ECO_WINDOW_SETUP_MARGIN = 25
.PHONY: do-eco-window
do-eco-window:
	$(TIME_CMD) $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) $(FLOW_SCRIPTS)/eco_window.tcl > $(LOG_DIR)/5_5_eco_window.log 2>&1
