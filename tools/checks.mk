# project checks beside sign-off: scan shift, flat timing, targets

CHECKS_MAKEFILE := $(lastword $(MAKEFILE_LIST))
CHECKS_TOOLS    := $(patsubst %/,%,$(dir $(CHECKS_MAKEFILE)))
CHECKS_DEFAULT_GOAL := $(.DEFAULT_GOAL)

ifndef PLACE_ROUTE
include $(CHECKS_TOOLS)/tools.mk
endif

FLOW_HOME     ?= /opt/orfs/flow
CHECKS_BUILD  ?= build/checks
CHECK_LEVELS   = parser_lane parser_merge parser
CHECK_THREADS ?= 4
CHECK_TIMEOUT ?= 1800

# Inputs of a level. A level counts as routed once build/LEVEL/ROUTED exists.
# Until then the stitched placement stands in, or the placement before it,
# and the checks name the stage that they read.
routed         = $(wildcard build/$(1)/ROUTED)
placed_stage   = $(if $(wildcard build/$(1)/results/3_7_scan.odb),scan,placed)
level_stage    = $(if $(call routed,$(1)),final,$(call placed_stage,$(1)))
# the flow's 6_final.v counts only while it is not older than 6_final.odb
final_netlist  = $(if $(shell test -f build/$(1)/results/6_final.v && ! test build/$(1)/results/6_final.odb -nt build/$(1)/results/6_final.v && echo yes),build/$(1)/results/6_final.v,$(CHECKS_BUILD)/netlists/$(1).final.v)
flow_netlist   = $(if $(call routed,$(1)),$(call final_netlist,$(1)),$(CHECKS_BUILD)/netlists/$(1).$(call placed_stage,$(1)).v)
flow_layout    = $(if $(call routed,$(1)),build/$(1)/results/6_final.def,$(if $(wildcard build/$(1)/results/3_7_scan.def),build/$(1)/results/3_7_scan.def,build/$(1)/results/3_6_place_repair_timing.def))
signoff_out    = build/signoff/$(1)
# signoff's copy counts only while it is not older than the flow's layout
signoff_fresh  = $(shell test -f $(call signoff_out,$(1))/layout/final.v && \
  ! test build/$(1)/results/6_final.def -nt $(call signoff_out,$(1))/layout/final.v && echo yes)

# Netlists written from the flow's databases. The database is no
# prerequisite, so that a check never starts the layout flow. It is read as
# it stands, and the netlist is written again whenever it is newer.
netlist_database_final  = 6_final
netlist_database_scan   = 3_7_scan
netlist_database_placed = 3_6_place_repair_timing
define netlist_rule
$(CHECKS_BUILD)/netlists/%.$(1).v: checks-force
	@database=build/$$*/results/$(netlist_database_$(1)).odb; \
	test -f $$$$database || { echo "missing $$$$database"; exit 1; }; \
	test -f $$@ -a ! $$$$database -nt $$@ && exit 0; \
	mkdir -p $$(@D); \
	echo "writing $$@ from $$$$database"; \
	ODB=$$$$database NETLIST=$$@.new timeout $(CHECK_TIMEOUT) $(PLACE_ROUTE) -exit -no_init -threads $(CHECK_THREADS) \
	  flow/checks/write_netlist.tcl > $$(@D)/$$*.$(1).log 2>&1 || { tail -5 $$(@D)/$$*.$(1).log; exit 1; }; \
	mv $$@.new $$@
endef
$(foreach stage,final scan placed,$(eval $(call netlist_rule,$(stage))))

.PHONY: checks-force
checks-force:

# equivalence of each routed level with its RTL

EQUIV_FINAL_BUILD  = $(CHECKS_BUILD)/equiv
EQUIV_FINAL_WALL  ?= 3600
EQUIV_PHYSICAL_CELLS = TAPCELL* FILLER* DECAP*
# Unused spare cells, with their tie cells and nets, are not in the RTL and
# come off the proof's copy. A spare that drives anything stops the proof.
EQUIV_SPARE_PREFIX   = spare_
EQUIV_CELL_LEF_DIR   = $(FLOW_HOME)/platforms/asap7/lef
$(foreach level,$(CHECK_LEVELS),$(eval EQUIV_NETLIST_$(level) ?= $(call flow_netlist,$(level))))

