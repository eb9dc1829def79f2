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

CI_STEPS = \
  ci-function \
  ci-layout \
  check-floorplan \
  check-routed \
  dont-use-check \
  die-pins-check \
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
  depth0-netlist-final \
  ci-flat-timing \
  ci-flat-timing-1g6

# Every level to GDS and its views, the partitions side by side. The top
# starts in a make of its own, which then finds their views.
ci-layout:
	$(MAKE) --no-print-directory -j2 views-parser_lane views-parser_merge
	$(MAKE) --no-print-directory views-parser

# the equivalence proofs of the final netlists, two at a time
.PHONY: ci-equiv-final
ci-equiv-final:
	$(MAKE) --no-print-directory -j2 $(addprefix equiv-final-,$(LEVELS))

# the hand-off of every level, once the final netlists are proven, with its
# own check and the scan chain lists against the final netlists
.PHONY: ci-handoff
ci-handoff:
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory handoff-check
	$(MAKE) --no-print-directory scan-list-check

# function checks of the sign-off command on the RTL and the bench, every
# configuration at once
.PHONY: ci-function
ci-function:
	$(MAKE) --no-print-directory -j3 $(addprefix ci-function-,$(LEVELS))

$(addprefix ci-function-,$(LEVELS)): ci-function-%:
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

# Checks of the project's own read the constraints at the period of the
# grade that they judge, whatever period the layout was built at.
BASE_PERIOD_PS  = 689.6
GRADE_PERIOD_PS = 625.0

# The 1.6 GHz grade judges the same layouts with its own constraints, so
# only the checks that depend on the clock run again: slack, and the
# constraints against the grade's limits. Unconstrained endpoints and
# unmatched names are the same at both periods. Its design files are each
# level's own with clk at 625 ps.
GRADE_1G6 = $(addsuffix _1g6,$(LEVELS))
CI_GRADE_CHECKS ?= slack,sdc
build/designs/%_1g6.json: designs/%.json flow/scripts/speed_grade_design.py
	@mkdir -p $(@D)
	python3 flow/scripts/speed_grade_design.py --period-ns 0.625 $< $@

$(addprefix ci-signoff-,$(GRADE_1G6)): ci-signoff-%_1g6: final-% build/designs/%_1g6.json
	signoff run signoff/$*_1g6.toml --only $(CI_GRADE_CHECKS) --out $(CI_OUT)/$*_1g6-signoff

# two runs at a time, each taking about a fifth of the machine's memory
.PHONY: ci-signoff
ci-signoff:
	$(MAKE) --no-print-directory -j2 $(addprefix ci-signoff-,$(LEVELS) $(GRADE_1G6))

# the floorplan, pin, macro, layer and scan-chain checks on the routed layouts
.PHONY: check-routed
check-routed:
	$(foreach level,$(LEVELS),CHECK_ROUTED=1 $(MAKE) --no-print-directory check-floorplan-$(level) CHECK_DEF=$(CURDIR)/build/$(level)/results/6_final.def &&) true

# Whole sign-off runs two at a time, at both clocks: each top's run reads
# its own clock's partition runs, so it waits for them. Two whole runs fitted beside each other
# on this machine's 47 GB; three partition runs at once ran it out of
# memory. Then the project's own checks that read their reports. A release
# gives SIGNOFF_FLAGS=--release, after whole runs with --record (each in a
# run of its own: the sign-off command refuses both at once).
SIGNOFF_FLAGS ?=
SIGNOFF_ROUNDS = parser_lane,parser_merge parser_lane_1g6,parser_merge_1g6 parser,parser_1g6
.PHONY: signoff
signoff: ci-layout $(foreach level,$(LEVELS),build/designs/$(level)_1g6.json)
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
	$(MAKE) --no-print-directory targets-check CORE_PERIOD_PS=$(BASE_PERIOD_PS) || status=1; \
	$(MAKE) --no-print-directory targets-check-1g6 || status=1; \
	$(MAKE) --no-print-directory collar-check || status=1; \
	$(MAKE) --no-print-directory flat-timing CORE_PERIOD_PS=$(BASE_PERIOD_PS) || status=1; \
	$(MAKE) --no-print-directory flat-timing-1g6 || status=1; \
	$(MAKE) --no-print-directory spare-report || status=1; \
	$(MAKE) --no-print-directory die-pins-check || status=1; \
	$(MAKE) --no-print-directory depth0-netlist-final || status=1; \
	if test $$status = 0; then echo "make signoff: PASS"; else echo "make signoff: FAIL"; fi; \
	exit $$status

# Flat timing on the netlists and parasitics of the layout checks above,
# beside the top's own slack from them. The flow's own extraction reads the
# die pins a few picoseconds apart from sign-off's, which is the judge.
ci_flat_inputs = FLAT_NETLIST_$(1)=$(CI_OUT)/$(or $(2),$(1))-signoff/layout/final.v \
  FLAT_SPEF_$(1)_slow=$(CI_OUT)/$(or $(2),$(1))-signoff/parasitics/SS.spef \
  FLAT_SPEF_$(1)_fast=$(CI_OUT)/$(or $(2),$(1))-signoff/parasitics/FF.spef
.PHONY: ci-flat-timing ci-flat-timing-1g6
ci-flat-timing:
	$(MAKE) --no-print-directory flat-timing CORE_PERIOD_PS=$(BASE_PERIOD_PS) FLAT_HIER_REPORT=$(CI_OUT)/parser-signoff/report.json \
	  $(foreach level,$(LEVELS),$(call ci_flat_inputs,$(level)))

# the same at 625 ps, on the 1.6 GHz runs
ci-flat-timing-1g6:
	$(MAKE) --no-print-directory flat-timing CORE_PERIOD_PS=$(GRADE_PERIOD_PS) FLAT_BUILD=build/checks/flat_1g6 FLAT_KEY=flat-timing-1g6 \
	  FLAT_HIER_REPORT=$(CI_OUT)/parser_1g6-signoff/report.json \
	  $(foreach level,$(LEVELS),$(call ci_flat_inputs,$(level),$(level)_1g6))

# the project's own checks of the 1.6 GHz grade read its whole runs
GRADE_SIGNOFF = build/signoff
.PHONY: targets-check-1g6 flat-timing-1g6
targets-check-1g6:
	$(MAKE) --no-print-directory targets-check CORE_PERIOD_PS=$(GRADE_PERIOD_PS) TARGET_OUT=build/checks/targets_1g6 \
	  $(foreach level,$(LEVELS),TARGET_REPORT_$(level)=$(GRADE_SIGNOFF)/$(level)_1g6/report.json)

flat-timing-1g6:
	$(MAKE) --no-print-directory flat-timing CORE_PERIOD_PS=$(GRADE_PERIOD_PS) FLAT_BUILD=build/checks/flat_1g6 FLAT_KEY=flat-timing-1g6 \
	  FLAT_HIER_REPORT=$(GRADE_SIGNOFF)/parser_1g6/report.json \
	  $(foreach level,$(LEVELS),FLAT_NETLIST_$(level)=$(GRADE_SIGNOFF)/$(level)_1g6/layout/final.v \
	    FLAT_SPEF_$(level)_slow=$(GRADE_SIGNOFF)/$(level)_1g6/parasitics/SS.spef \
	    FLAT_SPEF_$(level)_fast=$(GRADE_SIGNOFF)/$(level)_1g6/parasitics/FF.spef)

