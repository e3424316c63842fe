include tools/tools.mk
include checks/checks.mk

BUILD := build/swf
RTL := rtl/swf_top.v rtl/swf_regs.v rtl/swf_hset.v rtl/swf_xform.v rtl/swf_pred.v \
       rtl/swf_look.v rtl/swf_refill.v rtl/swf_seq.v rtl/swf_banks.v rtl/swf_align.v \
       rtl/swf_sram_256x64.v rtl/swf_rf_64x64.v rtl/swf_rf_128x64.v rtl/swf_clock_gate.v \
       rtl/swf_sync.v rtl/swf_reset_sync.v
SDC := constraints/swf_func.sdc constraints/swf_ports.sdc
BENCH := tb/swf_tb.sv tb/swf_ref_model.sv tb/swf_dram_model.sv
SIM_MODELS := macros/fakeregfile_64x64.v macros/fakeregfile_128x64.v tb/models/fakeram_256x64.v \
              tb/models/ICGx1_ASAP7_75t_L.v tb/models/INVx1_ASAP7_75t_L.v tb/models/AO22x1_ASAP7_75t_L.v
TESTS := workload cameras dram stalls swaps registers core_reset lite_reset edges protocol random capacity

# A stage runs again when the content of its inputs changes, not their dates, because a
# fresh checkout gives every file a new date while build/ is kept.
define content_stamp
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

.PHONY: all synth floorplan place cts route final picture check-floorplan early equivalence sim model \
        ci signoff signoff-base signoff-eco signoff-metal eco-built clean FORCE

all: place

# SYNTHESIS
$(BUILD)/synth/inputs.sha: $(RTL) $(SDC) tools/synth.tcl FORCE
	$(content_stamp)

$(BUILD)/synth/swf_top.v: $(BUILD)/synth/inputs.sha
	$(call synthesize,$(BUILD)/synth,constraints/swf_func.sdc,$(RTL))

synth: $(BUILD)/synth/swf_top.v

# FLOORPLAN AND PLACEMENT
$(BUILD)/floorplan/inputs.sha: flow/settings.tcl flow/floorplan.tcl flow/scan.tcl FORCE
	$(content_stamp)

$(BUILD)/floorplan/swf_top.odb: $(BUILD)/synth/swf_top.v $(BUILD)/floorplan/inputs.sha
	$(call run_layout,flow/floorplan.tcl,$(BUILD)/floorplan.log)

$(BUILD)/pdn/inputs.sha: flow/pdn.tcl FORCE
	$(content_stamp)

$(BUILD)/pdn/swf_top.odb: $(BUILD)/floorplan/swf_top.odb $(BUILD)/pdn/inputs.sha
	$(call run_layout,flow/pdn.tcl,$(BUILD)/pdn.log)

$(BUILD)/place/inputs.sha: flow/place.tcl $(SDC) FORCE
	$(content_stamp)

$(BUILD)/place/swf_top.def: $(BUILD)/pdn/swf_top.odb $(BUILD)/place/inputs.sha
	$(call run_layout,flow/place.tcl,$(BUILD)/place.log)

$(BUILD)/cts/inputs.sha: flow/cts.tcl $(SDC) FORCE
	$(content_stamp)

$(BUILD)/cts/swf_top.def: $(BUILD)/place/swf_top.def $(BUILD)/cts/inputs.sha
	$(call run_layout,flow/cts.tcl,$(BUILD)/cts.log)

$(BUILD)/route/inputs.sha: flow/route.tcl FORCE
	$(content_stamp)

$(BUILD)/route/swf_top.def: $(BUILD)/cts/swf_top.def $(BUILD)/route/inputs.sha
	$(call run_layout,flow/route.tcl,$(BUILD)/route.log)

$(BUILD)/final/inputs.sha: flow/finish.tcl flow/stream.py FORCE
	$(content_stamp)

$(BUILD)/final/swf_top.gds: $(BUILD)/route/swf_top.def $(BUILD)/final/inputs.sha
	$(call run_layout,flow/finish.tcl,$(BUILD)/finish.log)

floorplan: $(BUILD)/floorplan/swf_top.odb
place: $(BUILD)/place/swf_top.def
cts: $(BUILD)/cts/swf_top.def
route: $(BUILD)/route/swf_top.def
final: $(BUILD)/final/swf_top.gds

picture: $(BUILD)/place/swf_top.def
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl

check-floorplan: $(BUILD)/place/swf_top.def
	openroad -no_splash -exit flow/check_floorplan.tcl

