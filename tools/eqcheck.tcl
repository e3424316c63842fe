lassign $argv netlist stages work_dir
set rtl_files [lrange $argv 3 end]

# eqcheck refuses paths through a link and inputs in its own folder, so it runs in the real
# work folder with its inputs one level below.
set work_dir [file normalize $work_dir]
set input_dir $work_dir/in
file delete -force $input_dir
file mkdir $input_dir

# LIBRARIES
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
foreach macro {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
    lappend libs $lib_dir/$macro.lib
}

# REFERENCE
# The scan outputs exist in the RTL only as ports tied low, so they come off both designs.
set lib_words {}
foreach lib $libs {
    lappend lib_words --lib $lib
}
set parameters {}
if {[info exists env(LOOKAHEAD)]} {
    lappend parameters -G LOOKAHEAD=$env(LOOKAHEAD)
}
exec gatesyn ref --top swf_top {*}$parameters {*}$lib_words --remove-port scan_out --findings $input_dir/ref.found \
    -o $input_dir/ref.v {*}$rtl_files 2>@stderr

# Where the RTL leaves a value open (x, a read past an end, an undriven net, a full or parallel
# case), the netlist may take any value there, so the reference's x becomes a don't-care.
set channel [open $input_dir/ref.found]
set open_values [regexp -all -inline -line {^(?:x|undriven|full_case|parallel_case) .*$} [read $channel]]
close $channel
set golden_x free
if {[llength $open_values]} {
    set golden_x dont_care
    puts stderr "the RTL leaves values open, so its x is a don't-care: [join $open_values {; }]"
}

# CANDIDATE
# A placed DEF is first written out as Verilog by the layout tool.
if {[file extension $netlist] eq ".def"} {
    set platform $env(FLOW_HOME)/platforms/asap7
    set channel [open $work_dir/def_to_verilog.tcl w]
    puts $channel "read_lef $platform/lef/asap7_tech_1x_201209.lef"
    foreach vt {L R SL} {
        puts $channel "read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
    }
    foreach macro {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} {
        puts $channel "read_lef $platform/lef/$macro.lef"
    }
    puts $channel "read_def [file normalize $netlist]"
    puts $channel "write_verilog $work_dir/placed.v"
    close $channel
    exec laypnr -exit -no_splash $work_dir/def_to_verilog.tcl >& $work_dir/def_to_verilog.log
    set netlist $work_dir/placed.v
}

set channel [open $netlist]
set text [read $channel]
close $channel
set header_end [string first ";" $text [string first "module swf_top" $text]]
set header [string range $text 0 $header_end]
regsub {,\s*scan_out\s*\)} $header ")" header
regsub {scan_out\s*,\s*} $header "" header
set body [string range $text [expr {$header_end + 1}] end]
if {![regsub {output\s+\[15:0\]\s+scan_out\s*;} $body {wire [15:0] scan_out;} body]} {
    error "no scan_out output in $netlist"
}
set channel [open $input_dir/net.v w]
puts -nonewline $channel $header$body
close $channel

file copy $stages $input_dir/stages

# JOB
set quoted [lmap lib $libs { format '%s' $lib }]
set channel [open $work_dir/job.yaml w]
puts $channel "input_paths:"
puts $channel "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $channel "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $channel "verilog_design1_top: 'swf_top'"
puts $channel "verilog_design2_top: 'swf_top'"
puts $channel "liberty_files: \[[join $quoted {, }]\]"
puts $channel "mode: replace"
puts $channel "golden_x: $golden_x"
puts $channel "coarse_cells: true"
puts $channel "clock: \['clk', 'lite_clk'\]"
# Two related clocks need the pulse rule off. Glitches and the crossings are left to sign-off.
puts $channel "control_rule: off"
puts $channel "constants: {scan_en: 0}"
puts $channel "hints: \['in/stages'\]"
puts $channel "threads: 4"
puts $channel "budget_wall_s: 3600"
puts $channel "report_json: report.json"
puts $channel "log_file: eqcheck.log"
close $channel

# PROOF
# Only exit 0 is a pass: 1 is a difference, 2 no answer, 3 to 5 a refused input or a failed run.
cd $work_dir
if {[catch {exec eqcheck --config job.yaml >@stdout 2>@stderr} message options]} {
    set code [lindex [dict get $options -errorcode] end]
    puts stderr "eqcheck failed: $message"
    exit [expr {[string is integer -strict $code] && $code > 0 ? $code : 1}]
}
