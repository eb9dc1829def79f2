# simulation: reset X check and MBIST march

SIMULATOR   ?= poppy
FLOW_HOME   ?= /opt/orfs/flow
SIM_THREADS ?= 4
SIM_BUILD   ?= build/sim

SIM_MAKEFILE := $(lastword $(MAKEFILE_LIST))
SIM_TOOLS_DEFAULT_GOAL := $(.DEFAULT_GOAL)

# sources
SIM_RTL_ROOT ?= .
sim_design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/parser.json)
SIM_RTL_FILES    = $(addprefix $(SIM_RTL_ROOT)/,$(sim_design_files))
SIM_MACRO_FILES  = $(sort $(wildcard macros/fake*.v)) macros/ICGx1_ASAP7_75t_R.v

SIM_BENCH_ROOT ?= .
SIM_BENCH      ?= $(SIM_BENCH_ROOT)/tb/parser_tb.sv
SIM_BENCH_PKGS  = $(addprefix $(SIM_BENCH_ROOT)/,rtl/parser_pkg.sv tb/parser_model_pkg.sv tb/parser_bench_pkg.sv)

# netlists; SIM_NETLIST=results/6_final.v takes the routed ones
SIM_NETLIST       ?= synth/synth.v
SIM_LANE_NETLIST  ?= build/parser_lane/$(SIM_NETLIST)
SIM_MERGE_NETLIST ?= build/parser_merge/$(SIM_NETLIST)
SIM_TOP_NETLIST   ?= build/parser/$(SIM_NETLIST)
SIM_NETLISTS = $(SIM_LANE_NETLIST) $(SIM_MERGE_NETLIST) $(SIM_TOP_NETLIST)

# Cell models. The kit has RVT models only, so the LVT and SLVT cells are
# copies with the suffix changed and the UDPs left out. The simulator rejects
# the kit's unnamed UDP instances when the models come as many files, so all
# of them go into one file. The kit's ICGx1 gives way to the model in macros/.
SIM_KIT_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_KIT_FILES = $(addprefix $(SIM_KIT_CELLS)/asap7sc7p5t_, \
    AO_RVT_TT_201020.v INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
SIM_CELLS = $(SIM_BUILD)/cells/asap7_cells.v

$(SIM_CELLS): $(SIM_KIT_FILES) $(SIM_MAKEFILE)
	@mkdir -p $(@D)
	awk '/^module ICGx1_ASAP7_75t_R / { skip = 1 } !skip { print } /^endmodule/ { skip = 0 }' $(SIM_KIT_FILES) > $@.new
	for vt in L SL; do \
	  awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' $(SIM_KIT_FILES) | \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" >> $@.new; \
	done
	mv $@.new $@

# The kit's flops switch in zero time, so behind a clock tree of uneven depth
# a flop can take the value that its neighbour took on the same edge. This
# copy gives their outputs a clock-to-output delay, which keeps each edge to
# one stage in a netlist with a clock tree.
SIM_CLOCK_TO_Q = 0.05
SIM_CELLS_CLOCK_TO_Q = $(SIM_BUILD)/cells/asap7_cells_clock_to_q.v

$(SIM_CELLS_CLOCK_TO_Q): $(SIM_CELLS) $(SIM_MAKEFILE)
	@awk '/^module / { flop = ($$2 ~ /^(DFF|SDF)/) } \
	  flop && /^[ \t]*(buf|not) \(Q/ { sub(/(buf|not) /, "&#($(SIM_CLOCK_TO_Q)) ") } { print }' $(SIM_CELLS) > $@.new
	@test $$(grep -c '#($(SIM_CLOCK_TO_Q))' $@.new) -ge 20 || { echo "flop outputs not found in $(SIM_CELLS)"; exit 1; }
	@mv $@.new $@

SIM_RUN = $(SIMULATOR) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
SIM_NETLIST_OPTIONS = -nospecify

# The bench has no time unit of its own: it must come ahead of the kit's
# models, whose `timescale would otherwise round its clock to 10 ps.
SIM_BENCH_TIMESCALE = --timescale 1ns/1ps

sim_check_tool = command -v $(SIMULATOR) > /dev/null || { echo "simulator $(SIMULATOR) not found"; exit 1; }
sim_check_files = for file in $(1); do test -f $$file || { echo "missing $$file"; exit 1; }; done

# reset X check
XCHECK_TB = tb/reset_xcheck_tb.sv

# $(1) run name, $(2) bist_mode, $(3) sources, $(4) options
define xcheck_run
	@mkdir -p $(SIM_BUILD)/xcheck
	@$(sim_check_tool)
	@$(call sim_check_files,$(3) $(XCHECK_TB))
	@start=$$(date +%s.%N); \
	$(SIM_RUN) $(4) $(3) $(XCHECK_TB) --top reset_xcheck_tb +bist_mode=$(2) > $(SIM_BUILD)/xcheck/$(1).log 2>&1; \
	status=$$?; \
	seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }'); \
	grep -iE "error|XCHECK" $(SIM_BUILD)/xcheck/$(1).log | head -25; \
	echo "$(1): exit $$status after $$seconds s, log $(SIM_BUILD)/xcheck/$(1).log"; \
	test $$status -eq 0 && grep -q "^XCHECK PASS" $(SIM_BUILD)/xcheck/$(1).log || { echo "$(1): reset X check failed"; exit 1; }
