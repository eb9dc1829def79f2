FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.DEFAULT_GOAL := place

include tools/tools.mk

LEVELS     = parser_lane parser_merge parser
PARTITIONS = parser_lane parser_merge
BUILD      = $(CURDIR)/build

# The flow runs from a copy of flow/ in which a file gets a new date only
# when its content changes (rsync by checksum), so that a stage is redone
# when a script, a constraint or a setting changes, not when a checkout
# touches it.
FLOW_COPY := $(BUILD)/flow
$(shell mkdir -p $(BUILD) && rsync -rc --delete flow/ $(FLOW_COPY)/)
# the die's pinout, frozen at release 1.2, which the top's floorplan keeps
DIE_PIN_LIST := $(BUILD)/die_pins/parser.tsv
$(shell mkdir -p $(BUILD)/die_pins && rsync -c views/pins/parser.release-1.2.tsv $(DIE_PIN_LIST))
export DIE_PIN_LIST
export REPO_ROOT := $(CURDIR)

# clk's period of the build in ps, which the constraints read
# (flow/sdc/clock_period.sdc). Its stamp is written only on the way to a
# layout, so that a check run at another period leaves the build alone.
CORE_PERIOD_PS ?= 689.6
export CORE_PERIOD_PS
.PHONY: period-force
period-force: ;

# A level may be built at a period of its own. The lane, whose ports all
# meet registers in the top or the merge, is built at the 1.6 GHz grade's
# 625 ps: it met both grades built so. The merge and the top hold the
# credit return, which has no window at 625 ps (Specification, section
# Speed grade), and are built at 689.6 ps, so that the 1.45 GHz grade keeps
# its window there.
LAYOUT_PERIOD_PS_parser_lane ?= 625.0
level_period = $(or $(LAYOUT_PERIOD_PS_$(1)),$(CORE_PERIOD_PS))

# each level's own constraints
LEVEL_SDCS_parser_lane  = $(wildcard $(FLOW_COPY)/sdc/parser_lane_*.sdc) $(FLOW_COPY)/sdc/clock_period.sdc
LEVEL_SDCS_parser_merge = $(wildcard $(FLOW_COPY)/sdc/parser_merge_*.sdc) $(FLOW_COPY)/sdc/clock_period.sdc
LEVEL_SDCS_parser       = $(foreach mode,flow func mbist shift views ports partitions reset,$(FLOW_COPY)/sdc/parser_$(mode).sdc) \
  $(FLOW_COPY)/sdc/clock_period.sdc

# Scan twins are swapped in after the floorplan, so the flow may size them.
# Clock gates come from the RTL only.
FLOW_DONT_USE = $(filter-out SDF%,$(SYNTH_DONT_USE)) ICG*

# The flow's stages run one at a time (-j1): its rules name some side
# products, such as a stage's SDC, only as prerequisites, which a parallel
# make looks for before the stage has written them.
# The flow's own synthesis is skipped: the netlist and the constraints are
# handed to it as 1_2_yosys.v and 1_2_yosys.sdc, and make -o keeps it from
# remaking them.
flow = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_COPY)/$(1)/config.mk \
  WORK_HOME=$(BUILD)/$(1) \
  RESULTS_DIR=$(BUILD)/$(1)/results \
  LOG_DIR=$(BUILD)/$(1)/logs \
  REPORTS_DIR=$(BUILD)/$(1)/reports \
  OBJECTS_DIR=$(BUILD)/$(1)/objects \
  OPENROAD_EXE=$(OPENROAD_EXE) \
  CORE_PERIOD_PS=$(call level_period,$(1)) \
  ASAP7_USE_VT="$(SYNTH_VT)" \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  -o $(BUILD)/$(1)/results/1_2_yosys.v \
  -o $(BUILD)/$(1)/results/1_2_yosys.sdc

