include = ["signoff/swf.limits.toml", "signoff/swf_common.toml"]
design = "design.json"

[files]
synth = "build/swf/synth/swf_top.v"
def = "build/swf/final/swf_top.def"
gds = "build/swf/final/swf_top.gds"

# FAULTS OF THE PROJECT'S OWN CHECKS
[[fault]]
name = "scan_chain_cut"
build = "tclsh checks/scan_shift.tcl cut 5 build/swf/place/swf_top.v build/swf/final/swf_top.v"
command = "make check-scan-shift"
says = "broken"
needs = ["build/swf/place/swf_top.v"]

[[fault]]
name = "write_response_without_reset"
build = "sed -i '/response_valid <= 1.b0;/d' rtl/swf_regs.v"
command = "make check-four-state"
says = "s_axil_bvalid unknown"

[[fault]]
name = "signal_wire_on_m8"
build = "awk '/^NETS /{nets = 1} nets && !moved && sub(/ROUTED M[1-7] /, \"ROUTED M8 \") {moved = 1} {print}' build/swf/final/swf_top.def > build/swf/final/moved.def && mv build/swf/final/moved.def build/swf/final/swf_top.def"
command = "make check-targets"
says = "signal wiring above M7"
needs = ["build/swf/final/swf_top.def"]