endef

.PHONY: xcheck xcheck-rtl xcheck-netlist xcheck-rtl-func xcheck-rtl-bist xcheck-netlist-func xcheck-netlist-bist
xcheck: xcheck-rtl xcheck-netlist
xcheck-rtl: xcheck-rtl-func xcheck-rtl-bist
xcheck-netlist: xcheck-netlist-func xcheck-netlist-bist

xcheck-rtl-func:
	$(call xcheck_run,rtl_func,0,$(SIM_RTL_FILES) $(SIM_MACRO_FILES),)

xcheck-rtl-bist:
	$(call xcheck_run,rtl_bist,1,$(SIM_RTL_FILES) $(SIM_MACRO_FILES),)

xcheck-netlist-func: $(SIM_CELLS)
	$(call xcheck_run,netlist_func,0,$(SIM_CELLS) $(SIM_MACRO_FILES) $(SIM_NETLISTS),$(SIM_NETLIST_OPTIONS))

xcheck-netlist-bist: $(SIM_CELLS)
	$(call xcheck_run,netlist_bist,1,$(SIM_CELLS) $(SIM_MACRO_FILES) $(SIM_NETLISTS),$(SIM_NETLIST_OPTIONS))

# MBIST march on the netlists, read back over AXI4-Lite by the bench
BIST_CYCLE_LIMIT  ?= 20000
MBIST_FAULT_MACRO ?= u_lane2/u_bank1
MBIST_FAULT_BIT   ?= 5
MBIST_PLUSARGS    ?=

# $(1) run name, $(2) plusargs, $(3) 1 where the cycle count is checked,
# $(4) cell models, $(5) netlists
define mbist_run
	@mkdir -p $(SIM_BUILD)/mbist
	@$(sim_check_tool)
	@$(call sim_check_files,$(SIM_BENCH_PKGS) $(SIM_BENCH) $(4) $(SIM_MACRO_FILES) $(5))
	@echo "$(1): netlists $(5)"
	@start=$$(date +%s.%N); \
	$(SIM_RUN) $(SIM_BENCH_TIMESCALE) $(SIM_NETLIST_OPTIONS) -incdir $(SIM_BENCH_ROOT)/tb \
	  $(SIM_BENCH_PKGS) $(SIM_BENCH) $(4) $(SIM_MACRO_FILES) $(5) \
	  --top parser_tb $(2) > $(SIM_BUILD)/mbist/$(1).log 2>&1; \
	status=$$?; \
	seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }'); \
	grep -iE "^(BENCH|FIGURE|fault)|error" $(SIM_BUILD)/mbist/$(1).log | head -25; \
	echo "$(1): exit $$status after $$seconds s, log $(SIM_BUILD)/mbist/$(1).log"; \
	test $$status -eq 0 || exit 1; \
	grep -q "^BENCH PASS" $(SIM_BUILD)/mbist/$(1).log || { echo "$(1): no BENCH PASS"; exit 1; }; \
	if [ "$(3)" = 1 ]; then \
	  cycles=$$(sed -n 's/^FIGURE bist_cycles \([0-9-]*\)$$/\1/p' $(SIM_BUILD)/mbist/$(1).log | tail -1); \
	  test -n "$$cycles" || { echo "$(1): no FIGURE bist_cycles"; exit 1; }; \
	  test "$$cycles" -gt 0 -a "$$cycles" -le $(BIST_CYCLE_LIMIT) || \
	    { echo "$(1): bist_cycles $$cycles outside 1 to $(BIST_CYCLE_LIMIT)"; exit 1; }; \
	  echo "$(1): march took $$cycles cycles, limit $(BIST_CYCLE_LIMIT)"; \
	fi
