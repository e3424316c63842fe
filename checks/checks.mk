# PROJECT CHECKS
# The layout checks read the final layout once routing has written it, and the placed one
# until then.
CHECKS_DIR := build/checks
CHECKS_PLATFORM := $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
MACRO_MODELS := $(CHECKS_PLATFORM)/verilog/fakeram_256x64.v macros/fakeregfile_64x64.v \
                macros/fakeregfile_128x64.v
KIT_CELL_MODELS := tb/models/ICGx1_ASAP7_75t_L.v tb/models/INVx1_ASAP7_75t_L.v \
                   tb/models/AO22x1_ASAP7_75t_L.v
SCAN_NETLIST ?= $(firstword $(wildcard build/swf/final/swf_top.v) build/swf/place/swf_top.v)
TARGETS_DEF ?= $(firstword $(wildcard build/swf/final/swf_top.def) build/swf/place/swf_top.def)

# The SRAM model warns at every access with an unknown address, which is normal in both
# simulations, so those lines are left out of the printed log.
define print_log
status=$$?; grep -v ' in fakeram_256x64$$' $(1); test $$status -eq 0 && grep -q '$(2)' $(1)
endef

.PHONY: checks check-scan-shift check-four-state check-targets

checks: check-scan-shift check-four-state check-targets

# SCAN SHIFT
check-scan-shift:
	@mkdir -p $(CHECKS_DIR)/scan_shift
	tclsh checks/scan_shift.tcl prepare $(SCAN_NETLIST) $(CHECKS_DIR)/scan_shift $(MACRO_MODELS)
	@$(call simulate,scan_shift_tb,$(CHECKS_DIR)/scan_shift/scan_chains.sv checks/scan_shift.sv \
	    $(CHECKS_DIR)/scan_shift/cells.v $(SCAN_NETLIST) $(MACRO_MODELS)) \
	    > $(CHECKS_DIR)/scan_shift/simulation.log 2>&1; \
	    $(call print_log,$(CHECKS_DIR)/scan_shift/simulation.log,^scan shift PASS)

# FOUR-STATE RESET
check-four-state:
	@mkdir -p $(CHECKS_DIR)/four_state
	@$(call simulate,four_state_tb,$(RTL) $(MACRO_MODELS) $(KIT_CELL_MODELS) checks/four_state.sv) \
	    > $(CHECKS_DIR)/four_state/simulation.log 2>&1; \
	    $(call print_log,$(CHECKS_DIR)/four_state/simulation.log,^four state PASS)

# TARGETS
check-targets:
	@mkdir -p $(CHECKS_DIR)/targets
	@SWF_TARGETS_DEF=$(TARGETS_DEF) openroad -no_splash -exit checks/targets.tcl \
	    > $(CHECKS_DIR)/targets/targets.log 2>&1; \
	    status=$$?; grep -v '^\[INFO' $(CHECKS_DIR)/targets/targets.log; \
	    test $$status -eq 0 && grep -q '^targets: all 4 met' $(CHECKS_DIR)/targets/targets.log