# CHECKS ON THE PLACED DESIGN
early: $(BUILD)/place/swf_top.def
	signoff run signoff/swf.toml --early $(BUILD)/place/swf_top.def --out build/signoff/early

equivalence: $(BUILD)/place/swf_top.def
	$(call check_equivalence,$(BUILD)/place/swf_top.def,$(BUILD)/synth/stages,$(BUILD)/equivalence,$(RTL))

# SIMULATION
# A run passes only when its last line is BENCH PASS, because the bench ends with $$finish either way.
# +long gives the runs their full round trips and register stalls, which sign-off leaves out to keep its runs short.
SIM_DIR ?= build/sim
sim:
	@mkdir -p $(SIM_DIR)
	@for test in $(TESTS); do \
	    $(call simulate,swf_tb,$(RTL) $(SIM_MODELS) $(BENCH),+test=$$test +seed=1 +long) > $(SIM_DIR)/$$test.log 2>&1; \
	    status=$$?; tail -3 $(SIM_DIR)/$$test.log; \
	    test $$status -eq 0 && test "$$(tail -1 $(SIM_DIR)/$$test.log)" = "BENCH PASS" || exit 1; \
	done

# PROTOCOL MODELS (outside CI)
model:
	$(MAKE) -C model

# CONTINUOUS INTEGRATION
# The three levels' function checks run side by side to keep CI near 20 minutes.
ci: metal-sources
	signoff run signoff/swf.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci & \
	base=$$!; \
	signoff run signoff/swf_eco.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_eco & \
	change=$$!; \
	signoff run signoff/swf_metal.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_metal; \
	metal=$$?; wait $$base && wait $$change && test $$metal -eq 0
	$(MAKE) place check-floorplan early equivalence eco-early metal-early

# SIGN-OFF
# The change starts from the base's final database and the revision from the change's, and
# the three levels are then signed off independently, so `make -j2 signoff` runs two of them
# side by side. The change's layout is built once, ahead of both later levels.
signoff: signoff-base signoff-eco signoff-metal

eco-built: final
	$(MAKE) eco

signoff-base: final
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=final openroad -no_splash -exit flow/picture.tcl
	$(MAKE) checks
	$(MAKE) check-floorplan
	signoff run signoff/swf.toml --out build/signoff/full

signoff-eco: eco-built
	$(MAKE) eco-checks
	$(MAKE) views
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=final SWF_BUILD_DIR=build/eco openroad -no_splash -exit flow/picture.tcl
	signoff run signoff/swf_eco.toml --out build/signoff/eco_full

signoff-metal: eco-built
	$(MAKE) metal
	$(MAKE) metal-checks
	$(MAKE) metal-views
	QT_QPA_PLATFORM=offscreen PICTURE_STAGE=final SWF_BUILD_DIR=build/metal openroad -no_splash -exit flow/picture.tcl
	signoff run signoff/swf_metal.toml --out build/signoff/metal_full

# LATE CHANGE
include flow/eco.mk

eco-early: $(ECO_BUILD)/synth/swf_top.v
	signoff run signoff/swf_eco.toml --early $(ECO_BUILD)/synth/swf_top.v

# The project's own checks on the changed layout and RTL.
ECO_CHECK_VARIABLES = SCAN_NETLIST=$(ECO_BUILD)/final/swf_top.v TARGETS_DEF=$(ECO_BUILD)/final/swf_top.def \
                      CHECKS_DIR=build/checks_eco RTL="$(ECO_RTL)"

.PHONY: eco-early eco-checks eco-check-scan-shift eco-check-four-state eco-check-targets \
        eco-check-sequencer

eco-checks: eco-check-scan-shift eco-check-four-state eco-check-targets eco-check-sequencer

eco-check-scan-shift eco-check-targets:
	$(MAKE) $(patsubst eco-%,%,$@) $(ECO_CHECK_VARIABLES)

eco-check-four-state: eco-sources
	$(MAKE) check-four-state $(ECO_CHECK_VARIABLES)