.PHONY: floorplan place scan cts grt route final views images check-floorplan
floorplan: $(addprefix floorplan-,$(LEVELS))
scan: $(addprefix scan-,$(LEVELS))
cts: $(addprefix cts-,$(LEVELS))
grt: $(addprefix grt-,$(LEVELS))
route: $(addprefix route-,$(LEVELS))
final: $(addprefix final-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
views: $(addprefix views-,$(PARTITIONS))
images: $(addprefix image-,$(LEVELS))
check-floorplan: $(addprefix check-floorplan-,$(LEVELS))

define level_rules
.PHONY: floorplan-$(1) place-$(1) image-$(1) image-routed-$(1) congestion-$(1) check-floorplan-$(1) clean-layout-$(1)

build/$(1)/results/1_2_yosys.v: build/$(1)/synth/synth.v
	mkdir -p $$(@D)
	cp $$< $$@
	rm -f $$(@D)/1_synth.odb

build/$(1)/period.ps: period-force
	@mkdir -p $$(@D)
	@echo $(call level_period,$(1)) | cmp -s - $$@ || echo $(call level_period,$(1)) > $$@

build/$(1)/results/1_2_yosys.sdc: $(FLOW_COPY)/sdc/margins.sdc $$(LEVEL_SDCS_$(1)) build/$(1)/period.ps
	mkdir -p $$(@D)
	echo "source $(FLOW_COPY)/sdc/$(1)_flow.sdc" > $$@
	rm -f $$(@D)/1_synth.odb

floorplan-$(1): build/$(1)/results/1_2_yosys.v build/$(1)/results/1_2_yosys.sdc
	$$(call flow,$(1)) floorplan

place-$(1): build/$(1)/placed.def
build/$(1)/placed.def: build/$(1)/results/3_6_place_repair_timing.odb $(FLOW_COPY)/scripts/write_def.tcl
	$$(call flow,$(1)) stage-def STAGE=3_6_place_repair_timing
	cp build/$(1)/results/3_6_place_repair_timing.def $$@

image-$(1): place-$(1)
	$$(call flow,$(1)) image IMAGE_DEF=$(CURDIR)/build/$(1)/placed.def IMAGE=$(CURDIR)/doc/img/$(1).png

image-routed-$(1): final-$(1)
	$$(call flow,$(1)) image IMAGE_DEF=$(CURDIR)/build/$(1)/results/6_final.def IMAGE=$(CURDIR)/doc/img/$(1)_routed.png

congestion-$(1): place-$(1)
	$$(call flow,$(1)) congestion

check-floorplan-$(1): place-$(1)
	$$(call flow,$(1)) check-floorplan CHECK_DEF=$$(or $$(CHECK_DEF),$(CURDIR)/build/$(1)/placed.def)

clean-layout-$(1):
	rm -rf build/$(1)/results build/$(1)/logs build/$(1)/reports build/$(1)/objects \
	  build/$(1)/views build/$(1)/placed.def build/$(1)/outline.tcl
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

CTS_SCRIPTS_parser = $(FLOW_COPY)/scripts/cts_trunk.tcl $(FLOW_COPY)/scripts/cts_balance.tcl
CTS_SCRIPTS_parser_merge = $(FLOW_COPY)/scripts/cts_window.tcl
# the top's ECO ends with a step for ends in a narrow setup and hold window
ECO_SCRIPTS_parser = $(FLOW_COPY)/scripts/eco_window.tcl
# settings and scripts of the floorplan and placement
FLOOR_INPUTS = $(FLOW_COPY)/settings.mk $(addprefix $(FLOW_COPY)/scripts/,outline.tcl plan.tcl pins.tcl \
  scan_swap.tcl macros.tcl tapcell.tcl pdn.tcl spares.tcl port_buffers.tcl place_repair_pre.tcl place_report.tcl \
  layer_rc.tcl)

# the top merges the partitions' layouts into its GDS
GDS_INPUTS_parser = $(foreach partition,$(PARTITIONS),build/$(partition)/results/6_final.gds)
GRT_SCRIPTS_parser_merge = $(FLOW_COPY)/scripts/pin_access.tcl

# From the placed level to GDS, a stage a target. The clock tree reads the
# flow's 3_place.odb, which takes the stitched database here. Each stage is
# called as the flow's forced step, so that the flow's own dependencies never
# redo an earlier stage behind the stitched database's back.
define layout_rules
.PHONY: scan-$(1) cts-$(1) grt-$(1) route-$(1) final-$(1)
RESULTS_$(1) = build/$(1)/results

$$(RESULTS_$(1))/3_6_place_repair_timing.odb: build/$(1)/results/1_2_yosys.v build/$(1)/results/1_2_yosys.sdc \
  $(FLOOR_INPUTS) $(FLOW_COPY)/$(1)/config.mk
	$$(call flow,$(1)) place place_repair_timing
	$$(call flow,$(1)) stage-def STAGE=3_3_place_gp

scan-$(1): $$(RESULTS_$(1))/3_7_scan.odb
$$(RESULTS_$(1))/3_7_scan.odb: $$(RESULTS_$(1))/3_6_place_repair_timing.odb $(FLOW_COPY)/scripts/scan_stitch.tcl
	rm -f build/$(1)/ROUTED
	$$(call flow,$(1)) do-scan
	$$(call flow,$(1)) stage-def STAGE=3_7_scan

cts-$(1): $$(RESULTS_$(1))/4_cts.odb
$$(RESULTS_$(1))/4_cts.odb: $$(RESULTS_$(1))/3_7_scan.odb $(FLOW_COPY)/scripts/cts_pre.tcl $(FLOW_COPY)/scripts/cts_post.tcl $(FLOW_COPY)/scripts/cts_gates.tcl $$(CTS_SCRIPTS_$(1))
	cp $$< $$(RESULTS_$(1))/3_place.odb
	$$(call flow,$(1)) do-4_1_cts do-4_cts
	$$(call flow,$(1)) stage-def STAGE=4_cts

grt-$(1): $$(RESULTS_$(1))/5_1_grt.odb
$$(RESULTS_$(1))/5_1_grt.odb: $$(RESULTS_$(1))/4_cts.odb $$(GRT_SCRIPTS_$(1))
	$$(call flow,$(1)) do-5_1_grt
	$$(call flow,$(1)) stage-def STAGE=5_1_grt

route-$(1): $$(RESULTS_$(1))/5_route.odb
$$(RESULTS_$(1))/5_route.odb: $$(RESULTS_$(1))/5_1_grt.odb $(FLOW_COPY)/scripts/eco.tcl $(FLOW_COPY)/scripts/eco_hold_vt.tcl \
  $(FLOW_COPY)/scripts/signoff_extraction.tcl $(FLOW_COPY)/scripts/extract.tcl $(FLOW_COPY)/scripts/eco_clock_window.tcl \
  $$(ECO_SCRIPTS_$(1))
	$$(call flow,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$$(call flow,$(1)) do-eco
	$(if $(ECO_SCRIPTS_$(1)),$$(call flow,$(1)) do-eco-window)
	cp $$(RESULTS_$(1))/5_4_eco.odb $$(RESULTS_$(1))/5_route.odb
	$$(call flow,$(1)) stage-def STAGE=5_route

final-$(1): $$(RESULTS_$(1))/6_final.gds
$$(RESULTS_$(1))/6_final.gds: $$(RESULTS_$(1))/5_route.odb $(FLOW_COPY)/scripts/final_pre.tcl $$(GDS_INPUTS_$(1)) \
  $(if $(GDS_INPUTS_$(1)),$(FLOW_COPY)/scripts/gds_cells.py) $(FLOW_COPY)/scripts/gds_dates.py
	$$(call flow,$(1)) do-finish
	$$(call flow,$(1)) do-gds
	$(if $(GDS_INPUTS_$(1)),$$(call flow,$(1)) do-gds-cells)
	$$(call flow,$(1)) do-gds-dates
	echo "$(1) routed to $$@" > build/$(1)/ROUTED
endef
$(foreach level,$(LEVELS),$(eval $(call layout_rules,$(level))))

# views of a routed level: its abstract, and a timing model a corner
define view_rules
.PHONY: views-$(1)
views-$(1): build/$(1)/views/done
build/$(1)/views/done: $$(RESULTS_$(1))/6_final.gds $(FLOW_COPY)/scripts/abstract.tcl $(FLOW_COPY)/scripts/timing_view.tcl \
  $(FLOW_COPY)/scripts/extract.tcl $(FLOW_COPY)/sdc/$(1)_views.sdc
	$$(call flow,$(1)) do-views
	touch $$@
endef
$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))

