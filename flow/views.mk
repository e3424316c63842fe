# HAND-OFF VIEWS
# VIEWS_LEVEL is the build folder of the level that is handed off, and VIEWS_DIR takes the
# views. The LEF and the Liberty models are committed in views/; `make update-views` copies the
# built ones there. The build never writes views/ itself, so that sign-off's comparison of the
# committed views with the built ones compares two different files.
VIEWS_LEVEL ?= build/eco
VIEWS_DIR ?= build/views
VIEWS_BASE ?= build/swf
VIEWS_CORNERS := SS TT FF
VIEWS_FINAL := $(VIEWS_LEVEL)/final
VIEWS_SDC := constraints/swf_func.sdc constraints/swf_shift.sdc constraints/swf_ports.sdc
VIEWS_ENV = VIEWS_LEVEL=$(VIEWS_LEVEL) VIEWS_DIR=$(VIEWS_DIR)

VIEWS_FILES := $(VIEWS_DIR)/swf_top.gds $(VIEWS_DIR)/swf_top.v $(VIEWS_DIR)/swf_top.lef \
               $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/swf_top_$(corner).lib \
                   $(VIEWS_DIR)/swf_top_$(corner).spef) \
               $(addprefix $(VIEWS_DIR)/sdc/,$(notdir $(VIEWS_SDC)))
VIEWS_COMMITTED ?= views
COMMITTED_VIEWS := $(VIEWS_COMMITTED)/swf_top.lef \
                   $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_COMMITTED)/swf_top_$(corner).lib)

.PHONY: views update-views check-views check-pin-order pin-table

views: $(VIEWS_FILES)

update-views: $(VIEWS_FILES)
	@mkdir -p $(VIEWS_COMMITTED)
	@for view in $(notdir $(COMMITTED_VIEWS)); do \
	    cmp -s $(VIEWS_DIR)/$$view $(VIEWS_COMMITTED)/$$view || cp $(VIEWS_DIR)/$$view $(VIEWS_COMMITTED)/$$view; \
	done

$(VIEWS_DIR)/inputs.sha: flow/views.tcl flow/settings.tcl $(VIEWS_SDC) FORCE
	$(content_stamp)

# TIMING MODELS AND PARASITICS
# Each corner is written in a session of its own, because with several corners loaded every
# model takes the slow corner's clock-to-output.
$(VIEWS_DIR)/swf_top_%.lib $(VIEWS_DIR)/swf_top_%.spef: $(VIEWS_FINAL)/swf_top.odb $(VIEWS_DIR)/inputs.sha
	$(VIEWS_ENV) VIEWS_CORNER=$* $(call run_layout,flow/views.tcl,$(VIEWS_DIR)/views_$*.log) \
	    > $(VIEWS_DIR)/views_$*.out 2>&1 || { tail -20 $(VIEWS_DIR)/views_$*.out; exit 1; }

# ABSTRACT
$(VIEWS_DIR)/swf_top.lef: $(VIEWS_FINAL)/swf_top.odb $(VIEWS_DIR)/inputs.sha
	$(VIEWS_ENV) VIEWS_ABSTRACT=1 $(call run_layout,flow/views.tcl,$(VIEWS_DIR)/abstract.log) \
	    > $(VIEWS_DIR)/abstract.out 2>&1 || { tail -20 $(VIEWS_DIR)/abstract.out; exit 1; }

# LAYOUT, NETLIST AND CONSTRAINTS
$(VIEWS_DIR)/swf_top.gds: $(VIEWS_FINAL)/swf_top.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/swf_top.v: $(VIEWS_FINAL)/swf_top.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# PIN TABLE
# The table in the integration notes is generated from the pin lists and the base's DEF, so
# that the handed-off LEF of the changed level is checked against the pins as the base placed them.
pin-table:
	tclsh scripts/pin_table.tcl $(VIEWS_BASE)/final/swf_top.def > doc/pins.rst.new
	mv doc/pins.rst.new doc/pins.rst

# CHECKS OF THE VIEWS
PIN_ORDER_LEF ?= views/swf_top.lef

check-pin-order:
	tclsh checks/pin_order.tcl doc/pins.rst $(PIN_ORDER_LEF)

check-views: $(filter %.lib %.spef,$(VIEWS_FILES))
	@mkdir -p $(CHECKS_DIR)/views
	@for corner in $(VIEWS_CORNERS); do \
	    $(VIEWS_ENV) VIEWS_CORNER=$$corner sta -no_splash -exit checks/views_timing.tcl \
	        > $(CHECKS_DIR)/views/timing_$$corner.log 2>&1; \
	    status=$$?; grep -v '^Warning' $(CHECKS_DIR)/views/timing_$$corner.log | grep '^views\|^ '; \
	    test $$status -eq 0 && grep -q "^views $$corner PASS" $(CHECKS_DIR)/views/timing_$$corner.log \
	        || exit 1; \
	done
