CI_OUT = build/ci
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage

.PHONY: ci ci-function ci-flow ci-early ci-checks

# every step runs, and the summary line counts the steps that failed
ci:
	@rm -rf $(CI_OUT)
	@mkdir -p $(CI_OUT)
	@status=0; passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(CI_OUT)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); result=pass; \
	  else \
	    failed=$$((failed + 1)); status=1; result=FAIL; \
	  fi; \
	  seconds=$$(( $$(date +%s) - start )); \
	  echo "$$result $$step ($$seconds s)"; printf '%s\t%s\t%s\n' $$step $$result $$seconds >> $(CI_OUT)/times.tsv; \
	  if test $$result = FAIL; then tail -n 40 $(CI_OUT)/$$step.log; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	exit $$status

# The ECO of release 1.2 adds its own configurations, layout stage, proof,
# gate-level test and flat timing. Its steps run beside the base's where
# they can, so that CI stays within release 1.1's time.
ECO_CONFIGS = parser_lane_eco parser_eco

CI_STEPS = \
  ci-function \
  ci-layout \
  check-floorplan \
  check-routed \
  dont-use-check \
  spare-report \
  $(addprefix ci-early-,$(LEVELS)) \
  ci-signoff \
  xcheck \
  $(addprefix equiv-,$(LEVELS)) \
  ci-equiv-final \
  ci-handoff \
  collar-check \
  scan-shift \
  mbist-netlist-final \
  depth0-netlist-eco \
  ci-flat-timing \
  ci-flat-timing-eco

# Every level to GDS and its views, the partitions side by side. The top
# starts in a make of its own, which then finds their views, and the lane's
# ECO and the patched lane's synthesis run beside it.
ci-layout:
	$(MAKE) --no-print-directory -j2 views-parser_lane views-parser_merge
	$(MAKE) --no-print-directory -j3 views-parser eco-parser_lane synth-parser_lane_eco
	$(MAKE) --no-print-directory eco-parser

# the equivalence proofs of the final netlists, two at a time
.PHONY: ci-equiv-final
ci-equiv-final:
	$(MAKE) --no-print-directory -j2 $(addprefix equiv-final-,$(LEVELS) parser_lane_eco)

# the hand-off of every level, once the final netlists are proven, with its
# own check and the scan chain lists against the final netlists
.PHONY: ci-handoff
ci-handoff:
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory handoff-check
	$(MAKE) --no-print-directory scan-list-check

# function checks of the sign-off command on the RTL and the bench, every
# configuration at once; the ECO's run on the patched copy
.PHONY: ci-function
ci-function:
	$(MAKE) --no-print-directory eco-src
	$(MAKE) --no-print-directory -j4 $(addprefix ci-function-,$(LEVELS) parser_lane_eco)

$(addprefix ci-function-,$(LEVELS) parser_lane_eco): ci-function-%:
	signoff run signoff/$*.toml --only $(CI_FUNCTION_CHECKS)$(CI_MUTANTS_$*) --out $(CI_OUT)/$*-function > $(CI_OUT)/$*-function.log 2>&1; \
	status=$$?; tail -n 25 $(CI_OUT)/$*-function.log; exit $$status

# mutants are drawn over the whole RTL at the top level
CI_MUTANTS_parser = ,mutants

# constraints and taps on the placed layout with its scan chains, so that
# the scan exceptions match their paths
$(addprefix ci-early-,$(LEVELS)): ci-early-%: scan-%
	signoff run signoff/$*.toml --early build/$*/results/3_7_scan.def --out $(CI_OUT)/$*-early

# The layout's own checks of the sign-off command on each routed level:
# router violations and unrouted nets, slack in every mode and corner,
# unconstrained endpoints, constraints that match nothing, illegal macros and
# unconnected supplies. A miss fails unless signoff/pending lists it.
CI_LAYOUT_CHECKS ?= routing,slack,constrained,sdc,macros,placement,grid
$(addprefix ci-signoff-,$(LEVELS)): ci-signoff-%: final-%
	signoff run signoff/$*.toml --only $(CI_LAYOUT_CHECKS) --out $(CI_OUT)/$*-signoff

# two levels at a time, each run taking about a fifth of the machine's memory
.PHONY: ci-signoff
ci-signoff:
	$(MAKE) --no-print-directory -j2 $(addprefix ci-signoff-,$(LEVELS) parser_lane_eco)

# the lane's ECO also keeps to its frozen table
ci-signoff-parser_lane_eco: eco-parser_lane synth-parser_lane_eco
	signoff run signoff/parser_lane_eco.toml --only $(CI_LAYOUT_CHECKS),frozen --out $(CI_OUT)/parser_lane_eco-signoff

# the floorplan, pin, macro, layer and scan-chain checks on the routed layouts
.PHONY: check-routed
check-routed:
	$(foreach level,$(LEVELS),CHECK_ROUTED=1 $(MAKE) --no-print-directory check-floorplan-$(level) CHECK_DEF=$(CURDIR)/build/$(level)/results/6_final.def &&) true
	CHECK_ROUTED=1 $(MAKE) --no-print-directory check-floorplan-parser_lane CHECK_DEF=$(CURDIR)/build/parser_lane_eco/results/6_final.def

