# SPEED GRADE STUDY
# swf_metal at a shorter core period. The study reads the revision's build and sign-off
# parasitics and writes only into STUDY_DIR, so no released level changes.
STUDY_DIR ?= build/speed_study
STUDY_PERIOD ?= 833
STUDY_SDC := $(STUDY_DIR)/constraints/swf_func.sdc
STUDY_SPEF ?= $(METAL_SIGNOFF)/parasitics/SS.spef
STUDY_SIGNOFF_SLACKS ?= $(METAL_SIGNOFF)/timing/func/SS/sta.tsv
STUDY_LEF := $(addprefix $(ECO_PLATFORM)/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
                 asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
                 fakeram_256x64.lef fakeregfile_64x64.lef fakeregfile_128x64.lef)

.PHONY: speed-study speed-study-timing speed-study-synth

# The released level's outputs are hashed into a stamp but never named as prerequisites, so
# that make cannot start one of that level's stages from here. A missing one fails the stamp.
define study_stamp
	@mkdir -p $(@D)
	@ls $(1) > /dev/null
	@cat $(filter-out FORCE,$^) $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# The steps run one after the other, so that no two of them share the eight threads.
SPEED_STUDY_STEPS := speed-study-synth speed-study-timing speed-study-cameras

speed-study:
	for step in $(SPEED_STUDY_STEPS); do $(MAKE) $$step || exit 1; done

# CONSTRAINTS
# Only the core period changes. The lite clock and the reset bound follow it in the SDC itself,
# and the port budgets, uncertainty and derates stay as signed off. The ports' file is copied
# beside the new one, because the functional SDC sources it from its own folder.
$(STUDY_SDC): constraints/swf_func.sdc constraints/swf_ports.sdc
	@mkdir -p $(@D)
	@test "$$(grep -cx 'set core_period 909' constraints/swf_func.sdc)" = 1 || \
	    { echo "constraints/swf_func.sdc: 'set core_period 909' is not there exactly once" >&2; exit 1; }
	sed 's/^set core_period 909$$/set core_period $(STUDY_PERIOD)/' constraints/swf_func.sdc > $@.new
	@test "$$(diff constraints/swf_func.sdc $@.new | grep -c '^[<>]')" = 2 || \
	    { echo "$@: more than the period changed" >&2; exit 1; }
	cp constraints/swf_ports.sdc $(@D)/swf_ports.sdc
	mv $@.new $@

# TIMING
# The final layout of the revision on sign-off's SS parasitics, at the trial period and, as a
# check against sign-off's own slacks, at the released one. The second run lists every endpoint
# within the period difference.
STUDY_MARGIN := $(shell expr 909 - $(STUDY_PERIOD))

$(STUDY_DIR)/timing/inputs.sha: $(STUDY_SDC) $(SDC) flow/speed_study_paths.tcl flow/settings.tcl \
        scripts/speed_study_tables.py FORCE
	$(call study_stamp,$(METAL_BUILD)/final/swf_top.odb $(STUDY_SPEF) $(STUDY_SIGNOFF_SLACKS))

$(STUDY_DIR)/timing/tables.txt: $(STUDY_DIR)/timing/inputs.sha
	rm -rf $(@D)/sta_$(STUDY_PERIOD) $(@D)/sta_909
	SWF_BUILD_DIR=$(METAL_BUILD) SWF_SDC=$(STUDY_SDC) SWF_STUDY_SPEF=$(STUDY_SPEF) \
	    SWF_STUDY_OUT=$(@D)/sta_$(STUDY_PERIOD) \
	    $(call run_layout,flow/speed_study_paths.tcl,$(@D)/sta_$(STUDY_PERIOD).log) > /dev/null || \
	    { tail -5 $(@D)/sta_$(STUDY_PERIOD).log; exit 1; }
	SWF_BUILD_DIR=$(METAL_BUILD) SWF_SDC=constraints/swf_func.sdc SWF_STUDY_SPEF=$(STUDY_SPEF) \
	    SWF_STUDY_OUT=$(@D)/sta_909 SWF_STUDY_MARGIN=$(STUDY_MARGIN) \
	    $(call run_layout,flow/speed_study_paths.tcl,$(@D)/sta_909.log) > /dev/null || \
	    { tail -5 $(@D)/sta_909.log; exit 1; }
	python3 scripts/speed_study_tables.py $(@D)/sta_$(STUDY_PERIOD) $(@D)/sta_909 \
	    --signoff $(STUDY_SIGNOFF_SLACKS) > $@.new
	mv $@.new $@

speed-study-timing: $(STUDY_DIR)/timing/tables.txt
	head -20 $<

# SYNTHESIS
# The revision's patched RTL, in the order of its own synthesis, at the trial period.
STUDY_SYNTH := $(STUDY_DIR)/synth_$(STUDY_PERIOD)

$(STUDY_SYNTH)/inputs.sha: $(STUDY_SDC) $(SDC) tools/synth.tcl scripts/unit_cells.tcl FORCE
	$(call study_stamp,$(METAL_RTL))

