source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $threads

# Setup of the final layout at one trial period, on sign-off's slow parasitics.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_db [file join $build_dir final $design.odb]
read_spef $::env(SWF_STUDY_SPEF)
set ::clock_tree_built 1
read_sdc $sdc_file

set out_dir [file normalize $::env(SWF_STUDY_OUT)]
file mkdir $out_dir
set worst_count 20
set study_ports {win_ready m_axi_arready}

proc name_of {object} {
    if {$object eq "" || $object eq "NULL"} {
        return -
    }
    return [get_full_name $object]
}

# PARASITICS
# The extraction leaves out drivers whose net has no load (free spares, unused inputs). Any
# other driver without parasitics would be timed on a bare pin, so it stops the run.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
        set pin [get_ports $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        error "$name drives loads but has no parasitics"
    }
    incr unannotated
}

# ENDPOINTS
# One path for each endpoint, the worst, so the list holds each endpoint once. A run at a longer
# period lists those within the difference, which would fail at the shorter one.
set margin 0.0
if {[info exists ::env(SWF_STUDY_MARGIN)]} {
    set margin $::env(SWF_STUDY_MARGIN)
}
set ends [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1 \
    -slack_max $margin]
set rows {}
foreach path $ends {
    set slack [get_property $path slack]
    if {$slack >= $margin} {
        continue
    }
    lappend rows [list $slack [name_of [get_property $path endpoint]] \
        [name_of [get_property $path startpoint]] \
        [name_of [get_property $path startpoint_clock]] \
        [name_of [get_property $path endpoint_clock]]]
}
set rows [lsort -real -index 0 $rows]
set failing {}
foreach row $rows {
    if {[lindex $row 0] < 0} {
        lappend failing $row
    }
}
set out [open [file join $out_dir endpoints.tsv] w]
puts $out "slack\tendpoint\tstartpoint\tlaunch\tcapture"
foreach row $rows {
    lassign $row slack endpoint startpoint launch capture
    puts $out [format "%.2f\t%s\t%s\t%s\t%s" $slack $endpoint $startpoint $launch $capture]
}
close $out

# WORST PATHS
set report [file join $out_dir worst_paths.rpt]
close [open $report w]
foreach row [lrange $failing 0 [expr {$worst_count - 1}]] {
    set endpoint [lindex $row 1]
    set target [get_pins -quiet $endpoint]
    if {[llength $target] == 0} {
        set target [get_ports $endpoint]
    }
    report_checks -path_delay max -to $target -format full -fields {input_pins fanout cap slew} \
        -digits 2 -no_line_splits >> $report
}

# PORT PATHS
foreach port $study_ports {
    set out [open [file join $out_dir port_$port.tsv] w]
    puts $out "slack\tendpoint\tcapture"
    set paths [find_timing_paths -path_delay max -from [get_ports $port] \
        -group_path_count 10000000 -endpoint_path_count 1]
    foreach path $paths {
        puts $out [format "%.2f\t%s\t%s" [get_property $path slack] \
            [name_of [get_property $path endpoint]] [name_of [get_property $path endpoint_clock]]]
    }
    close $out
    report_checks -path_delay max -from [get_ports $port] -format full \
        -fields {input_pins fanout cap slew} -digits 2 -no_line_splits > [file join $out_dir port_$port.rpt]
}

# SUMMARY
# Written last, so that its presence means that every report above is complete.
set out [open [file join $out_dir summary.txt] w]
foreach clock [lsort [lmap item [all_clocks] {get_full_name $item}]] {
    puts $out [format "period %s %.1f" $clock [get_property [get_clocks $clock] period]]
}
puts $out [format "setup_wns %.2f" [sta::worst_slack -max]]
puts $out [format "setup_tns %.2f" [sta::total_negative_slack -max]]
puts $out "failing_endpoints [llength $failing]"
puts $out "listed_below $margin"
puts $out "unloaded_drivers_without_parasitics $unannotated"
close $out