# Whole sign-off runs two at a time, in three rounds: the top's runs look
# for those of the partitions, so each round waits for the one before. Two
# whole runs fitted beside each other on this machine's 47 GB; three
# partition runs at once ran it out of memory. Then the project's own checks that
# read their reports, for the base and then with the patched lane. A release
# gives SIGNOFF_FLAGS=--release, after whole runs with --record (each in a
# run of its own: the sign-off command refuses both at once).
SIGNOFF_FLAGS ?=
SIGNOFF_ROUNDS = parser_lane,parser_merge parser,parser_lane_eco parser_eco
.PHONY: signoff
signoff: ci-layout
	@status=0; mkdir -p build/signoff-logs; \
	for round in $(SIGNOFF_ROUNDS); do \
	  jobs=""; \
	  for config in $$(echo $$round | tr , ' '); do \
	    signoff run signoff/$$config.toml $(SIGNOFF_FLAGS) > build/signoff-logs/$$config.log 2>&1 & \
	    jobs="$$jobs $$!:$$config"; \
	  done; \
	  for job in $$jobs; do \
	    wait $${job%%:*} || status=1; cat build/signoff-logs/$${job#*:}.log; \
	  done; \
	done; \
	$(MAKE) --no-print-directory targets-check || status=1; \
	$(MAKE) --no-print-directory collar-check || status=1; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory spare-report || status=1; \
	$(MAKE) --no-print-directory targets-check-eco || status=1; \
	$(MAKE) --no-print-directory collar-check-eco || status=1; \
	$(MAKE) --no-print-directory flat-timing-eco || status=1; \
	$(MAKE) --no-print-directory depth0-netlist-eco || status=1; \
	if test $$status = 0; then echo "make signoff: PASS"; else echo "make signoff: FAIL"; fi; \
	exit $$status

# the project's own checks with the patched lane in place of the base's
ECO_SIGNOFF_LANE = build/signoff/parser_lane_eco
ECO_SIGNOFF_TOP  = build/signoff/parser_eco
.PHONY: targets-check-eco flat-timing-eco collar-check-eco
targets-check-eco:
	$(MAKE) --no-print-directory targets-check TARGET_LAYOUT_parser_lane=build/parser_lane_eco/results/6_final.def \
	  TARGET_REPORT_parser_lane=$(ECO_SIGNOFF_LANE)/report.json TARGET_REPORT_parser=$(ECO_SIGNOFF_TOP)/report.json \
	  TARGET_OUT=build/checks/targets_eco

flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing FLAT_BUILD=build/checks/flat_eco FLAT_KEY=flat-timing-eco \
	  FLAT_HIER_REPORT=$(ECO_SIGNOFF_TOP)/report.json \
	  FLAT_NETLIST_parser_lane=$(ECO_SIGNOFF_LANE)/layout/final.v \
	  FLAT_SPEF_parser_lane_slow=$(ECO_SIGNOFF_LANE)/parasitics/SS.spef FLAT_SPEF_parser_lane_fast=$(ECO_SIGNOFF_LANE)/parasitics/FF.spef \
	  FLAT_NETLIST_parser=$(ECO_SIGNOFF_TOP)/layout/final.v \
	  FLAT_SPEF_parser_slow=$(ECO_SIGNOFF_TOP)/parasitics/SS.spef FLAT_SPEF_parser_fast=$(ECO_SIGNOFF_TOP)/parasitics/FF.spef

collar-check-eco:
	$(MAKE) --no-print-directory collar-check-parser_lane COLLAR_NETLIST_parser_lane=build/parser_lane_eco/results/6_final.v

# Flat timing on the netlists and parasitics of the layout checks above,
# beside the top's own slack from them. The flow's own extraction reads the
# die pins a few picoseconds apart from sign-off's, which is the judge.
ci_flat_inputs = FLAT_NETLIST_$(1)=$(CI_OUT)/$(1)-signoff/layout/final.v \
  FLAT_SPEF_$(1)_slow=$(CI_OUT)/$(1)-signoff/parasitics/SS.spef \
  FLAT_SPEF_$(1)_fast=$(CI_OUT)/$(1)-signoff/parasitics/FF.spef
.PHONY: ci-flat-timing ci-flat-timing-eco
ci-flat-timing:
	$(MAKE) --no-print-directory flat-timing FLAT_HIER_REPORT=$(CI_OUT)/parser-signoff/report.json \
	  $(foreach level,$(LEVELS),$(call ci_flat_inputs,$(level)))

# the patched lane in the base's top and merge
ci-flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing FLAT_BUILD=build/checks/flat_eco FLAT_KEY=flat-timing-eco \
	  FLAT_HIER_REPORT=$(CI_OUT)/parser-signoff/report.json \
	  $(call ci_flat_inputs,parser_merge) $(call ci_flat_inputs,parser) \
	  FLAT_NETLIST_parser_lane=$(CI_OUT)/parser_lane_eco-signoff/layout/final.v \
	  FLAT_SPEF_parser_lane_slow=$(CI_OUT)/parser_lane_eco-signoff/parasitics/SS.spef \
	  FLAT_SPEF_parser_lane_fast=$(CI_OUT)/parser_lane_eco-signoff/parasitics/FF.spef