# The checker refuses paths through a link and inputs in its own folder, so
# it runs in the real folder behind build/ with its inputs in in/. The scan
# outputs come off both sides and scan_en is held low, as for the
# synthesized netlist. The synthesis stages only guide the search.
equiv_final_sh = ( \
	test -f build/$(1)/ROUTED || { echo "equiv-final $(1): FAIL, not routed, missing build/$(1)/ROUTED$$(test -f build/$(1)/results/6_final.v || echo " and build/$(1)/results/6_final.v")"; exit 1; }; \
	netlist=$(EQUIV_NETLIST_$(1)); \
	for file in $$netlist build/$(1)/synth/stages; do test -e $$file || { echo "equiv-final $(1): FAIL, missing $$file"; exit 1; }; done; \
	command -v $(EQUIVALENCE) > /dev/null || { echo "equiv-final $(1): FAIL, $(EQUIVALENCE) not found"; exit 1; }; \
	root=$$(mkdir -p $(EQUIV_FINAL_BUILD) && realpath $(EQUIV_FINAL_BUILD)) && test -n "$$root" || \
	  { echo "equiv-final $(1): FAIL, no folder $(EQUIV_FINAL_BUILD)"; exit 1; }; \
	work=$$root/$(1); \
	rm -rf $$work && mkdir -p $$work/in; \
	echo "equiv-final $(1): $$netlist against designs/$(1).json in $$work"; \
	$(SYNTHESIS) ref --top $(call synth_top,$(1)) $(addprefix --lib ,$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)) \
	  $(addprefix --blackbox ,$(SYNTH_BLACKBOXES_$(1))) --remove-port scan_out --threads $(CHECK_THREADS) \
	  --findings $$work/findings.txt -o $$work/in/ref.v $(call design_files,$(1)) > $$work/ref.log 2>&1 || \
	  { tail -5 $$work/ref.log; echo "equiv-final $(1): FAIL, no reference"; exit 1; }; \
	python3 flow/checks/strip_netlist.py --top $(call synth_top,$(1)) --remove-output scan_out \
	  $(addprefix --drop-cell ,$(EQUIV_PHYSICAL_CELLS)) --spare-prefix $(EQUIV_SPARE_PREFIX) --lef-dir $(EQUIV_CELL_LEF_DIR) \
	  $$netlist $$work/in/net.v || { echo "equiv-final $(1): FAIL"; exit 1; }; \
	cp -r build/$(1)/synth/stages $$work/in/stages; \
	sed -e 's|@TOP@|$(call synth_top,$(1))|' -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS),'$(lib)'))|" \
	  -e 's|^threads:.*|threads: $(CHECK_THREADS)|' -e 's|^budget_wall_s:.*|budget_wall_s: $(EQUIV_FINAL_WALL)|' \
	  $(CHECKS_TOOLS)/equivalence.yaml.in > $$work/job.yaml; \
	grep -q '^budget_wall_s: $(EQUIV_FINAL_WALL)$$' $$work/job.yaml || { echo "equiv-final $(1): FAIL, no wall budget in the job"; exit 1; }; \
	cd $$work && start=$$(date +%s); \
	timeout $$(( $(EQUIV_FINAL_WALL) + 300 )) $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	grep -m1 "Verdict" run.log; \
	echo "equiv-final $(1): $(EQUIVALENCE) exit $$status after $$seconds s, log $$work/run.log"; \
	test $$status -eq 0 || { echo "equiv-final $(1): FAIL"; exit 1; }; \
	echo "equiv-final $(1): PASS" )

.PHONY: equiv-final $(addprefix equiv-final-,$(CHECK_LEVELS))
equiv-final: $(addprefix equiv-final-,$(CHECK_LEVELS))
$(foreach level,$(CHECK_LEVELS),$(eval equiv-final-$(level): $$(if $$(call routed,$(level)),$$(EQUIV_NETLIST_$(level))) ; @$$(call equiv_final_sh,$(level))))

# scan shift at 100 MHz from a random start state

SCAN_CHAIN_DIR ?= views/scan
SCAN_SEED      ?= 1
SCAN_BUILD      = $(CHECKS_BUILD)/scan
SCAN_CELLS      = build/sim/cells/asap7_cells_clock_to_q.v
SCAN_MACROS     = $(sort $(wildcard macros/fake*.v)) macros/ICGx1_ASAP7_75t_R.v
SCAN_BENCH      = tb/scan_shift_tb.sv
$(foreach level,$(CHECK_LEVELS),$(eval SCAN_NETLIST_$(level) ?= $(call flow_netlist,$(level))))
scan_netlists_parser_lane  = $(SCAN_NETLIST_parser_lane)
scan_netlists_parser_merge = $(SCAN_NETLIST_parser_merge)
scan_netlists_parser       = $(SCAN_NETLIST_parser_lane) $(SCAN_NETLIST_parser_merge) $(SCAN_NETLIST_parser)

