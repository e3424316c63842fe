source [file join [file dirname [file normalize [info script]]] settings.tcl]
source [file join $flow_dir scan.tcl]
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_db [file join $build_dir pdn $design.odb]
read_sdc $sdc_file
source $rc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set out_dir [file join $build_dir place]
file mkdir $out_dir

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density \
    -pad_left $place_pad -pad_right $place_pad

# SCAN CHAINS
scan_stitch_chains

# PORT BUFFERS AND REPAIR
estimate_parasitics -placement
buffer_ports
repair_design

# SPARE CELLS
# Each group sits at the centre of the cells it may have to change, inputs tied low.
# Spare flops hang on the core clock and are left free to move, because the tree builder
# stops at a fixed flop.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set clock_net [[$block findBTerm clk] getNet]

foreach {group pattern} $spare_sites {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {[string match $pattern [string map {\\/ / . /} [$inst getName]]]} {
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {$count == 0} {
        error "spare cells: no cell matches $pattern"
    }
    set x [expr {round($sum_x / $count)}]
    set y [expr {round($sum_y / $count)}]

    set index 0
    foreach {cell number} $spare_cells {
        set master [$db findMaster $cell]
        for {set i 0} {$i < $number} {incr i} {
            set name spare_${group}_$index
            set inst [odb::dbInst_create $block $master $name]
            set tie [odb::dbInst_create $block $tie_master ${name}_tie]
            set tie_net [odb::dbNet_create $block ${name}_low]
            [$tie findITerm L] connect $tie_net
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect $clock_net
                } else {
                    $iterm connect $tie_net
                }
            }
            foreach spare [list $inst $tie] {
                $spare setLocation $x $y
                $spare setPlacementStatus PLACED
            }
            if {![string match SDFH* $cell]} {
                $inst setDoNotTouch 1
                $tie setDoNotTouch 1
            }
            incr index
        }
    }
    puts "spare cells: $index at [expr {$x / $dbu}] [expr {$y / $dbu}] for $pattern ($count cells)"
}
global_connect

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    > [file join $out_dir setup.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $out_dir electrical.rpt]

# IR ESTIMATE
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[dict exists $macro_power $master_name]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master_name]
    }
}
set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
foreach net {VDD VSS} {
    lassign [dict get $bump_origin $net] x0 y0
    set volts [expr {$net eq "VDD" ? $supply_volts : 0.0}]
    set source_file [file join $out_dir $net.vsrc]
    set handle [open $source_file w]
    for {set x $x0} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
        for {set y $y0} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
            foreach step $bump_points {
                set point_y [expr {$y + $step}]
                if {$point_y > $core_margin && $point_y < $die_height - $core_margin} {
                    puts $handle [format "%.3f,%.3f,%g,%g" $x $point_y $mesh_width $volts]
                }
            }
        }
    }
    close $handle
    analyze_power_grid -net $net -vsrc $source_file \
        -voltage_file [file join $out_dir $net.voltage.csv]
}

write_db [file join $out_dir $design.odb]
write_def [file join $out_dir $design.def]
write_verilog [file join $out_dir $design.v]
