# The layout tools repeat a run exactly only at the same thread count, so it is fixed here.
THREADS ?= 8

# SYNTHESIS
# $(call synthesize,OUT_DIR,SDC,RTL_FILES) writes OUT_DIR/swf_top.v, the stages for the
# equivalence check, reports and OUT_DIR/unit_cells.txt. LOOKAHEAD in the environment
# overrides the parameter for trial runs.
define synthesize
mkdir -p $(1)
gatesyn tools/synth.tcl $(1) $(2) $(3) 2> $(1)/synth.log || { tail -20 $(1)/synth.log; exit 1; }
tclsh scripts/unit_cells.tcl $(1)/swf_top.v > $(1)/unit_cells.txt
endef

# PLACE AND ROUTE
# $(call run_layout,SCRIPT,LOG) runs one Tcl script of OpenROAD commands.
run_layout = laypnr -exit -no_splash -threads $(THREADS) -log $(2) $(1)

# SIMULATION
# $(call simulate,TOP,FILES,PLUSARGS) compiles and runs in four states.
simulate = poppy sim --threads $(THREADS) --top $(1) $(2) $(3)

# EQUIVALENCE
# $(call check_equivalence,NETLIST,STAGES,WORK_DIR,RTL_FILES) proves a netlist or placed DEF
# with scan against the RTL. Only exit 0 passes.
check_equivalence = tclsh tools/eqcheck.tcl $(1) $(2) $(3) $(4)
