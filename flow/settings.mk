export PLATFORM     = asap7
export FLOW_VARIANT = base
export FLOW_SCRIPTS = $(FLOW_ROOT)/scripts

# corners
export ASAP7_USE_VT  ?= LVT RVT SLVT
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(call partition_views,slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(call partition_views,fast.lib)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS) $(call partition_views,typical.lib)
export ADDITIONAL_LEFS += $(MACRO_LEFS) $(call partition_views,lef)

MACRO_VIEWS = $(PLATFORM_HOME)/asap7
MACRO_LEFS  = $(foreach macro,$(MACROS),$(MACRO_VIEWS)/lef/$(macro).lef)
MACRO_LIBS  = $(foreach macro,$(MACROS),$(MACRO_VIEWS)/lib/NLDM/$(macro).lib)
partition_views = $(foreach partition,$(PARTITIONS),$(WORK_HOME)/../$(partition)/views/$(partition).$(1))

export GDS_ALLOW_EMPTY = fake.*
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl

# Outline. The north band, and with it the merge, is 58.32 um high so that
# the reorder macros take no more than 60% of the merge's height: at 40.5 um
# the lane buses crossing the merge overflowed M2, M4 and M6 at its macros.
# The channel is a multiple of 0.432 um less 0.216 (see plan.tcl).
# The top keeps 20 rows between the die's south and north edges and the
# partitions for the die pins' buffers; 11 or 12 of them lie outside the
# partitions' halo, as the partitions land on the top's tracks.
export FLOORPLAN_UTILIZATION = 63
export PARTITION_CHANNEL     = 10.584
export PARTITION_MARGIN      = 1.08
export TOP_MARGIN            = 2.16
export PORT_ROWS_HEIGHT      = 5.4
export NORTH_BAND_HEIGHT     = 58.32
export PRE_FLOORPLAN_TCL     = $(FLOW_SCRIPTS)/outline.tcl

# pins
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export PIN_LENGTH    = 0.5

# scan flops
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# macros
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_HALO          = 2.16
export MACRO_PLACE_HALO    = $(MACRO_HALO) $(MACRO_HALO)
export MACRO_ROWS_HALO_X   = $(MACRO_HALO)
export MACRO_ROWS_HALO_Y   = $(MACRO_HALO)

# taps and grid
export TAPCELL_TCL  = $(FLOW_SCRIPTS)/tapcell.tcl
export TAP_DISTANCE = 25
export PDN_TCL      = $(FLOW_SCRIPTS)/pdn.tcl
# the partitions' M6 straps, which are their supply pins; the outline keeps
# a partition's north edge clear of them
export M6_STRAP_WIDTH   = 0.288
export M6_STRAP_SPACING = 0.096
export M6_STRAP_PITCH   = 5.4
export M6_STRAP_OFFSET  = 0.513

# placement
export PLACE_DENSITY_LB_ADDON    = 0.10
export GPL_TIMING_DRIVEN         = 1
export GPL_ROUTABILITY_DRIVEN    = 1
export SETUP_SLACK_MARGIN        = 0
# Sign-off applies the 8 ps hold uncertainty and the 5% derate itself. The
# repair keeps 5 ps beyond them for the gap between the flow's parasitics
# and sign-off's extraction: in release 1.0 the flow's last worst hold
# was 7.2 ps in the lane and 2.8 ps in the merge, and sign-off's at FF
# 7.1 and 5.7 ps.
export HOLD_SLACK_MARGIN         = 5
export TNS_END_PERCENT           = 100
export SKIP_REPORT_METRICS       = 1
export WRITE_ODB_AND_SDC_EACH_STAGE = 1
export PRE_REPAIR_TIMING_POST_PLACE_TCL  = $(FLOW_SCRIPTS)/place_repair_pre.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/place_report.tcl
# the collars' cells in front of the macro inputs stay as they are from
# global routing on (the collar rule of the specification)
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/collar_keep.tcl

# Spare cells, one group at each point of a grid over the core, placed after
# global placement. A group is 6.264 um wide, the width of a row in the top's
# channels between the partitions' halos, and two groups hold the lane's
# first ECO (5 NAND2, 5 NOR2 and an inverter). The groups take 1.5% of the
# netlist's cell area, which keeps them within 1% to 2% of the routed cell
# area: the partitions' cells grew 10% and 24% from the netlist to routing
# in release 1.1. The reach keeps 5 um inside the specification's 30 um.
export SPARE_GROUP = TIELOx1_ASAP7_75t_R 1 INVx1_ASAP7_75t_R 4 NAND2x1_ASAP7_75t_R 4 AOI21x1_ASAP7_75t_R 1 \
  TIELOx1_ASAP7_75t_R 1 NOR2x1_ASAP7_75t_R 4 XOR2x1_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 1
export SPARE_SHARE    = 1.5
export SPARE_REACH    = 25
export SPARE_BY_REACH = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/spares.tcl

# routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4

# clock tree
export LEVEL_SDC_FILE        = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL           = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL          = $(FLOW_SCRIPTS)/cts_post.tcl
export CTS_BUF_LIST          = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CLOCK_SLEW_LIMIT      = 60

# routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ECO margins on the routed database: the ECO's own extraction read the
# lane 2.3 ps and the merge's credit input 5.6 ps better than sign-off did
export ECO_HOLD_MARGIN  = 5
export ECO_SETUP_MARGIN = 10

# Slack beyond the setup margin goes to power. In the lane the recovery
# took 0.39 mW of 33.66 outside the macros (1,386 cells smaller, 2,209 at a
# higher threshold voltage).
export ECO_RECOVER_POWER = 1

# final report and DEF: placement blockages are dropped
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_pre.tcl