$(STUDY_SYNTH)/swf_top.v: $(STUDY_SYNTH)/inputs.sha
	$(call synthesize,$(STUDY_SYNTH),$(STUDY_SDC),$(METAL_RTL))

# The revision's synthesis at 909 ps, for comparison.
METAL_SYNTH := $(METAL_BUILD)/synth

$(STUDY_DIR)/released_synth.sha: FORCE
	$(call study_stamp,$(METAL_SYNTH)/swf_top.v $(METAL_SYNTH)/unit_cells.txt)

$(STUDY_DIR)/base_synth.sha: FORCE
	$(call study_stamp,$(BUILD)/synth/swf_top.v)

# Cells and area by unit at both periods.
$(STUDY_DIR)/unit_area.txt: $(STUDY_SYNTH)/swf_top.v $(STUDY_DIR)/released_synth.sha scripts/unit_area.py \
        | $(STUDY_DIR)/outline_$(STUDY_PERIOD).txt
	python3 scripts/unit_area.py $(STUDY_PERIOD)=$(STUDY_SYNTH)/swf_top.v,$(STUDY_SYNTH)/unit_cells.txt \
	    909=$(METAL_SYNTH)/swf_top.v,$(METAL_SYNTH)/unit_cells.txt \
	    --lef $(STUDY_LEF) --liberty $(METAL_LIBERTY) > $@.new
	mv $@.new $@

# OUTLINE
# The outline at the starting utilization, as the floorplan measures it. The base netlist must
# give the fixed outline again, which checks the measurement. Each run waits for the one before
# it, so that under make -j no two of them share the eight threads.
STUDY_OUTLINE_SCRIPTS := flow/speed_study_outline.tcl flow/settings.tcl flow/scan.tcl

define study_outline
	SWF_NETLIST=$(1) SWF_STUDY_OUTLINE=$@.new \
	    $(call run_layout,flow/speed_study_outline.tcl,$(basename $@).log) > /dev/null || \
	    { tail -5 $(basename $@).log; exit 1; }
endef

$(STUDY_DIR)/outline_$(STUDY_PERIOD).txt: $(STUDY_SYNTH)/swf_top.v $(STUDY_OUTLINE_SCRIPTS) \
        | $(STUDY_DIR)/outline_base.txt
	$(call study_outline,$(STUDY_SYNTH)/swf_top.v)
	mv $@.new $@

$(STUDY_DIR)/outline_909.txt: $(STUDY_DIR)/released_synth.sha $(STUDY_OUTLINE_SCRIPTS) \
        | $(STUDY_SYNTH)/swf_top.v
	$(call study_outline,$(METAL_SYNTH)/swf_top.v)
	mv $@.new $@

$(STUDY_DIR)/outline_base.txt: $(STUDY_DIR)/base_synth.sha $(STUDY_OUTLINE_SCRIPTS) \
        | $(STUDY_DIR)/outline_909.txt
	$(call study_outline,$(BUILD)/synth/swf_top.v)
	@test "$$(sed -n 's/^outline_rows_sites //p' $@.new)" = "$$(sed -n 's/^fixed_rows_sites //p' $@.new)" || \
	    { echo "$@.new: the base netlist does not give the fixed outline" >&2; exit 1; }
	mv $@.new $@

speed-study-synth: $(STUDY_DIR)/unit_area.txt $(STUDY_DIR)/outline_$(STUDY_PERIOD).txt \
        $(STUDY_DIR)/outline_909.txt $(STUDY_DIR)/outline_base.txt
	cat $(STUDY_SYNTH)/results.txt $(STUDY_DIR)/unit_area.txt $(STUDY_DIR)/outline_$(STUDY_PERIOD).txt \
	    $(STUDY_DIR)/outline_909.txt

# FOUR CAMERAS
# The revision's bench on its RTL at the trial period, from the stand-in configuration of the
# bench timing (Makefile, bench at two periods). Its four-camera run gives the figure against
# the budget, the round trip in cycles and the records of the lookahead that were filled.
STUDY_CAMERAS_LOG := $(STUDY_DIR)/cameras/bench/run.test=cameras,seed=2.log

.PHONY: speed-study-cameras

speed-study-cameras: $(STAND_IN).toml metal-sources
	signoff run $(STAND_IN).toml --only design,bench -j 4 --out $(STUDY_DIR)/cameras
	grep '^FIGURE ' '$(STUDY_CAMERAS_LOG)' > $(STUDY_DIR)/cameras.txt
	grep -E '^(cameras: |reads )' '$(STUDY_CAMERAS_LOG)' >> $(STUDY_DIR)/cameras.txt
	test "$$(grep -c -E '^FIGURE (camera_cycles_per_window|camera_round_trip_cycles|lookahead_occupancy) ' \
	    $(STUDY_DIR)/cameras.txt)" = 3
	cat $(STUDY_DIR)/cameras.txt
