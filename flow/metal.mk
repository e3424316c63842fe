# METAL-ONLY REVISION
# The revision's patches apply to a copy of the late change's patched sources, and its stage
# works on the change's final database, whose cells and fill it keeps as they are.
METAL_BUILD ?= build/metal
METAL_RTL_PATCH ?= eco/metal_rtl.patch
METAL_TB_PATCH ?= $(wildcard eco/metal_tb.patch)
METAL_PATCHES := $(METAL_RTL_PATCH) $(METAL_TB_PATCH)
METAL_RTL := $(patsubst rtl/%,$(METAL_BUILD)/src/rtl/%,$(RTL))

.PHONY: metal metal-sources metal-synth metal-route metal-route-only metal-final metal-equivalence metal-paths

# PATCHED SOURCES
$(METAL_BUILD)/src/inputs.sha: $(ECO_BUILD)/src/inputs.sha $(METAL_PATCHES) FORCE
	$(content_stamp)

$(METAL_BUILD)/src/patched.sha: $(METAL_BUILD)/src/inputs.sha $(ECO_BUILD)/src/patched.sha
	rm -rf $(addprefix $(METAL_BUILD)/src/,$(ECO_FOLDERS))
	cp -r $(addprefix $(ECO_BUILD)/src/,$(ECO_FOLDERS)) $(METAL_BUILD)/src/
	for patch_file in $(METAL_PATCHES); do \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	        -d $(METAL_BUILD)/src < $$patch_file || exit 1; \
	done
	cat $(METAL_RTL) | sha256sum > $@

metal-sources: $(METAL_BUILD)/src/patched.sha

# SYNTHESIS
# The patched RTL is synthesized as at the other levels. The stage reads the difference from
# this netlist, and equivalence compares the final layout with it.
$(METAL_BUILD)/synth/inputs.sha: $(METAL_BUILD)/src/patched.sha constraints/swf_func.sdc tools/synth.tcl FORCE
	$(content_stamp)

$(METAL_BUILD)/synth/swf_top.v: $(METAL_BUILD)/synth/inputs.sha
	$(call synthesize,$(METAL_BUILD)/synth,constraints/swf_func.sdc,$(METAL_RTL))

metal-synth: $(METAL_BUILD)/synth/swf_top.v

# FREE SPARES
# The start is the late change's final database. Its free spares are read from the database.
METAL_START ?= $(ECO_BUILD)/final
METAL_LIBERTY := $(ECO_LIBERTY)

$(METAL_BUILD)/route/spares.sha: $(METAL_START)/swf_top.gds flow/metal_spares.tcl flow/settings.tcl FORCE
	@mkdir -p $(@D)
	@cat $(METAL_START)/swf_top.def flow/metal_spares.tcl flow/settings.tcl | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(METAL_BUILD)/route/spares.txt: $(METAL_BUILD)/route/spares.sha
	SWF_METAL_START=$(METAL_START)/swf_top.odb SWF_METAL_SPARES=$@ \
	    $(call run_layout,flow/metal_spares.tcl,$(METAL_BUILD)/spares.log) > /dev/null

# EDIT LIST
# The functional difference of the two synthesized netlists is mapped onto the start layout's
# nets, ties and free spares. The search walks sets of nets, so the hash seed is fixed.
$(METAL_BUILD)/route/compare.sha: $(ECO_BUILD)/synth/swf_top.v $(METAL_BUILD)/synth/swf_top.v \
        $(METAL_START)/swf_top.v $(METAL_START)/swf_top.def $(METAL_BUILD)/route/spares.txt \
        flow/metal_patch.py flow/eco_compare.py FORCE
	$(content_stamp)

$(METAL_BUILD)/route/edits.tcl: $(METAL_BUILD)/route/compare.sha
	PYTHONHASHSEED=0 python3 flow/metal_patch.py --reference $(ECO_BUILD)/synth/swf_top.v \
	    --patched $(METAL_BUILD)/synth/swf_top.v --layout $(METAL_START)/swf_top.v \
	    --def $(METAL_START)/swf_top.def --spares $(METAL_BUILD)/route/spares.txt \
	    --liberty $(METAL_LIBERTY) --report $(METAL_BUILD)/route/patch.txt --out $@ \
	    2> $(METAL_BUILD)/route/patch.log || { tail -5 $(METAL_BUILD)/route/patch.log; exit 1; }

# METAL-ONLY STAGE
$(METAL_BUILD)/route/inputs.sha: $(METAL_BUILD)/route/spares.sha $(METAL_BUILD)/route/edits.tcl \
        flow/metal.tcl flow/settings.tcl $(SDC) FORCE
	$(content_stamp)

$(METAL_BUILD)/route/swf_top.odb: $(METAL_BUILD)/route/inputs.sha
	SWF_BUILD_DIR=$(METAL_BUILD) SWF_METAL_START=$(METAL_START)/swf_top.odb \
	    $(call run_layout,flow/metal.tcl,$(METAL_BUILD)/metal.log)

metal-route: $(METAL_BUILD)/route/swf_top.odb

# The stage alone on the present edit list and start database, with no prerequisite, so that
# a check can run it in a copy of the build that holds only those.
metal-route-only:
	SWF_BUILD_DIR=$(METAL_BUILD) SWF_METAL_START=$(METAL_START)/swf_top.odb \
	    $(call run_layout,flow/metal.tcl,$(METAL_BUILD)/metal.log)

# FINISH
$(METAL_BUILD)/final/inputs.sha: flow/finish.tcl flow/stream.py FORCE
	$(content_stamp)

$(METAL_BUILD)/final/swf_top.gds: $(METAL_BUILD)/route/swf_top.odb $(METAL_BUILD)/final/inputs.sha
	SWF_BUILD_DIR=$(METAL_BUILD) $(call run_layout,flow/finish.tcl,$(METAL_BUILD)/finish.log)

metal-final: $(METAL_BUILD)/final/swf_top.gds

# EQUIVALENCE
metal-equivalence: $(METAL_BUILD)/final/swf_top.gds
	$(call check_equivalence,$(METAL_BUILD)/final/swf_top.def,$(METAL_BUILD)/synth/stages,$(METAL_BUILD)/equivalence,$(METAL_RTL))

metal: metal-final metal-equivalence

# PATHS FOR THE RUN RECORD
# Reads the parasitics of the level's last full sign-off run.
METAL_SIGNOFF ?= build/signoff/metal_full
metal-paths:
	for corner in SS FF; do \
	    SWF_BUILD_DIR=$(METAL_BUILD) SWF_PATHS_CORNER=$$corner \
	    SWF_PATHS_SPEF=$(METAL_SIGNOFF)/parasitics/$$corner.spef \
	        $(call run_layout,flow/metal_paths.tcl,$(METAL_BUILD)/paths_$$corner.log) > /dev/null || exit 1; \
	done
	cat $(METAL_BUILD)/paths/SS.rpt | head -40

