set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

set_thread_count 4

# LIBRARIES
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}

set macros {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# CELLS
# Every flop must have a scan twin, because the scan step turns each DFFHQNx* into SDFHx*. So the
# flops with Q, a falling edge or an asynchronous set or reset are barred, and so are the latches
# and the scan flops themselves. The fractional drive cells are barred as in the platform.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# DESIGN
set parameters {}
if {[info exists env(LOOKAHEAD)]} {
    lappend parameters -parameter LOOKAHEAD=$env(LOOKAHEAD)
}
read_rtl -top swf_top {*}$parameters $rtl_files

# Registers keep their names and polarity, equal and constant ones included, so that the netlist
# pairs register by register with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay apart only in the names of their cells, for the count by unit and for placement.
set_keep_hierarchy -all -across

# The synchronizers keep their borders, so that no logic merges into or between their stages.
set_keep_hierarchy swf_reset_sync swf_sync

read_sdc -read_dir /opt/signoff $sdc_file

# Synthesis drops a clock gate whose enable is constant, and every gate of the RTL must stay.
set_dont_touch [get_cells -hierarchical *u_icg]

# The reset bypass cells keep the raw reset away from the logic behind them.
set_dont_touch [get_cells -hierarchical {*u_bypass *u_mode}]

synthesize -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record -flat $out_dir/registers.tsv

write_netlist -flat -paths $out_dir/swf_top.v
