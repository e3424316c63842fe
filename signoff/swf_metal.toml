include = ["signoff/swf_metal.limits.toml", "signoff/swf_common.toml"]
design = "eco/metal_design.json"

[files]
synth = "build/metal/synth/swf_top.v"
def = "build/metal/final/swf_top.def"
gds = "build/metal/final/swf_top.gds"

# METAL-ONLY REVISION
# The revision starts from the late change's final layout and changes only wires, vias and the
# connections of free spares. Every cell and filler keeps its master and place.
[frozen]
start = "build/eco/final/swf_top.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only revision keeps the base layers of the late change's layout, its pin shapes, pin order and outline"

# SEQUENCER BENCH
# As at the late change, the sequencer's own bench runs in the coverage and mutant checks.
[[extra_bench]]
top = "swf_seq_tb"
files = ["build/metal/src/tb/swf_ref_model.sv", "build/metal/src/tb/unit/swf_seq_tb.sv"]
plusargs = ["+seed=1"]

# GOALS OF THE REVISION
# A metal-only change adds, removes, moves and resizes nothing. The nets rerouted are those of
# the changed pins, the spares' inputs and outputs and the ties they leave, about 30 for the
# twelve endpoints of the patch.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60

# FAULTS OF THE PROJECT'S OWN CHECKS
[[fault]]
name = "scan_chain_cut"
build = "tclsh checks/scan_shift.tcl cut 5 build/metal/final/swf_top.v"
command = "make metal-check-scan-shift"
says = "broken"
needs = ["build/metal/final/swf_top.v"]

[[fault]]
name = "write_response_without_reset"
build = "sed -i '/response_valid <= 1.b0;/d' build/metal/src/rtl/swf_regs.v"
command = "make metal-check-four-state"
says = "s_axil_bvalid unknown"
needs = ["build/metal/src/rtl/swf_regs.v"]

[[fault]]
name = "signal_wire_on_m8"
build = "awk '/^NETS /{nets = 1} nets && !moved && sub(/ROUTED M[1-7] /, \"ROUTED M8 \") {moved = 1} {print}' build/metal/final/swf_top.def > build/metal/final/moved.def && mv build/metal/final/moved.def build/metal/final/swf_top.def"
command = "make metal-check-targets"
says = "signal wiring above M7"
needs = ["build/metal/final/swf_top.def"]

[[fault]]
name = "filler_moved_by_the_stage"
build = "echo 'set moved [lindex [[ord::get_db_block] getInsts] end]; $moved setLocation [expr {[lindex [$moved getLocation] 0] + 216}] [lindex [$moved getLocation] 1]' >> build/metal/route/edits.tcl"
command = "make metal-route-only"
says = "the base layers changed"
needs = ["build/metal/route/edits.tcl", "build/eco/final/swf_top.odb"]

# HAND-OFF VIEWS
# The committed views of the level handed off must equal those built from its final layout.
[[rebuilt]]
committed = "views/metal/swf_top.lef"
built = "build/views_metal/swf_top.lef"

[[rebuilt]]
committed = "views/metal/swf_top_SS.lib"
built = "build/views_metal/swf_top_SS.lib"

[[rebuilt]]
committed = "views/metal/swf_top_TT.lib"
built = "build/views_metal/swf_top_TT.lib"

[[rebuilt]]
committed = "views/metal/swf_top_FF.lib"
built = "build/views_metal/swf_top_FF.lib"