# The merge's lane inputs follow the lane's outline, and the top places the
# partitions from their views. The top's synthesis reads the views too, which
# make finds only when it starts after they exist (ci-layout does so).
build/parser/results/3_6_place_repair_timing.odb: $(foreach partition,$(PARTITIONS),build/$(partition)/views/done)
build/parser/results/3_6_place_repair_timing.odb: $(DIE_PIN_LIST)
floorplan-parser_merge: floorplan-parser_lane
build/parser_merge/results/3_6_place_repair_timing.odb: build/parser_lane/outline.tcl
build/parser_lane/outline.tcl: build/parser_lane/results/3_6_place_repair_timing.odb
	test -f $@
floorplan-parser place-parser: $(addprefix views-,$(PARTITIONS))

# Hand-off to chip integration: GDS (the top's with the partitions merged
# in), abstract, Liberty a corner in functional mode, the final netlist and
# the copy of it that the equivalence proof read, parasitics, the constraints
# of each mode as the timer resolved them, the port budgets and the scan
# chains. The top adds the MBIST list and its chains at the die's ports.
# The kit's extraction rules hold a single model, so the layout is extracted
# once and the same SPEF serves the slow, typical and fast corners. The
# corners differ in their Liberty alone.
HANDOFF = build/handoff
handoff_from  = $(or $(HANDOFF_FROM_$(1)),build/$(1))
handoff_proof = $(or $(HANDOFF_PROOF_$(1)),$(1))
HANDOFF_NEEDS_parser = mbist-list scan-list
HANDOFF_LISTS_parser = views/mbist/mbist_list.tsv views/scan/chains.tsv
.PHONY: handoff
handoff: $(addprefix handoff-,$(LEVELS))
define handoff_rules
.PHONY: handoff-$(1)
handoff-$(1): views-$(1) $(HANDOFF_NEEDS_$(1))
	@test -f $$(EQUIV_FINAL_BUILD)/$(call handoff_proof,$(1))/in/net.v || { echo "handoff-$(1): no netlist from make equiv-final-$(call handoff_proof,$(1))"; exit 1; }
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)
	cp $(or $(HANDOFF_GDS_$(1)),$(call handoff_from,$(1))/results/6_final.gds) $(HANDOFF)/$(1)/$(1).gds
	cp $(call handoff_from,$(1))/results/6_final.v $(HANDOFF)/$(1)/$(1).v
	cp $$(EQUIV_FINAL_BUILD)/$(call handoff_proof,$(1))/in/net.v $(HANDOFF)/$(1)/$(1).equiv.v
	cp $(call handoff_from,$(1))/results/6_final.spef $(HANDOFF)/$(1)/$(1).spef
	cp $(call handoff_from,$(1))/views/$(1).lef $(call handoff_from,$(1))/views/$(1).slow.lib \
	  $(call handoff_from,$(1))/views/$(1).typical.lib $(call handoff_from,$(1))/views/$(1).fast.lib $(HANDOFF)/$(1)/
	$$(call flow,$(1)) handoff-sdc HANDOFF_DIR=$(CURDIR)/$(HANDOFF)/$(1)
	cp doc/partition_budgets.rst views/scan/$(1).chains.tsv $(HANDOFF_LISTS_$(1)) $(HANDOFF)/$(1)/
	cd $(HANDOFF)/$(1) && sha256sum * > MANIFEST.sha256
	@echo "hand-off of $(1) in $(HANDOFF)/$(1)"
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

