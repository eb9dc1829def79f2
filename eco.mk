# The engineering change of release 1.2 leaves rtl/ and tb/ as they are, so
# that the base still rebuilds from them. Its patches in eco/ are applied to
# copies in the build folder instead: build/eco/src takes every patch, and
# build/eco/src-bench-only takes the bench's alone, which runs the new tests
# on the base's RTL and model.
ECO_BUILD          = build/eco
ECO_SOURCE_DIRS    = rtl tb
ECO_PATCHES        = eco/rtl.patch eco/model.patch eco/bench.patch
ECO_BENCH_PATCHES  = eco/bench.patch
ECO_SOURCES       := $(shell find $(ECO_SOURCE_DIRS) -type f | LC_ALL=C sort)

.PHONY: eco-src eco-src-bench-only eco-force
eco-src: $(ECO_BUILD)/src.done
eco-src-bench-only: $(ECO_BUILD)/src-bench-only.done $(ECO_BUILD)/parser_lane_bench_only.json

.PRECIOUS: $(ECO_BUILD)/%.sha256

# A copy is made again only when a source or a patch changes in content. It
# is patched in a staging folder and then synchronized by checksum, so that
# files whose content stays keep their dates. A patch that does not apply
# exactly (no fuzz) stops the build.
define eco_copy_rules
$(ECO_BUILD)/$(1).sha256: eco-force
	@mkdir -p $$(@D)
	@sha256sum $(ECO_SOURCES) $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "sources or patches of $(1) changed"; fi

$(ECO_BUILD)/$(1).done: $(ECO_BUILD)/$(1).sha256
	rm -rf $(ECO_BUILD)/$(1).staging
	mkdir -p $(ECO_BUILD)/$(1).staging
	cp -r $(ECO_SOURCE_DIRS) $(ECO_BUILD)/$(1).staging/
	for patch in $(2); do \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    -d $(ECO_BUILD)/$(1).staging -i $(CURDIR)/$$$$patch || { echo "$$$$patch does not apply"; exit 1; }; \
	done
	mkdir -p $(ECO_BUILD)/$(1)
	rsync -rc --delete $(ECO_BUILD)/$(1).staging/ $(ECO_BUILD)/$(1)/
	rm -rf $(ECO_BUILD)/$(1).staging
	touch $$@
endef
$(eval $(call eco_copy_rules,src,$(ECO_PATCHES)))
$(eval $(call eco_copy_rules,src-bench-only,$(ECO_BENCH_PATCHES)))

eco-force: ;

# the lane's design file with the bench-only copy in place of the patched one
$(ECO_BUILD)/parser_lane_bench_only.json: designs/parser_lane_eco.json
	@mkdir -p $(@D)
	sed 's|build/eco/src/|build/eco/src-bench-only/|g' $< > $@

# the patched lane is synthesized from the patched copy
build/parser_lane_eco/synth/inputs.sha256: $(ECO_BUILD)/src.done
