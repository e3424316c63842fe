source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $threads

# LIBRARIES
# Setup is repaired at the slow corner and hold at both, so the fast corner is loaded too.
# The macros have only a typical view, which serves both corners.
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
read_db [file join $build_dir place $design.odb]
read_sdc $sdc_file
source $rc_file
# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5, which has 19.
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set out_dir [file join $build_dir cts]
file mkdir $out_dir
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# MACRO CLOCK PINS
# The tree builder gives macros a branch of their own that is balanced against nothing.
# Their clock pins are taken off the clock before the tree is built and hung on it afterwards.
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $clock_net} {
            lappend macro_clock_pins $iterm
            $iterm disconnect
        }
    }
}
puts "macro clock pins: [llength $macro_clock_pins] taken off clk"

# CLOCK TREE
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
report_cts -out_file [file join $out_dir cts.rpt]
set ::clock_tree_built 1
estimate_parasitics -placement

# MACRO CLOCK TAPS
# Each macro gets a clock buffer of its own beside its clock pins, fed from the ungated net of the
# register tree that lets it arrive closest to macro_advance ahead of the mean register arrival.
# The 50 ps input hold of the macros then needs few buffers, and their read paths gain the same
# time. A macro clock pin loads 25 fF, so it never hangs on a tree net directly. Distance to the
# tap is priced at tap_cost ps/um, because that wire runs through the bank channels.
set macro_advance 60.0
set macro_buffer BUFx6f_ASAP7_75t_L
set macro_buffer_delay 40.0
set tap_cost 0.3
set target [expr {[mean_clock_arrival clk slow] - $macro_advance}]

set ungated_nets {}
set frontier [list $clock_net]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        lappend ungated_nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set out [$inst getFirstOutput]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                lappend next [$out getNet]
            }
        }
    }
    set frontier $next
}

set taps {}
foreach net $ungated_nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set arrival [get_property [get_pins [$driver getName]] arrival_max_rise]
    set points {}
    foreach iterm [$net getITerms] {
        lappend points [lrange [$iterm getAvgXY] 1 2]
    }
    lappend taps [list $net $arrival $points]
}

set macro_pins {}
foreach iterm $macro_clock_pins {
    dict lappend macro_pins [$iterm getInst] $iterm
}
set index 0
dict for {inst iterms} $macro_pins {
    lassign [lrange [[lindex $iterms 0] getAvgXY] 1 2] pin_x pin_y
    set box [$inst getBBox]
    set outward [expr {$pin_x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
    set buffer_x [expr {$pin_x / $dbu + $outward * ($macro_halo + 0.5)}]
    set buffer_y [expr {$pin_y / $dbu}]

    # A register file has two clock pins, which slow its buffer by about 15 ps.
    set buffer_delay [expr {$macro_buffer_delay + 15.0 * ([llength $iterms] - 1)}]
    set best_cost 1e9
    foreach tap $taps {
        lassign $tap net arrival points
        set distance 1e9
        foreach point $points {
            lassign $point x y
            set distance [expr {min($distance, abs($x / $dbu - $buffer_x) + abs($y / $dbu - $buffer_y))}]
        }
        set cost [expr {abs($arrival + $buffer_delay - $target) + $tap_cost * $distance}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best_net $net
            set best_distance $distance
            set best_arrival $arrival
        }
    }

    set pins {}
    foreach iterm $iterms {
        $iterm connect $best_net
        lappend pins [get_pins [$iterm getName]]
    }
    insert_buffer -buffer_cell $macro_buffer -load_pins $pins \
        -location [list $buffer_x $buffer_y] \
        -buffer_name macro_clock_$index -net_name macro_clock_$index
    incr index
    puts [format "macro clock tap: %s on %s, %.1f ps, %.1f um" [$inst getName] \
        [$best_net getName] $best_arrival $best_distance]
}
detailed_placement
estimate_parasitics -placement

# TREE BALANCE
# lite_clk has a smaller tree than clk. Buffers at its root delay it until both trees end
# within balance_tolerance at the slow corner, because the SoC aligns the two at the ports.
set balance_tolerance 8.0
set port_box [[$block findBTerm lite_clk] getBBox]
set port_x [expr {[$port_box xMin] / $dbu}]
set port_y [expr {[$port_box yMax] / $dbu + 2.0}]
set balance_buffers 0
set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival lite_clk slow]}]
while {$gap >= $balance_tolerance && $balance_buffers < 12} {
    set root_net [[$block findBTerm lite_clk] getNet]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$root_net getName] \
        -buffer_name lite_clk_delay -net_name lite_clk_delayed \
        -location [list $port_x $port_y]
    incr balance_buffers
    estimate_parasitics -placement
    set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival lite_clk slow]}]
}
puts [format "tree balance: %d buffers on lite_clk, which ends %.1f ps ahead of clk" $balance_buffers $gap]

# SCAN ENABLE TREE
# Repair passes over nets held by case analysis, and the functional constraints hold scan_en, so
# its tree is repaired with that lifted. Its slew counts in both modes, and the margin covers
# what routing adds to the long branches.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10

# PORT BUDGETS AND REPAIR
# The port delays count from the mean register arrival, so the constraints are read again on the tree.
read_sdc $sdc_file
estimate_parasitics -placement
repair_design
set cts_setup_margin 20
set cts_hold_margin 8
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
proc rise_arrival {pin corner clock} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late
    expr {($early + $late) / 2}
}

set report [open [file join $out_dir clock.rpt] w]
foreach clock {clk lite_clk} {
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
            continue
        }
        lappend pins $pin
    }
    foreach corner {slow fast} {
        set times [lsort -real [lmap pin $pins {rise_arrival $pin $corner $clock}]]
        set count [llength $times]
        puts $report [format "%s %s: %d registers from %.1f to %.1f ps, mean %.1f ps, 1%% to 99%% %.1f to %.1f ps" \
            $clock $corner $count [lindex $times 0] [lindex $times end] \
            [expr {[tcl::mathop::+ {*}$times] / $count}] \
            [lindex $times [expr {$count / 100}]] [lindex $times [expr {$count * 99 / 100}]]]
    }
}
foreach corner {slow fast} {
    set core_mean [mean_clock_arrival clk $corner]
    puts $report [format "%s: macro clock pins against the mean register arrival on clk" $corner]
    foreach iterm $macro_clock_pins {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set arrival [rise_arrival [get_pins $name] $corner clk]
        puts $report [format "  %-40s %7.1f ps, %6.1f ps ahead" $name $arrival [expr {$core_mean - $arrival}]]
    }
}
close $report
report_clock_skew >> [file join $out_dir clock.rpt]
report_clock_skew -hold >> [file join $out_dir clock.rpt]

set report [file join $out_dir timing.rpt]
file delete $report
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -format end -group_path_count 1 >> $report
    report_checks -path_delay min -scenes $corner -format end -group_path_count 1 >> $report
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout} >> $report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $out_dir electrical.rpt]
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

write_db [file join $out_dir $design.odb]
write_def [file join $out_dir $design.def]
