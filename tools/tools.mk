# tools of the team, for the root Makefile and the layout flow

SYNTHESIS   = gatesyn
PLACE_ROUTE = laypnr
SIMULATOR   = poppy
EQUIVALENCE = eqcheck

OPENROAD_EXE ?= /usr/local/bin/laypnr
export OPENROAD_EXE

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
TOOLS_DEFAULT_GOAL := $(.DEFAULT_GOAL)
comma := ,
space := $(subst ,, )

# slow-corner libraries
ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VT      ?= LVT RVT SLVT
SYNTH_LIBS = $(foreach vt,$(SYNTH_VT), \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

# memory macros, typical views only
SYNTH_MACROS = fakeram7_64x256 fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64
SYNTH_MACRO_LIBS = $(foreach macro,$(SYNTH_MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)

# DFFHQx4 and the flops with asynchronous pins have no scan twin, and scan
# cells are swapped in by the layout flow, not chosen here
SYNTH_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* ASYNC_DFF* DFFASRHQN*
SYNTH_THREADS  ?= 4

# the top keeps the partitions as black boxes, timed by the placed
# partitions' slow views once those exist
SYNTH_BLACKBOXES_parser = parser_lane parser_merge
SYNTH_VIEWS_parser = $(wildcard $(foreach box,$(SYNTH_BLACKBOXES_parser),build/$(box)/views/$(box).slow.lib))
SYNTH_LEVELS = parser_lane parser_merge parser

# each level's own constraints
SYNTH_SDCS_parser_lane  = $(wildcard flow/sdc/parser_lane_*.sdc) flow/sdc/margins.sdc flow/sdc/clock_period.sdc
SYNTH_SDCS_parser_merge = $(wildcard flow/sdc/parser_merge_*.sdc) flow/sdc/margins.sdc flow/sdc/clock_period.sdc
SYNTH_SDCS_parser       = $(foreach mode,flow func mbist shift views ports partitions reset,flow/sdc/parser_$(mode).sdc) flow/sdc/margins.sdc flow/sdc/clock_period.sdc

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null)
synth_top    = $(or $(SYNTH_TOP_$(1)),$(1))
synth_sdc    = flow/sdc/$(call synth_top,$(1))_flow.sdc

# the stamp changes only when the content of an input changes, so that new
# dates alone redo nothing
.PHONY: synth $(addprefix synth-,$(SYNTH_LEVELS)) synth-force
synth: $(addprefix synth-,$(SYNTH_LEVELS))
$(addprefix synth-,$(SYNTH_LEVELS)): synth-%: build/%/synth/synth.v

.PRECIOUS: build/%/synth/inputs.sha256 build/%/synth/synth.done

build/%/synth/inputs.sha256: synth-force
	@mkdir -p $(@D)
	@sha256sum designs/$*.json $(call design_files,$*) $(SYNTH_VIEWS_$*) $(SYNTH_SDCS_$*) $(TOOLS_DIR)/synth.tcl > $@.files
	@{ cat $@.files; echo '$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS) $(SYNTH_DONT_USE) $(SYNTH_BLACKBOXES_$*) period $(call level_period,$*)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "synthesis inputs of $* changed"; fi

# a netlist equal to the last one keeps its date, so that the layout flow
# does not start again
build/%/synth/synth.v: build/%/synth/synth.done
	@test -f $@ || { rm -f $<; echo "$@ is missing, run make again"; exit 1; }

build/%/synth/synth.done: build/%/synth/inputs.sha256
	CORE_PERIOD_PS=$(call level_period,$*) \
	SYNTH_TOP=$(call synth_top,$*) \
	SYNTH_FILES="$(call design_files,$*)" \
	SYNTH_SDC=$(call synth_sdc,$*) \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$*)" \
	SYNTH_LIBS="$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS) $(SYNTH_VIEWS_$*)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_OUT=$(@D) \
	$(SYNTHESIS) $(TOOLS_DIR)/synth.tcl > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	if cmp -s $(@D)/synth.new.v $(@D)/synth.v; then rm $(@D)/synth.new.v; else mv $(@D)/synth.new.v $(@D)/synth.v; fi
	touch $@

synth-force: ;

# equivalence of a synthesized level with its RTL, scan outputs taken off both
# sides and scan_en held low; the checker wants a real folder, not a link,
# with its inputs one folder below
EQUIV_ROOT = $(realpath build)/signoff_work
.PHONY: $(addprefix equiv-,$(SYNTH_LEVELS))
$(addprefix equiv-,$(SYNTH_LEVELS)): equiv-%: build/%/synth/synth.v
	rm -rf $(EQUIV_ROOT)/$*-equiv
	mkdir -p $(EQUIV_ROOT)/$*-equiv/in
	$(SYNTHESIS) ref --top $(call synth_top,$*) $(addprefix --lib ,$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)) \
	    $(addprefix --blackbox ,$(SYNTH_BLACKBOXES_$*)) --remove-port scan_out --threads $(SYNTH_THREADS) \
	    --findings $(EQUIV_ROOT)/$*-equiv/findings.txt -o $(EQUIV_ROOT)/$*-equiv/in/ref.v $(call design_files,$*)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    head, body = text.split(");", 1); \
	    head = re.sub(r",\s*scan_out\b", "", head); \
	    body = re.sub(r"\boutput(\s+\[[0-9:]+\])?\s+scan_out;", r"wire\1 scan_out;", body, count=1); \
	    open(sys.argv[2], "w").write(head + ");" + body)' $< $(EQUIV_ROOT)/$*-equiv/in/net.v
	cp -r $(<D)/stages $(EQUIV_ROOT)/$*-equiv/in/stages
	sed -e 's|@TOP@|$(call synth_top,$*)|' -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS),'$(lib)'))|" \
	    $(TOOLS_DIR)/equivalence.yaml.in > $(EQUIV_ROOT)/$*-equiv/job.yaml
	cd $(EQUIV_ROOT)/$*-equiv && /usr/bin/time -f "%e s" -o wall.txt $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
	    status=$$?; echo "eqcheck exit $$status after $$(cat wall.txt)"; exit $$status

# leave the including Makefile's first target as the default
.DEFAULT_GOAL := $(TOOLS_DEFAULT_GOAL)
