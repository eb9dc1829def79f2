FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.DEFAULT_GOAL := place

include tools/tools.mk

LEVELS     = parser_lane parser_merge parser
PARTITIONS = parser_lane parser_merge
BUILD      = $(CURDIR)/build

# Scan twins are swapped in after the floorplan, so the flow may size them.
# Clock gates come from the RTL only.
FLOW_DONT_USE = $(filter-out SDF%,$(SYNTH_DONT_USE)) ICG*

# The flow's own synthesis is skipped: the netlist and the constraints are
# handed to it as 1_2_yosys.v and 1_2_yosys.sdc, and make -o keeps it from
# remaking them.
flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(BUILD)/$(1) \
  RESULTS_DIR=$(BUILD)/$(1)/results \
  LOG_DIR=$(BUILD)/$(1)/logs \
  REPORTS_DIR=$(BUILD)/$(1)/reports \
  OBJECTS_DIR=$(BUILD)/$(1)/objects \
  OPENROAD_EXE=$(OPENROAD_EXE) \
  ASAP7_USE_VT="$(SYNTH_VT)" \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  -o $(BUILD)/$(1)/results/1_2_yosys.v \
  -o $(BUILD)/$(1)/results/1_2_yosys.sdc

.PHONY: floorplan place views images check-floorplan
floorplan: $(addprefix floorplan-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))
views: $(addprefix views-,$(PARTITIONS))
images: $(addprefix image-,$(LEVELS))
check-floorplan: $(addprefix check-floorplan-,$(LEVELS))

define level_rules
.PHONY: floorplan-$(1) place-$(1) image-$(1) congestion-$(1) check-floorplan-$(1) clean-layout-$(1)

build/$(1)/results/1_2_yosys.v: build/$(1)/synth/synth.v
	mkdir -p $$(@D)
	cp $$< $$@
	rm -f $$(@D)/1_synth.odb

build/$(1)/results/1_2_yosys.sdc: flow/sdc/$(1)_func.sdc $$(wildcard flow/sdc/*.sdc)
	mkdir -p $$(@D)
	echo "source $(CURDIR)/flow/sdc/$(1)_func.sdc" > $$@
	rm -f $$(@D)/1_synth.odb

floorplan-$(1): build/$(1)/results/1_2_yosys.v build/$(1)/results/1_2_yosys.sdc
	$$(call flow,$(1)) floorplan

place-$(1): build/$(1)/results/1_2_yosys.v build/$(1)/results/1_2_yosys.sdc
	$$(call flow,$(1)) place place_repair_timing placed defs

image-$(1): place-$(1)
	$$(call flow,$(1)) image IMAGE=$(CURDIR)/doc/img/$(1).png

congestion-$(1): place-$(1)
	$$(call flow,$(1)) congestion

check-floorplan-$(1): place-$(1)
	$$(call flow,$(1)) check-floorplan

clean-layout-$(1):
	rm -rf build/$(1)/results build/$(1)/logs build/$(1)/reports build/$(1)/objects \
	  build/$(1)/views build/$(1)/placed.def build/$(1)/outline.tcl
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# views of a placed partition: its abstract, and a timing model a corner
define view_rules
.PHONY: views-$(1)
views-$(1): place-$(1)
	$$(call flow,$(1)) views
endef
$(foreach partition,$(PARTITIONS),$(eval $(call view_rules,$(partition))))

# the merge's lane inputs follow the lane's outline, and the top places the
# partitions from their views
floorplan-parser_merge place-parser_merge: floorplan-parser_lane
floorplan-parser place-parser: $(addprefix views-,$(PARTITIONS))

include tools/sim.mk
include ci.mk