# -initreg random starts every flop at a random value, as after power-up, the
# axi_phase register and the collars' flops among them. The first shift of
# each chain's length then empties that state before any bit is compared.
scan_shift_sh = ( \
	mkdir -p $(SCAN_BUILD)/$(1); \
	echo "scan-shift $(1): netlists $(scan_netlists_$(1)), chains from $(SCAN_CHAIN_DIR)"; \
	command -v $(SIMULATOR) > /dev/null || { echo "scan-shift $(1): FAIL, simulator $(SIMULATOR) not found"; exit 1; }; \
	python3 flow/checks/scan_bench.py --level $(1) --netlist $(SCAN_NETLIST_$(1)) --chains $(SCAN_CHAIN_DIR) \
	  --out $(SCAN_BUILD)/$(1)/scan_shift_dut.svh > $(SCAN_BUILD)/$(1)/bench.log 2>&1; \
	status=$$?; cat $(SCAN_BUILD)/$(1)/bench.log; \
	test $$status -eq 0 || { echo "scan-shift $(1): FAIL"; exit 1; }; \
	timeout $(CHECK_TIMEOUT) $(SIMULATOR) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
	  -nospecify -initreg random:$(SCAN_SEED) --seed $(SCAN_SEED) -incdir $(SCAN_BUILD)/$(1) \
	  $(SCAN_BENCH) $(SCAN_CELLS) $(SCAN_MACROS) $(scan_netlists_$(1)) --top scan_shift_tb \
	  > $(SCAN_BUILD)/$(1)/sim.log 2>&1; \
	status=$$?; \
	grep -E "^SCAN|^FIGURE|rror" $(SCAN_BUILD)/$(1)/sim.log | grep -v " on time$$" | head -40; \
	echo "scan-shift $(1): simulator exit $$status, log $(SCAN_BUILD)/$(1)/sim.log"; \
	test $$status -eq 0 && grep -q "^SCAN PASS $(1):" $(SCAN_BUILD)/$(1)/sim.log || { echo "scan-shift $(1): FAIL"; exit 1; }; \
	echo "scan-shift $(1): PASS" )

.PHONY: scan-shift $(addprefix scan-shift-,$(CHECK_LEVELS)) scan-cells
scan-shift: scan-cells $(foreach level,$(CHECK_LEVELS),$(scan_netlists_$(level)))
	@status=0; $(foreach level,$(CHECK_LEVELS),$(call scan_shift_sh,$(level)) || status=1;) \
	test $$status -eq 0 && echo "scan-shift: PASS at every level" || { echo "scan-shift: FAIL"; exit 1; }

# flop models with a clock-to-output delay, from the simulation rules
scan-cells:
	@$(MAKE) --no-print-directory -f $(CHECKS_TOOLS)/sim.mk $(SCAN_CELLS)

$(foreach level,$(CHECK_LEVELS),$(eval scan-shift-$(level): scan-cells $$(scan_netlists_$(level)) ; @$$(call scan_shift_sh,$(level))))

# flat timing of the top with the partitions' netlists and parasitics

FLAT_BUILD     = $(CHECKS_BUILD)/flat
FLAT_SDC_DIR  ?= flow/sdc
FLAT_HIER_REPORT ?= build/signoff/parser/report.json
FLAT_KEY         ?= flat-timing
CHECK_PENDING    ?= signoff/pending
FLAT_MODES     = func mbist shift
FLAT_CORNERS   = slow fast
FLAT_INSTANCES = u_lane0:parser_lane u_lane1:parser_lane u_lane2:parser_lane u_lane3:parser_lane u_merge:parser_merge
FLAT_LIB_DIR   = $(FLOW_HOME)/platforms/asap7/lib/NLDM
flat_libs = $(foreach vt,$(SYNTH_VT),$(foreach group,AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  OA_$(vt)_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib, \
  $(FLAT_LIB_DIR)/asap7sc7p5t_$(group))) $(foreach macro,$(SYNTH_MACROS),$(FLAT_LIB_DIR)/$(macro).lib)
FLAT_LIBS_slow = $(call flat_libs,SS)
FLAT_LIBS_fast = $(call flat_libs,FF)
flat_signoff_corners_slow = SS slow
flat_signoff_corners_fast = FF fast

