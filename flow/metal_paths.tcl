source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $threads

# Paths of the revision at one corner, on sign-off's extracted parasitics, for the run record.
set corner $::env(SWF_PATHS_CORNER)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $slow_libs {
    if {![string match *fake* $lib]} {
        set lib [string map [list _SS_ _${corner}_] $lib]
    }
    read_liberty $lib
}
read_db [file join $build_dir final $design.odb]
read_spef $::env(SWF_PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $sdc_file

set out_dir [file join $build_dir paths]
file mkdir $out_dir
set side [expr {$corner eq "FF" ? "min" : "max"}]
set report [file join $out_dir ${corner}.rpt]

# CHANGED ENDPOINTS
set ends [get_pins {u_regs.s_axil_rdata[0]$_DFF_P_/D u_regs.s_axil_rdata[1]$_DFF_P_/D
    u_seq.west_columns*/D u_seq.clamped_row*/D}]
set out [open $report w]
puts $out "worst $side slack at $corner: [format %.1f [sta::worst_slack -$side]] ps"
foreach pin [lsort [lmap end $ends {get_full_name $end}]] {
    set path [lindex [find_timing_paths -path_delay $side -to [get_pins $pin]] 0]
    puts $out [format "%-40s %8.1f ps  from %s" $pin [get_property $path slack] \
        [get_full_name [get_property $path startpoint]]]
}
close $out

# PATHS THROUGH THE SPARES
set out [open $report a]
foreach net [lsort [lmap item [get_nets metal_net_*] {get_full_name $item}]] {
    set path [lindex [find_timing_paths -path_delay $side -through [get_nets $net]] 0]
    puts $out [format "%-40s %8.1f ps  to %s" $net [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
}
close $out
report_checks -path_delay $side -through [get_nets metal_net_*] -format full_clock_expanded \
    -fields {fanout cap slew} >> $report
report_checks -path_delay $side -format full_clock_expanded >> $report