# SEQUENCER BENCH
# The sequencer's own bench checks each beat's bank reads against the row read rules on the
# patched unit. Sign-off draws its mutants in the flattened top, which this bench does not
# instantiate, so the bench also runs here, where SEQUENCER_RTL can point at a changed unit.
# Only a last line of BENCH PASS passes.
SEQUENCER_RTL ?= $(ECO_BUILD)/src/rtl/swf_seq.v
SEQUENCER_LOG := build/checks_eco/sequencer/simulation.log
eco-check-sequencer: eco-sources
	@mkdir -p $(dir $(SEQUENCER_LOG))
	@$(call simulate,swf_seq_tb,$(SEQUENCER_RTL) $(ECO_BUILD)/src/rtl/swf_clock_gate.v \
	    tb/models/ICGx1_ASAP7_75t_L.v $(ECO_BUILD)/src/tb/swf_ref_model.sv \
	    $(ECO_BUILD)/src/tb/unit/swf_seq_tb.sv,+seed=1) > $(SEQUENCER_LOG) 2>&1; \
	    status=$$?; grep -v warning $(SEQUENCER_LOG) | tail -3; \
	    test $$status -eq 0 && test "$$(tail -1 $(SEQUENCER_LOG))" = "BENCH PASS"

# METAL-ONLY REVISION
include flow/metal.mk

metal-early: $(METAL_BUILD)/synth/swf_top.v
	signoff run signoff/swf_metal.toml --early $(METAL_BUILD)/synth/swf_top.v --out build/signoff/metal_early

# The project's own checks on the revised layout and RTL.
METAL_CHECK_VARIABLES = SCAN_NETLIST=$(METAL_BUILD)/final/swf_top.v TARGETS_DEF=$(METAL_BUILD)/final/swf_top.def \
                        CHECKS_DIR=build/checks_metal RTL="$(METAL_RTL)"

.PHONY: metal-early metal-checks metal-check-scan-shift metal-check-four-state metal-check-targets \
        metal-check-sequencer

metal-checks: metal-check-scan-shift metal-check-four-state metal-check-targets metal-check-sequencer

metal-check-scan-shift metal-check-targets:
	$(MAKE) $(patsubst metal-%,%,$@) $(METAL_CHECK_VARIABLES)

metal-check-four-state: metal-sources
	$(MAKE) check-four-state $(METAL_CHECK_VARIABLES)

METAL_SEQUENCER_LOG := build/checks_metal/sequencer/simulation.log
metal-check-sequencer: metal-sources
	@mkdir -p $(dir $(METAL_SEQUENCER_LOG))
	@$(call simulate,swf_seq_tb,$(METAL_BUILD)/src/rtl/swf_seq.v $(METAL_BUILD)/src/rtl/swf_clock_gate.v \
	    tb/models/ICGx1_ASAP7_75t_L.v $(METAL_BUILD)/src/tb/swf_ref_model.sv \
	    $(METAL_BUILD)/src/tb/unit/swf_seq_tb.sv,+seed=1) > $(METAL_SEQUENCER_LOG) 2>&1; \
	    status=$$?; grep -v warning $(METAL_SEQUENCER_LOG) | tail -3; \
	    test $$status -eq 0 && test "$$(tail -1 $(METAL_SEQUENCER_LOG))" = "BENCH PASS"

# HAND-OFF VIEWS
include flow/views.mk

# The metal-only revision is the level handed off. Its views are committed in views/metal/.
METAL_VIEWS_VARIABLES = VIEWS_LEVEL=$(METAL_BUILD) VIEWS_DIR=build/views_metal VIEWS_COMMITTED=views/metal

.PHONY: metal-views metal-update-views metal-check-views metal-check-pin-order

metal-views metal-update-views metal-check-views metal-check-pin-order:
	$(MAKE) $(patsubst metal-%,%,$@) $(METAL_VIEWS_VARIABLES) CHECKS_DIR=build/checks_metal \
	    PIN_ORDER_LEF=views/metal/swf_top.lef

# FUNCTION CHECKS OF THE THREE LEVELS
# The bench, its gate-level runs, coverage and mutants of every level, each in its own folder.
# Each run renews its checks' figures in runs/signoff.csv.
FUNCTION_CHECKS := lock,design,bench,gatesim,coverage,mutants
FUNCTION_CORES ?= 5

.PHONY: function-checks function-base function-eco function-metal bench-times bench-times-table

function-checks: function-base function-eco function-metal

function-base: final
	signoff run signoff/swf.toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_CORES) --record \
	    --out build/signoff/function_base

function-eco: eco-built
	signoff run signoff/swf_eco.toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_CORES) --record \
	    --out build/signoff/function_eco

function-metal: eco-built
	$(MAKE) metal
	signoff run signoff/swf_metal.toml --only $(FUNCTION_CHECKS) -j $(FUNCTION_CORES) --record \
	    --out build/signoff/function_metal