# MBIST list and scan chains from the final netlists, and the hand-off check
FINAL_NETLISTS = $(foreach level,$(LEVELS),--netlist $(level)=build/$(level)/results/6_final.v)
KIT_LEF_DIR    = $(FLOW_HOME)/platforms/asap7/lef
.PHONY: mbist-list scan-list scan-list-check handoff-check dont-use-check
mbist-list:
	@python3 flow/checks/mbist_list.py $(FINAL_NETLISTS) --lef-dir $(KIT_LEF_DIR) --out views/mbist/mbist_list.tsv

scan-list-check:
	@python3 flow/checks/scan_list_check.py $(FINAL_NETLISTS) --chains views/scan --lef-dir $(KIT_LEF_DIR)

scan-list:
	@python3 flow/checks/scan_list_check.py $(FINAL_NETLISTS) --chains views/scan --lef-dir $(KIT_LEF_DIR) \
	  --summary views/scan/chains.tsv

handoff-check:
	@python3 flow/checks/handoff_check.py --handoff $(HANDOFF) $(LEVELS)

# Spare cells of each routed level by master and by group, their share of
# the level's standard-cell area and the cell farthest from a group.
# SPARE_SINCE=3_3_place_gp also holds the spares to that stage's DEF, where
# they were placed; SPARE_INVENTORY=1 writes views/spares/LEVEL.tsv for the
# hand-off; SPARE_BUILD reads another build's layouts.
SPARE_BUILD ?= build
.PHONY: spare-report
spare-report:
	@python3 flow/checks/spare_report.py --lef-dir $(KIT_LEF_DIR) \
	  $(foreach level,$(LEVELS),--def $(level)=$(or $(SPARE_DEF_$(level)),$(SPARE_BUILD)/$(level)/results/6_final.def)) \
	  $(if $(SPARE_SINCE),$(foreach level,$(LEVELS),--since $(level)=$(SPARE_BUILD)/$(level)/results/$(SPARE_SINCE).def)) \
	  $(if $(SPARE_INVENTORY),--inventory views/spares)

# the inventory of the hand-off
.PHONY: spare-inventory
spare-inventory:
	$(MAKE) --no-print-directory spare-report SPARE_INVENTORY=1

# the top's die pins, M9 supply straps and outline against release 1.2's,
# since the parser drops into the chip's floorplan in their place
.PHONY: die-pins-check
die-pins-check:
	@python3 flow/checks/die_pins.py build/parser/results/6_final.def --check views/pins/parser.release-1.2.tsv

# no final netlist may hold a master that the flow is barred from
dont-use-check:
	@python3 flow/checks/dont_use_check.py --patterns "$(FLOW_DONT_USE)" $(FINAL_NETLISTS)

# Collar rule on each level's routed netlist in functional mode, the
# partitions' pins read from their slow views at the top. A level that fails
# passes only while signoff/pending lists it as collar-check/LEVEL, and a
# listed level that passes fails until its row is removed.
COLLAR_LIBS_parser = $(foreach partition,$(PARTITIONS),build/$(partition)/views/$(partition).slow.lib)
COLLAR_NETLIST_parser_lane ?= build/parser_lane/results/6_final.v
COLLAR_NETLIST_parser_merge ?= build/parser_merge/results/6_final.v
COLLAR_NETLIST_parser ?= build/parser/results/6_final.v
collar_check_sh = python3 flow/checks/collar_check.py --level $(1) --netlist $(COLLAR_NETLIST_$(1)) \
  --sdc flow/sdc/$(1)_func.sdc $(addprefix --liberty ,$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS) $(COLLAR_LIBS_$(1)))
collar_pending = $(shell grep -s '^collar-check/$(1) ' signoff/pending | cut -d' ' -f1)
collar_judge_sh = if $(call collar_check_sh,$(1)); then \
	  if test -n "$(call collar_pending,$(1))"; then echo "collar-check $(1): FAIL, passes but signoff/pending lists it: remove the row"; false; fi; \
	elif test -n "$(call collar_pending,$(1))"; then echo "collar-check $(1): OPEN, listed in signoff/pending"; \
	else echo "collar-check $(1): FAIL"; false; fi

.PHONY: collar-check $(addprefix collar-check-,$(LEVELS))
collar-check:
	@status=0; $(foreach level,$(LEVELS),{ $(call collar_judge_sh,$(level)); } || status=1;) exit $$status

$(addprefix collar-check-,$(LEVELS)): collar-check-%:
	@$(call collar_judge_sh,$*)

include tools/sim.mk
include tools/checks.mk
include ci.mk
