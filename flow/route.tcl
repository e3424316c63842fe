source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $threads

# LIBRARIES
# Hold is repaired at both corners, as in the clock tree stage.
set fast_libs {}
foreach lib $slow_libs {
    if {[string match *fake* $lib]} {
        lappend fast_libs $lib
    } else {
        lappend fast_libs [string map {_SS_ _FF_} $lib]
    }
}

define_corners slow fast
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db [file join $build_dir cts $design.odb]
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_file
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set out_dir [file join $build_dir route]
file mkdir $out_dir
set block [ord::get_db_block]

# GLOBAL ROUTE
# The only overflow at the stock 0.25 lay over the refill buffers, where the m_axi_rdata wires
# run west to their registers and M6 is the only horizontal layer left. M6 keeps all its tracks
# and M7 nearly all. M2 to M5 are below a third full everywhere, so they keep a fifth in reserve.
set route_adjustments {M2-M5 0.20 M6 0.0 M7 0.05}
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The router accepts overflow on gcell edges that still have free tracks, so the stage stops on
# any entry in the congestion report.
proc stop_on_overflow {report} {
    if {[file exists $report] && [file size $report] > 0} {
        error "global route left overflow, see $report"
    }
}

set congestion_report [file join $out_dir congestion.rpt]
file delete $congestion_report
global_route -congestion_report_file $congestion_report -verbose
stop_on_overflow $congestion_report
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON GLOBAL ROUTES
# Hold is repaired to 10 ps on global-route parasitics. At 3 ps, scan links between neighbouring
# flops on different gated branches, bank write data and a few request inputs came out at 2.4 to
# 7 ps at the fast corner after extraction, which leaves an ECO's rerouting no room.
set route_setup_margin 10
set route_hold_margin 10
global_route -start_incremental
repair_design

# The scan enable tree is repaired again on global routes with its case analysis lifted, because
# its long branches to the register block's gates came out 4% over the slew limit at sign-off.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
check_placement
set congestion_report [file join $out_dir congestion_repaired.rpt]
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
stop_on_overflow $congestion_report
estimate_parasitics -global_routing

set report [file join $out_dir global_timing.rpt]
file delete $report
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -format end -group_path_count 1 >> $report
    report_checks -path_delay min -scenes $corner -format end -group_path_count 1 >> $report
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded >> $report
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# ANTENNAS
# The ASAP7 technology LEF states no antenna rules, so the check finds nothing here.
if {[check_antennas -report_file [file join $out_dir antenna.rpt]] > 0} {
    repair_antennas -ratio_margin 30
    check_antennas -report_file [file join $out_dir antenna_repaired.rpt]
}

# DETAILED ROUTE
detailed_route -output_drc [file join $out_dir drc.rpt] \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1

write_db [file join $out_dir $design.odb]
write_def [file join $out_dir $design.def]