# BENCH AT TWO PERIODS
# The revision's bench is timed at its own period and at 833 ps. The 833 ps runs use a stand-in
# configuration that differs from the revision's only in the two clock periods and the
# four-camera budget. Each period gets three bench checks and one gate-level check, the first
# at 909 ps being the revision's function checks above (make function-metal, which may run
# beside this), whose mutant check also gives each run's processor limit.
BENCH_TIMES := build/bench_times
STAND_IN := $(BENCH_TIMES)/swf_metal_833

$(STAND_IN).toml: signoff/swf_metal.toml signoff/swf_metal.limits.toml eco/metal_design.json
	@mkdir -p $(@D)
	sed -e 's/^period_ns = 0.909$$/period_ns = 0.833/' -e 's/^period_ns = 1.818$$/period_ns = 1.666/' \
	    -e 's/^max = 561$$/max = 612/' signoff/swf_metal.limits.toml > $(STAND_IN).limits.toml
	sed -e 's/_ns": 0.909/_ns": 0.833/' -e 's/_ns": 1.818/_ns": 1.666/' eco/metal_design.json > $(STAND_IN).json
	sed -e 's|"signoff/swf_metal.limits.toml"|"$(STAND_IN).limits.toml"|' \
	    -e 's|^design = "eco/metal_design.json"$$|design = "$(STAND_IN).json"|' signoff/swf_metal.toml > $@.new
	test "$$(grep -c -e '^period_ns = 0.833$$' -e '^period_ns = 1.666$$' -e '^max = 612$$' $(STAND_IN).limits.toml)" = 3
	test "$$(grep -c -e '_ns": 0.833' -e '_ns": 1.666' $(STAND_IN).json)" = 4
	test "$$(grep -c -e '$(STAND_IN)' $@.new)" = 2
	mv $@.new $@

bench-times: $(STAND_IN).toml metal-sources
	for pass in 1 2 3; do \
	    checks=$$(test $$pass = 1 && echo design,bench,gatesim || echo design,bench); \
	    signoff run $(STAND_IN).toml --only $$checks -j $(FUNCTION_CORES) --out $(BENCH_TIMES)/833_$$pass || exit 1; \
	    test $$pass = 1 || signoff run signoff/swf_metal.toml --only design,bench -j $(FUNCTION_CORES) \
	        --out $(BENCH_TIMES)/909_$$pass || exit 1; \
	done
	$(MAKE) bench-times-table

# The limits count the longest passing run of each name, also with +long and on the other
# levels' benches, whose function checks must have run. The table fails unless every limit in
# the revision's bench follows from these runs.
BENCH_LONG := metal_909=build/signoff/function_metal metal_833=$(BENCH_TIMES)/833_1 \
              base=build/signoff/function_base eco=build/signoff/function_eco

bench-times-table:
	for level in function_base function_eco function_metal; do \
	    test -f build/signoff/$$level/mutants/mutants.csv || \
	        { echo "bench-times: run make function-checks first" >&2; exit 1; }; \
	done
	for entry in $(BENCH_LONG); do \
	    mkdir -p $(BENCH_TIMES)/long_$${entry%%=*}; \
	    for command in $${entry#*=}/bench/run.*.log.cmd; do \
	        sh -c "$$(cat $$command) +long" > $(BENCH_TIMES)/long_$${entry%%=*}/$$(basename $$command .cmd) 2>&1 || exit 1; \
	    done; \
	done
	python3 scripts/bench_times.py --bench $(METAL_BUILD)/src/tb/swf_tb.sv --mutants build/signoff/function_metal \
	    --period 909 build/signoff/function_metal $(BENCH_TIMES)/909_2 $(BENCH_TIMES)/909_3 \
	    --period 833 $(BENCH_TIMES)/833_1 $(BENCH_TIMES)/833_2 $(BENCH_TIMES)/833_3 \
	    --long $(BENCH_TIMES)/long_metal_909 $(BENCH_TIMES)/long_metal_833 \
	    --also build/signoff/function_base/bench build/signoff/function_eco/bench \
	        $(BENCH_TIMES)/long_base $(BENCH_TIMES)/long_eco | tee $(BENCH_TIMES)/table.txt.new
	mv $(BENCH_TIMES)/table.txt.new $(BENCH_TIMES)/table.txt

# SPEED GRADE STUDY
include flow/speed_study.mk

clean:
	rm -rf $(BUILD)

FORCE:
