include = ["signoff/swf_eco.limits.toml", "signoff/swf_common.toml"]
design = "eco/design.json"

[files]
synth = "build/eco/synth/swf_top.v"
def = "build/eco/final/swf_top.def"
gds = "build/eco/final/swf_top.gds"

# CHANGE ON THE CLOSED BASE
# The change starts from the base's final layout. Only outline and pins are held whole, because
# the patch rewires the aligner, sequencer and predictor cones and their repair moves some cells.
[frozen]
start = "build/swf/final/swf_top.def"
keep = ["outline", "pins", "pin_order"]
reason = "the late change keeps the base die, core, pin shapes and pin order, as the requirements ask"

# SEQUENCER BENCH
# The bank columns that a beat reads show at the ports only where an extra read holds off a drain
# that a later window waits for, which the design's bench checks below the picture. A bench of
# the sequencer alone checks every beat's reads against the row read rules. Sign-off runs it in
# the coverage and mutant checks, but draws the mutants in the flattened top, which this bench
# does not instantiate, so it kills none of them there; `make eco-check-sequencer` runs it on
# the unit.
[[extra_bench]]
top = "swf_seq_tb"
files = ["build/eco/src/tb/swf_ref_model.sv", "build/eco/src/tb/unit/swf_seq_tb.sv"]
plusargs = ["+seed=1"]

# GOALS OF THE CHANGE
# Set from the plan before the first change run: about 300 flops and 2,500 cells of new cones with
# their repair buffers, legalization moves near the new cells only, and the nets of the changed
# cones with their neighbours rerouted.
[[goal]]
figure = "cells_added"
max = 4000

[[goal]]
figure = "cells_moved"
max = 1500

[[goal]]
figure = "nets_rerouted"
max = 8000

# FAULTS OF THE PROJECT'S OWN CHECKS
[[fault]]
name = "scan_chain_cut"
build = "tclsh checks/scan_shift.tcl cut 5 build/eco/final/swf_top.v"
command = "make eco-check-scan-shift"
says = "broken"
needs = ["build/eco/final/swf_top.v"]

[[fault]]
name = "write_response_without_reset"
build = "sed -i '/response_valid <= 1.b0;/d' build/eco/src/rtl/swf_regs.v"
command = "make eco-check-four-state"
says = "s_axil_bvalid unknown"
needs = ["build/eco/src/rtl/swf_regs.v"]

[[fault]]
name = "signal_wire_on_m8"
build = "awk '/^NETS /{nets = 1} nets && !moved && sub(/ROUTED M[1-7] /, \"ROUTED M8 \") {moved = 1} {print}' build/eco/final/swf_top.def > build/eco/final/moved.def && mv build/eco/final/moved.def build/eco/final/swf_top.def"
command = "make eco-check-targets"
says = "signal wiring above M7"
needs = ["build/eco/final/swf_top.def"]

# HAND-OFF VIEWS
# The committed views must equal those that make views builds from this level's final layout.
[[rebuilt]]
committed = "views/swf_top.lef"
built = "build/views/swf_top.lef"

[[rebuilt]]
committed = "views/swf_top_SS.lib"
built = "build/views/swf_top_SS.lib"

[[rebuilt]]
committed = "views/swf_top_TT.lib"
built = "build/views/swf_top_TT.lib"

[[rebuilt]]
committed = "views/swf_top_FF.lib"
built = "build/views/swf_top_FF.lib"
