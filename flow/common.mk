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
export FLOORPLAN_UTILIZATION = 63
export PARTITION_CHANNEL     = 10.584
export PARTITION_MARGIN      = 1.08
export TOP_MARGIN            = 2.16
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

# placement
export PLACE_DENSITY_LB_ADDON    = 0.10
export GPL_TIMING_DRIVEN         = 1
export GPL_ROUTABILITY_DRIVEN    = 1
export SETUP_SLACK_MARGIN        = 0
export HOLD_SLACK_MARGIN         = 10
export TNS_END_PERCENT           = 100
export SKIP_REPORT_METRICS       = 1
export WRITE_ODB_AND_SDC_EACH_STAGE = 1
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/place_report.tcl

# routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4

# Hooks and settings are rerun when they change. The root Makefile hands
# the flow a copy of these files whose dates change with their content only.
$(RESULTS_DIR)/2_1_floorplan.odb: $(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL) $(FLOW_SCRIPTS)/plan.tcl \
  $(FLOW_ROOT)/common.mk $(DESIGN_CONFIG) $(MACRO_PLACEMENT_TCL) $(TAPCELL_TCL) $(PDN_TCL)
$(RESULTS_DIR)/2_2_floorplan_macro.odb: $(FLOW_SCRIPTS)/plan.tcl
$(RESULTS_DIR)/3_6_place_repair_timing.odb: $(POST_REPAIR_TIMING_POST_PLACE_TCL)

# DEF of every stage, views and pictures, in the flow's environment
PLACED = $(RESULTS_DIR)/3_6_place_repair_timing
STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
  3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp \
  3_6_place_repair_timing
VIEWER        ?= openroad
LAYOUT_VIEWER ?= klayout
IMAGE  ?= $(WORK_HOME)/$(DESIGN_NAME).png

$(RESULTS_DIR)/%.def: $(RESULTS_DIR)/%.odb
	ODB=$< DEF=$@ $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) $(FLOW_SCRIPTS)/write_def.tcl > $(LOG_DIR)/$*_def.log 2>&1

$(WORK_HOME)/placed.def: $(PLACED).def
	cp $< $@

# Views of the routed partition: its abstract, and a timing model a corner
# from the final extraction. One session a corner, because with several
# loaded every view takes the slow corner's clock to output.
ROUTED = $(RESULTS_DIR)/6_final
$(WORK_HOME)/views/$(DESIGN_NAME).lef: $(ROUTED).odb $(FLOW_SCRIPTS)/abstract.tcl
	mkdir -p $(@D)
	ODB=$< LEF=$@ $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) $(FLOW_SCRIPTS)/abstract.tcl > $(LOG_DIR)/abstract.log 2>&1

$(WORK_HOME)/views/$(DESIGN_NAME).%.lib: $(ROUTED).odb $(FLOW_SCRIPTS)/timing_view.tcl $(VIEW_SDC_FILE)
	mkdir -p $(@D)
	ODB=$< SPEF=$(ROUTED).spef LIBERTY=$@ VIEW_CORNER=$* $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) \
	  $(FLOW_SCRIPTS)/timing_view.tcl > $(LOG_DIR)/timing_view_$*.log 2>&1

.PHONY: placed defs views image check-floorplan congestion
placed: $(WORK_HOME)/placed.def
defs: $(foreach stage,$(STAGES),$(RESULTS_DIR)/$(stage).def)
views: $(WORK_HOME)/views/$(DESIGN_NAME).lef \
  $(foreach corner,slow typical fast,$(WORK_HOME)/views/$(DESIGN_NAME).$(corner).lib)

image: $(WORK_HOME)/placed.def
	mkdir -p $(dir $(IMAGE))
	DEF=$< IMAGE=$(WORK_HOME)/placed.png QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) -exit -no_init $(FLOW_SCRIPTS)/image.tcl > $(LOG_DIR)/image.log 2>&1
	$(LAYOUT_VIEWER) -zz -rd source=$(WORK_HOME)/placed.png -rd target=$(IMAGE) \
	  -r $(FLOW_SCRIPTS)/image_scale.py >> $(LOG_DIR)/image.log 2>&1

CHECK_DEF ?= $(WORK_HOME)/placed.def
check-floorplan: $(CHECK_DEF)
	DEF=$(CHECK_DEF) $(VIEWER) -exit -no_init $(FLOW_ROOT)/check_floorplan.tcl

congestion: $(PLACED).odb
	ODB=$< $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) $(FLOW_SCRIPTS)/congestion.tcl > $(LOG_DIR)/congestion.log 2>&1

# scan chains, stitched on the placed level; the root Makefile decides when
SCAN_CHAINS = $(REPO_ROOT)/views/scan/$(DESIGN_NAME).chains.tsv
.PHONY: do-scan
do-scan:
	SCAN_CHAINS=$(SCAN_CHAINS) $(TIME_CMD) $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) \
	  $(FLOW_SCRIPTS)/scan_stitch.tcl > $(LOG_DIR)/3_7_scan.log 2>&1

# clock tree
export LEVEL_SDC_FILE        = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL           = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL          = $(FLOW_SCRIPTS)/cts_post.tcl
export CTS_BUF_LIST          = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CLOCK_SLEW_LIMIT      = 60

# final report and DEF: placement blockages are dropped
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_pre.tcl

# routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ECO on the routed database: hold and setup repair against extracted
# wires, then a detailed route of what changed
export ECO_HOLD_MARGIN  = 5
export ECO_SETUP_MARGIN = 0
.PHONY: do-eco
do-eco:
	$(TIME_CMD) $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) $(FLOW_SCRIPTS)/eco.tcl > $(LOG_DIR)/5_4_eco.log 2>&1
	cp $(RESULTS_DIR)/5_route.sdc $(RESULTS_DIR)/5_4_eco.sdc

# DEF of one stage's database, with no prerequisites, so that writing it
# never starts a stage of the flow
.PHONY: stage-def
stage-def:
	ODB=$(RESULTS_DIR)/$(STAGE).odb DEF=$(RESULTS_DIR)/$(STAGE).def $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) \
	  $(FLOW_SCRIPTS)/write_def.tcl > $(LOG_DIR)/$(STAGE)_def.log 2>&1

# constraints of each mode for the hand-off, resolved by the timer
.PHONY: handoff-sdc
handoff-sdc: $(ROUTED).odb
	for mode in func mbist shift; do \
	  ODB=$< MODE_SDC=$(FLOW_ROOT)/sdc/$(DESIGN_NAME)_$$mode.sdc OUT_SDC=$(HANDOFF_DIR)/$(DESIGN_NAME)_$$mode.sdc \
	    $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) $(FLOW_SCRIPTS)/write_mode_sdc.tcl \
	    > $(LOG_DIR)/handoff_$$mode.log 2>&1 || exit 1; \
	done