# netlist and parasitics of a level: signoff's whole run, or else the flow's
flat_source = $(if $(call signoff_fresh,$(1)),signoff,$(call level_stage,$(1)))
flat_netlist = $(if $(filter signoff,$(call flat_source,$(1))),$(call signoff_out,$(1))/layout/final.v,$(call flow_netlist,$(1)))
flat_spef = $(if $(filter signoff,$(call flat_source,$(1))),$(firstword $(wildcard $(foreach name,$(flat_signoff_corners_$(2)),$(call signoff_out,$(1))/parasitics/$(name).spef))),$(if $(call routed,$(1)),build/$(1)/results/6_final.spef))
$(foreach level,$(CHECK_LEVELS),$(eval FLAT_NETLIST_$(level) ?= $(call flat_netlist,$(level))))
$(foreach level,$(CHECK_LEVELS),$(foreach corner,$(FLAT_CORNERS),$(eval FLAT_SPEF_$(level)_$(corner) ?= $(call flat_spef,$(level),$(corner)))))
FLAT_NETLISTS = $(FLAT_NETLIST_parser_lane) $(FLAT_NETLIST_parser_merge) $(FLAT_NETLIST_parser)
FLAT_TREE = $(if $(call routed,parser),1,0)

# $(1) mode, $(2) corner; a failed session is left to the summary, which
# then misses its figures
flat_run_sh = mkdir -p $(FLAT_BUILD)/$(1)_$(2); \
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(FLAT_BUILD)/$(1)_$(2) FLAT_TOP=parser FLAT_TREE=$(FLAT_TREE) \
	  FLAT_SDC=$(FLAT_SDC_DIR)/parser_$(1).sdc FLAT_LIBS="$(FLAT_LIBS_$(2))" FLAT_NETLISTS="$(FLAT_NETLISTS)" \
	  FLAT_INSTANCES="$(flat_instance_names)" \
	  FLAT_SPEFS=".=$(FLAT_SPEF_parser_$(2)) $(foreach entry,$(FLAT_INSTANCES),$(word 1,$(subst :, ,$(entry)))=$(FLAT_SPEF_$(word 2,$(subst :, ,$(entry)))_$(2)))" \
	  timeout $(CHECK_TIMEOUT) $(PLACE_ROUTE) -exit -no_init -threads $(CHECK_THREADS) flow/checks/flat_timing.tcl \
	  > $(FLAT_BUILD)/$(1)_$(2)/timing.log 2>&1; \
	echo "$$?" > $(FLAT_BUILD)/$(1)_$(2)/exit.txt; \
	echo "flat-timing $(1) $(2): session exit $$(cat $(FLAT_BUILD)/$(1)_$(2)/exit.txt), log $(FLAT_BUILD)/$(1)_$(2)/timing.log"
flat_instance_names = $(foreach entry,$(FLAT_INSTANCES),$(word 1,$(subst :, ,$(entry))))

.PHONY: flat-timing flat-timing-runs
flat-timing: flat-timing-runs
	@python3 flow/checks/flat_summary.py --runs $(FLAT_BUILD) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	  --instances $(flat_instance_names) --hierarchical $(FLAT_HIER_REPORT) \
	  --pending $(CHECK_PENDING) --key $(FLAT_KEY)

flat-timing-runs: $(FLAT_NETLISTS)
	@rm -rf $(FLAT_BUILD) && mkdir -p $(FLAT_BUILD)
	@{ printf "level\tsource\tnetlist\tslow parasitics\tfast parasitics\n"; \
	  $(foreach level,$(CHECK_LEVELS),printf "$(level)\t$(call flat_source,$(level))\t$(FLAT_NETLIST_$(level))\t$(or $(FLAT_SPEF_$(level)_slow),none)\t$(or $(FLAT_SPEF_$(level)_fast),none)\n";) \
	  } > $(FLAT_BUILD)/inputs.tsv
	@cat $(FLAT_BUILD)/inputs.tsv
	@$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_run_sh,$(mode),$(corner));)) true

# targets: SLVT share, IR drop split, clock-pin slew limit

TARGET_SLVT_PCT   ?= 32
TARGET_REPORT_DIR ?= build/signoff
TARGET_SDC_DIR    ?= flow/sdc
TARGET_CTS_LOG    ?= build/parser/logs/4_1_cts.log
TARGET_BUILD       = $(or $(TARGET_OUT),$(CHECKS_BUILD)/targets)
$(foreach level,$(CHECK_LEVELS),$(eval TARGET_LAYOUT_$(level) ?= $(call flow_layout,$(level))))

