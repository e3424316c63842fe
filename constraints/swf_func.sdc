# CLOCKS
set core_period 909

create_clock -name clk -period $core_period [get_ports clk]
create_clock -name lite_clk -period [expr {2 * $core_period}] [get_ports lite_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The macros have a typical view only, so they are derated twice as much.
set macros [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# TEST CONTROLS
# Functional operation holds scan_en low, so every flop loads its data input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# Functional operation holds scan_mode low, so both resets pass through their synchronizers.
set_case_analysis 0 [get_ports scan_mode]

# RESETS
# The input delays only tie each reset port to its clock, so that no endpoint is left unconstrained. The bound below replaces them.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock lite_clk [get_ports lite_rst_n]

# Both reset ports are asynchronous and reach only the first stage of their synchronizers, so one core period bounds them.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n lite_rst_n}]
# A synchronizer's first stage resolves whatever arrives, so the reset ports need no hold check.
set_false_path -hold -from [get_ports {rst_n lite_rst_n}]

# PORTS
set scan_budget 360 ;# the scan ports only carry data in shift
source [file join [file dirname [info script]] swf_ports.sdc]
