# FUNCTIONAL ECO
# The patched RTL is synthesized anew and its changed cones are carried onto the closed base
# layout. The base inputs can be pointed at a copy for trial runs.
ECO_BUILD ?= build/eco
ECO_BASE_SYNTH ?= build/swf/synth
ECO_BASE_FINAL ?= build/swf/final
ECO_RTL_PATCH ?= eco/rtl.patch
ECO_TB_PATCH ?= $(wildcard eco/tb.patch)

ECO_RTL := $(patsubst rtl/%,$(ECO_BUILD)/src/rtl/%,$(RTL))
ECO_PLATFORM := $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
ECO_LIBERTY := $(foreach group,AO OA INVBUF SIMPLE SEQ,$(foreach vt,LVT RVT SLVT,\
                   $(wildcard $(ECO_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
               $(addprefix $(ECO_PLATFORM)/lib/NLDM/,fakeram_256x64.lib fakeregfile_64x64.lib \
                   fakeregfile_128x64.lib)
ECO_SCRIPTS := flow/settings.tcl flow/scan.tcl flow/eco.tcl

.PHONY: eco eco-sources eco-synth eco-route eco-final eco-equivalence

eco: eco-final eco-equivalence

# PATCHED SOURCES
# The copy holds rtl/, tb/ and every other folder that a patch touches (the cases of tests/).
# The stamp of the patched files, not the copy's date, starts synthesis again. It is written at
# every patch, so that it stays newer than the stamp of the inputs and a patched file edited
# after it is kept. The inputs are sorted, because find lists a folder in another order in a
# copy of it.
ECO_PATCHES := $(ECO_RTL_PATCH) $(ECO_TB_PATCH)
ECO_FOLDERS := $(sort rtl tb $(foreach patch,$(wildcard $(ECO_PATCHES)),\
                   $(shell sed -n 's|^+++ b/\([^/]*\)/.*|\1|p' $(patch))))

$(ECO_BUILD)/src/inputs.sha: $(sort $(shell find $(ECO_FOLDERS) -type f)) $(ECO_PATCHES) FORCE
	$(content_stamp)

$(ECO_BUILD)/src/patched.sha: $(ECO_BUILD)/src/inputs.sha
	rm -rf $(addprefix $(ECO_BUILD)/src/,$(ECO_FOLDERS))
	cp -r $(ECO_FOLDERS) $(ECO_BUILD)/src/
	for patch_file in $(ECO_PATCHES); do \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	        -d $(ECO_BUILD)/src < $$patch_file || exit 1; \
	done
	cat $(ECO_RTL) | sha256sum > $@

eco-sources: $(ECO_BUILD)/src/patched.sha

# SYNTHESIS
$(ECO_BUILD)/synth/inputs.sha: $(ECO_BUILD)/src/patched.sha constraints/swf_func.sdc tools/synth.tcl FORCE
	$(content_stamp)

$(ECO_BUILD)/synth/swf_top.v: $(ECO_BUILD)/synth/inputs.sha
	$(call synthesize,$(ECO_BUILD)/synth,constraints/swf_func.sdc,$(ECO_RTL))

eco-synth: $(ECO_BUILD)/synth/swf_top.v

# ECO ON THE ROUTED BASE
# The edit list pairs the two netlists by register name. The netlist of the base layout lets
# unchanged logic inside a changed cone be kept rather than copied.
$(ECO_BUILD)/route/compare.sha: $(ECO_BASE_SYNTH)/swf_top.v $(ECO_BASE_FINAL)/swf_top.v \
        $(ECO_BUILD)/synth/swf_top.v flow/eco_compare.py FORCE
	$(content_stamp)

# The comparison walks sets of nets, whose order follows the string hash, and picks the first of
# equal nets. The hash seed is fixed so that the edit list, and the layout, repeat exactly.
$(ECO_BUILD)/route/edits.tcl: $(ECO_BUILD)/route/compare.sha
	PYTHONHASHSEED=0 python3 flow/eco_compare.py --base $(ECO_BASE_SYNTH)/swf_top.v \
	    --patched $(ECO_BUILD)/synth/swf_top.v --layout $(ECO_BASE_FINAL)/swf_top.v \
	    --liberty $(ECO_LIBERTY) --report $(ECO_BUILD)/route/compare.txt --out $@

$(ECO_BUILD)/route/inputs.sha: $(ECO_BASE_FINAL)/swf_top.odb $(ECO_BUILD)/route/edits.tcl \
        $(ECO_SCRIPTS) $(SDC) FORCE
	$(content_stamp)

$(ECO_BUILD)/route/swf_top.odb: $(ECO_BUILD)/route/inputs.sha
	SWF_BUILD_DIR=$(ECO_BUILD) SWF_ECO_BASE=$(ECO_BASE_FINAL)/swf_top.odb \
	    $(call run_layout,flow/eco.tcl,$(ECO_BUILD)/eco.log)

eco-route: $(ECO_BUILD)/route/swf_top.odb

# FINISH
$(ECO_BUILD)/final/inputs.sha: flow/finish.tcl flow/stream.py FORCE
	$(content_stamp)

$(ECO_BUILD)/final/swf_top.gds: $(ECO_BUILD)/route/swf_top.odb $(ECO_BUILD)/final/inputs.sha
	SWF_BUILD_DIR=$(ECO_BUILD) $(call run_layout,flow/finish.tcl,$(ECO_BUILD)/finish.log)

eco-final: $(ECO_BUILD)/final/swf_top.gds

# EQUIVALENCE
eco-equivalence: $(ECO_BUILD)/final/swf_top.gds
	$(call check_equivalence,$(ECO_BUILD)/final/swf_top.def,$(ECO_BUILD)/synth/stages,$(ECO_BUILD)/equivalence,$(ECO_RTL))