# Clock-pin slew of each level on the netlist and parasitics of its sign-off
# run (the folder of TARGET_REPORT_LEVEL where that is given), one session a
# mode and corner, against the clock tree's own limit. The top reads its
# partitions' views of the corner. A session that fails leaves no table,
# which the target check reports.
TARGET_CLOCK_SLEW_PS ?= $(shell sed -n 's/^export CLOCK_SLEW_LIMIT *= *//p' flow/settings.mk)
SLEW_PARTITIONS = $(sort $(foreach entry,$(FLAT_INSTANCES),$(word 2,$(subst :, ,$(entry)))))
$(foreach level,$(CHECK_LEVELS),$(eval TARGET_SIGNOFF_$(level) ?= $(if $(TARGET_REPORT_$(level)),$(patsubst %/,%,$(dir $(TARGET_REPORT_$(level)))),$(TARGET_REPORT_DIR)/$(level))))
$(foreach partition,$(SLEW_PARTITIONS),$(eval TARGET_VIEWS_$(partition) ?= build/$(partition)/views))

SLEW_BUILD   = $(TARGET_BUILD)/clock_slew
SLEW_MODES   = func mbist shift
SLEW_CORNERS = SS TT FF
slew_view_SS = slow
slew_view_TT = typical
slew_view_FF = fast
slew_libs = $(call flat_libs,$(2)) $(if $(filter parser,$(1)),$(foreach partition,$(SLEW_PARTITIONS),$(TARGET_VIEWS_$(partition))/$(partition).$(slew_view_$(2)).lib))
slew_table = $(SLEW_BUILD)/$(1)_$(2)_$(3).tsv
SLEW_TABLES = $(foreach level,$(CHECK_LEVELS),$(foreach mode,$(SLEW_MODES),$(foreach corner,$(SLEW_CORNERS),$(call slew_table,$(level),$(mode),$(corner)))))

# $(1) level, $(2) mode, $(3) corner
define slew_rule
$(call slew_table,$(1),$(2),$(3)): checks-force
	@SLEW_OUT=$$@ SLEW_TOP=$(1) SLEW_LIBS="$(call slew_libs,$(1),$(3))" SLEW_NETLIST=$(TARGET_SIGNOFF_$(1))/layout/final.v \
	  SLEW_SPEF=$(TARGET_SIGNOFF_$(1))/parasitics/$(3).spef SLEW_SDC=$(TARGET_SDC_DIR)/$(1)_$(2).sdc \
	  timeout $(CHECK_TIMEOUT) $(PLACE_ROUTE) -exit -no_init -threads 1 flow/checks/clock_slew.tcl \
	  > $$(basename $$@).log 2>&1 || { echo "clock-slew $(1) $(2) $(3): session failed, log $$(basename $$@).log"; exit 1; }
endef
$(foreach level,$(CHECK_LEVELS),$(foreach mode,$(SLEW_MODES),$(foreach corner,$(SLEW_CORNERS),$(eval $(call slew_rule,$(level),$(mode),$(corner))))))

.PHONY: clock-slew
clock-slew:
	@rm -rf $(SLEW_BUILD) && mkdir -p $(SLEW_BUILD)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j$(CHECK_THREADS) $(SLEW_TABLES); status=$$?; \
	echo "clock-slew: $(words $(SLEW_TABLES)) sessions in $$(( $$(date +%s) - start )) s, tables in $(SLEW_BUILD)"; \
	exit $$status

.PHONY: targets-check
targets-check:
	@$(MAKE) --no-print-directory clock-slew || true
	@python3 flow/checks/targets.py \
	  $(foreach level,$(CHECK_LEVELS),--layout $(level)=$(TARGET_LAYOUT_$(level))=$(call level_stage,$(level))) \
	  $(foreach entry,$(FLAT_INSTANCES),--instance $(subst :,=,$(entry))) \
	  $(foreach level,$(CHECK_LEVELS),--report $(level)=$(or $(TARGET_REPORT_$(level)),$(TARGET_REPORT_DIR)/$(level)/report.json)) \
	  --top parser --slvt-pct $(TARGET_SLVT_PCT) --ir-top-pct 2 --ir-partition-pct 1 --ir-sum-pct 3 \
	  --sdc-dir $(TARGET_SDC_DIR) --cts-log $(TARGET_CTS_LOG) --spread-ps 30 \
	  --clock-slew-limit-ps "$(TARGET_CLOCK_SLEW_PS)" \
	  $(foreach level,$(CHECK_LEVELS),$(foreach mode,$(SLEW_MODES),$(foreach corner,$(SLEW_CORNERS),--clock-slew $(level)=$(mode)=$(corner)=$(call slew_table,$(level),$(mode),$(corner))))) \
	  --out $(TARGET_BUILD)

.DEFAULT_GOAL := $(CHECKS_DEFAULT_GOAL)