endef

.PHONY: mbist-netlist mbist-netlist-pass mbist-netlist-fault
mbist-netlist: mbist-netlist-pass mbist-netlist-fault

mbist-netlist-pass: $(SIM_CELLS)
	$(call mbist_run,mbist,+test=mbist $(MBIST_PLUSARGS),1,$(SIM_CELLS),$(SIM_NETLISTS))

mbist-netlist-fault: $(SIM_CELLS)
	$(call mbist_run,mbist_fault,+test=mbist_fault +macro_fault=$(MBIST_FAULT_MACRO) +macro_fault_bit=$(MBIST_FAULT_BIT) $(MBIST_PLUSARGS),0,$(SIM_CELLS),$(SIM_NETLISTS))

# The same march on the last netlist of each level: the routed one where
# build/LEVEL/ROUTED exists, else the synthesized one. The flow's 6_final.v
# counts only while it is not older than 6_final.odb, and otherwise the
# netlist is written again from the database by the project's checks.
SIM_CHECKS_MAKEFILE = $(dir $(SIM_MAKEFILE))checks.mk
sim_fresh_final = $(shell test -f build/$(1)/results/6_final.v && ! test build/$(1)/results/6_final.odb -nt build/$(1)/results/6_final.v && echo yes)
sim_last_netlist = $(if $(wildcard build/$(1)/ROUTED),$(if $(call sim_fresh_final,$(1)),build/$(1)/results/6_final.v,build/checks/netlists/$(1).final.v),build/$(1)/synth/synth.v)
SIM_FINAL_LANE_NETLIST  ?= $(call sim_last_netlist,parser_lane)
SIM_FINAL_MERGE_NETLIST ?= $(call sim_last_netlist,parser_merge)
SIM_FINAL_TOP_NETLIST   ?= $(call sim_last_netlist,parser)
SIM_FINAL_NETLISTS = $(SIM_FINAL_LANE_NETLIST) $(SIM_FINAL_MERGE_NETLIST) $(SIM_FINAL_TOP_NETLIST)

.PHONY: mbist-netlist-final mbist-netlist-final-pass mbist-netlist-final-fault mbist-final-netlists
mbist-netlist-final: mbist-netlist-final-pass mbist-netlist-final-fault

mbist-final-netlists:
	@for netlist in $(filter build/checks/netlists/%,$(SIM_FINAL_NETLISTS)); do \
	  $(MAKE) --no-print-directory -f $(SIM_CHECKS_MAKEFILE) $$netlist || exit 1; \
	done

mbist-netlist-final-pass: $(SIM_CELLS_CLOCK_TO_Q) mbist-final-netlists
	$(call mbist_run,mbist_final,+test=mbist $(MBIST_PLUSARGS),1,$(SIM_CELLS_CLOCK_TO_Q),$(SIM_FINAL_NETLISTS))

mbist-netlist-final-fault: $(SIM_CELLS_CLOCK_TO_Q) mbist-final-netlists
	$(call mbist_run,mbist_final_fault,+test=mbist_fault +macro_fault=$(MBIST_FAULT_MACRO) +macro_fault_bit=$(MBIST_FAULT_BIT) $(MBIST_PLUSARGS),0,$(SIM_CELLS_CLOCK_TO_Q),$(SIM_FINAL_NETLISTS))

# test=depth0 on the final netlists, the lane's placed four times under the
# top's and the merge's, as the march runs above
.PHONY: depth0-netlist-final
depth0-netlist-final: $(SIM_CELLS_CLOCK_TO_Q) mbist-final-netlists
	$(call mbist_run,depth0_final,+test=depth0,0,$(SIM_CELLS_CLOCK_TO_Q),$(SIM_FINAL_NETLISTS))

.DEFAULT_GOAL := $(SIM_TOOLS_DEFAULT_GOAL)
