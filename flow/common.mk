# settings by stage of the flow; a change there redoes the layout from
# its placement
include $(FLOW_ROOT)/settings.mk

# Hooks and settings are rerun when they change. The root Makefile hands
# the flow a copy of these files whose dates change with their content only.
$(RESULTS_DIR)/2_1_floorplan.odb: $(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL) $(FLOW_SCRIPTS)/plan.tcl \
  $(FLOW_ROOT)/settings.mk $(DESIGN_CONFIG) $(MACRO_PLACEMENT_TCL) $(TAPCELL_TCL) $(PDN_TCL)
$(RESULTS_DIR)/2_2_floorplan_macro.odb: $(FLOW_SCRIPTS)/plan.tcl
$(RESULTS_DIR)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL) $(FLOW_SCRIPTS)/plan.tcl
$(RESULTS_DIR)/3_6_place_repair_timing.odb: $(POST_REPAIR_TIMING_POST_PLACE_TCL)

# DEF of every stage, views and pictures, in the flow's environment
PLACED = $(RESULTS_DIR)/3_6_place_repair_timing
STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
  3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp \
  3_6_place_repair_timing
VIEWER        ?= openroad
LAYOUT_VIEWER ?= klayout
IMAGE  ?= $(WORK_HOME)/$(DESIGN_NAME).png

# The targets below have no prerequisites inside the flow, so that none of
# them starts a stage behind the root Makefile's back: it calls them once
# the database that they read is up to date.

# Views of the routed level: its abstract, and a timing model a corner from
# an extraction as sign-off's (OpenRCX on the final DEF). One session a
# corner, because with several loaded every view takes the slow corner's
# clock to output.
ROUTED = $(RESULTS_DIR)/6_final
export EXTRACT_LEFS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
export VIEWER
VIEW_SPEF = $(WORK_HOME)/views/$(DESIGN_NAME).spef
.PHONY: do-views image check-floorplan congestion
do-views:
	mkdir -p $(WORK_HOME)/views
	ODB=$(ROUTED).odb LEF=$(WORK_HOME)/views/$(DESIGN_NAME).lef $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) \
	  $(FLOW_SCRIPTS)/abstract.tcl > $(LOG_DIR)/abstract.log 2>&1
	DEF=$(ROUTED).def SPEF_OUT=$(VIEW_SPEF) EXTRACT_LEFS="$(EXTRACT_LEFS)" \
	  $(VIEWER) -exit -no_init -threads $(NUM_CORES) $(FLOW_SCRIPTS)/extract.tcl > $(LOG_DIR)/extract_views.log 2>&1
	for corner in slow typical fast; do \
	  ODB=$(ROUTED).odb SPEF=$(VIEW_SPEF) LIBERTY=$(WORK_HOME)/views/$(DESIGN_NAME).$$corner.lib VIEW_CORNER=$$corner \
	    $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) $(FLOW_SCRIPTS)/timing_view.tcl \
	    > $(LOG_DIR)/timing_view_$$corner.log 2>&1 || exit 1; \
	done

IMAGE_DEF ?= $(WORK_HOME)/placed.def
image:
	mkdir -p $(dir $(IMAGE))
	DEF=$(IMAGE_DEF) IMAGE=$(WORK_HOME)/placed.png QT_QPA_PLATFORM=offscreen \
	  $(VIEWER) -exit -no_init $(FLOW_SCRIPTS)/image.tcl > $(LOG_DIR)/image.log 2>&1
	$(LAYOUT_VIEWER) -zz -rd source=$(WORK_HOME)/placed.png -rd target=$(IMAGE) \
	  -r $(FLOW_SCRIPTS)/image_scale.py >> $(LOG_DIR)/image.log 2>&1

CHECK_DEF ?= $(WORK_HOME)/placed.def
check-floorplan:
	test -f $(CHECK_DEF)
	DEF=$(CHECK_DEF) $(VIEWER) -exit -no_init $(FLOW_ROOT)/check_floorplan.tcl

congestion:
	ODB=$(PLACED).odb $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) $(FLOW_SCRIPTS)/congestion.tcl > $(LOG_DIR)/congestion.log 2>&1

# a top's GDS with each merged cell drawn once, from its own source
.PHONY: do-gds-cells
do-gds-cells:
	$(LAYOUT_VIEWER) -zz -rd gds=$(RESULTS_DIR)/6_final.gds -rd sources="$(GDS_FILES)" \
	  -r $(FLOW_SCRIPTS)/gds_cells.py > $(LOG_DIR)/6_2_gds_cells.log 2>&1

# the final GDS again, with its records' dates left at zero
.PHONY: do-gds-dates
do-gds-dates:
	$(LAYOUT_VIEWER) -zz -rd gds=$(RESULTS_DIR)/6_final.gds -r $(FLOW_SCRIPTS)/gds_dates.py \
	  > $(LOG_DIR)/6_3_gds_dates.log 2>&1

# scan chains, stitched on the placed level; the root Makefile decides when
SCAN_CHAINS = $(REPO_ROOT)/views/scan/$(DESIGN_NAME).chains.tsv
.PHONY: do-scan
do-scan:
	SCAN_CHAINS=$(SCAN_CHAINS) $(TIME_CMD) $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) \
	  $(FLOW_SCRIPTS)/scan_stitch.tcl > $(LOG_DIR)/3_7_scan.log 2>&1




# ECO on the routed database: hold and setup repair against extracted
# wires, then a detailed route of what changed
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

# constraints of each mode for the hand-off, resolved by the timer, and the
# level's port budgets as written
.PHONY: handoff-sdc
handoff-sdc:
	for grade in :689.6 _1g6:625.0; do \
	  suffix=$${grade%%:*}; period=$${grade#*:}; \
	  for mode in func mbist shift; do \
	    CORE_PERIOD_PS=$$period ODB=$(ROUTED).odb MODE_SDC=$(FLOW_ROOT)/sdc/$(DESIGN_NAME)_$$mode.sdc \
	      OUT_SDC=$(HANDOFF_DIR)/$(DESIGN_NAME)_$$mode$$suffix.sdc \
	      $(OPENROAD_EXE) -exit -no_init -threads $(NUM_CORES) $(FLOW_SCRIPTS)/write_mode_sdc.tcl \
	      > $(LOG_DIR)/handoff_$$mode$$suffix.log 2>&1 || exit 1; \
	  done; \
	done
	cp $(FLOW_ROOT)/sdc/$(DESIGN_NAME)_ports.sdc $(HANDOFF_DIR)/
