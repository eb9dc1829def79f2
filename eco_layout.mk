# Metal-only change of the lane on spare cells, on the base layouts that make
# rebuilds from this checkout. The change reads the base only after each
# level's rebuilt final DEF has the SHA-256 recorded in eco/base.sha256.

ECO_BASE_SUMS = eco/base.sha256
ECO_CHECKED   = $(foreach level,$(LEVELS),build/eco/base-$(level).checked)
ECO_LANE      = build/parser_lane_eco
ECO_TOP       = build/parser_eco
BASE_FINALS   = $(foreach level,$(LEVELS),build/$(level)/results/6_final.gds)
BASE_DEFS     = $(foreach level,$(LEVELS),build/$(level)/results/6_final.def)
KLAYOUT      ?= klayout

# the flow on a level's change, in folders of its own
flow_eco = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_COPY)/$(1)/eco.mk \
  WORK_HOME=$(BUILD)/$(1)_eco \
  RESULTS_DIR=$(BUILD)/$(1)_eco/results \
  LOG_DIR=$(BUILD)/$(1)_eco/logs \
  REPORTS_DIR=$(BUILD)/$(1)_eco/reports \
  OBJECTS_DIR=$(BUILD)/$(1)_eco/objects \
  OPENROAD_EXE=$(OPENROAD_EXE) \
  ASAP7_USE_VT="$(SYNTH_VT)" \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: eco-guard eco-record-base eco-parser_lane eco-parser eco-layout-force
eco-layout-force: ;

# SHA-256 guard on each level's base. It runs on each call, and a stamp
# keeps its date while the sum stays the same, so that an unchanged base
# redoes nothing. The lane's change waits for the lane's base alone, so
# that it can run beside the top's layout.
eco-guard: $(ECO_CHECKED)
build/eco/base-%.checked: build/%/results/6_final.gds eco-layout-force
	@mkdir -p $(@D)
	@def=build/$*/results/6_final.def; \
	recorded=$$(awk -v def=$$def '$$2 == def { print $$1 }' $(ECO_BASE_SUMS)); \
	rebuilt=$$(sha256sum $$def | cut -d' ' -f1); \
	if test -z "$$recorded"; then \
	  echo "eco guard: $* has no SHA-256 in $(ECO_BASE_SUMS)"; rm -f $@; exit 1; \
	elif test "$$rebuilt" != "$$recorded"; then \
	  echo "eco guard: $* differs from its base ($$def $$rebuilt, recorded $$recorded)"; rm -f $@; exit 1; \
	else \
	  echo "eco guard: $* matches its base"; \
	fi
	@sha256sum build/$*/results/6_final.def > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# once the base is final, its sums are written here and committed
eco-record-base: $(BASE_FINALS)
	sha256sum $(BASE_DEFS) > $(ECO_BASE_SUMS)

# the lane's change, then the flow's final report, GDS and views
eco-parser_lane: $(ECO_LANE)/views/done
$(ECO_LANE)/results/6_1_fill.odb: build/eco/base-parser_lane.checked build/parser_lane/results/6_final.gds \
  $(FLOW_COPY)/scripts/eco_spares.tcl $(FLOW_COPY)/parser_lane/eco.mk
	rm -rf $(addprefix $(ECO_LANE)/,results logs reports objects views)
	mkdir -p $(ECO_LANE)/results $(ECO_LANE)/logs $(ECO_LANE)/reports $(ECO_LANE)/objects
	cp build/parser_lane/results/6_final.odb $(ECO_LANE)/results/6_0_base.odb
	cp build/parser_lane/results/6_final.sdc $(ECO_LANE)/results/6_0_base.sdc
	cp build/parser_lane/results/6_final.spef $(ECO_LANE)/results/6_0_base.spef
	$(call flow_eco,parser_lane) do-eco-spares
	cp $(ECO_LANE)/results/6_0_base.sdc $(ECO_LANE)/results/6_1_fill.sdc
	cp $(ECO_LANE)/results/6_0_base.sdc $(ECO_LANE)/results/6_final.sdc

$(ECO_LANE)/results/6_final.gds: $(ECO_LANE)/results/6_1_fill.odb $(FLOW_COPY)/scripts/final_pre.tcl
	$(call flow_eco,parser_lane) do-6_report
	$(call flow_eco,parser_lane) do-gds
	echo "parser_lane changed on spares to $@" > $(ECO_LANE)/ROUTED

$(ECO_LANE)/views/done: $(ECO_LANE)/results/6_final.gds $(FLOW_COPY)/scripts/abstract.tcl \
  $(FLOW_COPY)/scripts/timing_view.tcl $(FLOW_COPY)/sdc/parser_lane_views.sdc
	$(call flow_eco,parser_lane) do-views
	touch $@

# The top keeps its base layout. Its GDS takes the lane's cell from the
# change and the merge's from its own base.
eco-parser: $(ECO_TOP)/results/6_final.gds
$(ECO_TOP)/results/6_final.gds: $(ECO_CHECKED) build/parser/results/6_final.gds $(ECO_LANE)/results/6_final.gds \
  build/parser_merge/results/6_final.gds $(FLOW_COPY)/scripts/gds_swap_cells.py
	rm -f $@
	mkdir -p $(@D) $(ECO_TOP)/logs
	cp build/parser/results/6_final.gds $(@D)/6_final.part.gds
	$(KLAYOUT) -zz -rd gds=$(@D)/6_final.part.gds \
	  -rd cells="parser_lane=$(ECO_LANE)/results/6_final.gds parser_merge=build/parser_merge/results/6_final.gds" \
	  -r $(FLOW_COPY)/scripts/gds_swap_cells.py > $(ECO_TOP)/logs/6_final_gds.log 2>&1
	mv $(@D)/6_final.part.gds $@
