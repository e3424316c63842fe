source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $threads

# LIBRARIES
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
set out_dir [file join $build_dir route]
read_db [file join $out_dir $design.odb]
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_file
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# REMAINING MISSES
set route_adjustments {M2-M5 0.20 M6 0.0 M7 0.05}
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
estimate_parasitics -global_routing
set setup_first [sta::worst_slack -max -scene slow]
set hold_first [sta::worst_slack -min -scene fast]
set record [open [file join $out_dir eco_record.txt] a]
if {$setup_first >= 0.0 && $hold_first >= 0.0} {
    puts $record [format "second round         not needed (setup %.1f ps, hold %.1f ps)" $setup_first $hold_first]
    close $record
    puts "eco: no misses left, the routed database stands"
    exit
}

# BASE STATE
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]"
    }
    return [lsort $pins]
}

foreach inst [$block getInsts] {
    set base_master([$inst getName]) [[$inst getMaster] getName]
    set base_location([$inst getName]) [$inst getLocation]
}
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set base_pins([$net getName]) [net_pins $net]
    }
}
file copy -force [file join $out_dir $design.odb] [file join $out_dir first_round.odb]

# Hold is mended by a buffer ahead of each end under the margin, a few passes over. Ends that
# the change reached get the full margin, and the others only a buffer when they miss. The
# repair command would also pad every base end under the margin, some 1,900 buffers on paths
# that the change never touched, and so runs only for misses left over.
proc touched_end {pin} {
    global base_master base_pins
    set iterm [sta::sta_to_db_pin $pin]
    if {![string match *dbITerm $iterm] || [$iterm getNet] eq "NULL" ||
        ![info exists base_master([[$iterm getInst] getName])]} {
        return 1
    }
    set net [$iterm getNet]
    if {![info exists base_pins([$net getName])]} {
        return 1
    }
    expr {$base_pins([$net getName]) ne [net_pins $net]}
}

proc pad_hold_ends {margin passes} {
    set count 0
    for {set pass 0} {$pass < $passes} {incr pass} {
        set ends [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
            -slack_max $margin]
        set padded 0
        foreach end $ends {
            set pin [get_property $end endpoint]
            if {[get_property $end slack] >= 0.0 && ![touched_end $pin]} {
                continue
            }
            if {![catch {insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
                    -buffer_name eco_hold -net_name eco_hold_net}]} {
                incr count
                incr padded
            }
        }
        if {!$padded} {
            break
        }
        estimate_parasitics -global_routing
    }
    return $count
}

# REPAIR
# The margins are those of the routing stage. Unlike the first round, the repair may size,
# buffer and move any cell on a failing path, but swaps no pins and so rebuilds no logic.
set route_setup_margin 10
set route_hold_margin 10
if {$setup_first < 0.0} {
    repair_timing -setup -setup_margin $route_setup_margin -skip_pin_swap
}
pad_hold_ends $route_hold_margin 8
if {[sta::worst_slack -min -scene fast] < 0.0} {
    repair_timing -hold -hold_margin 0
}

# Untouched cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists base_master($name)] && $base_master($name) eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# WIRES
set rerouted 0
foreach net [$block getNets] {
    set name [$net getName]
    if {![info exists base_pins($name)]} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr rerouted
    } elseif {$base_pins($name) ne [net_pins $net]} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
global_route -end_incremental

# DETAILED ROUTE
# A route on an edited database can stop with DRT-1231 on a pin without access, also on nets
# the stage did not touch. Those nets lose their wires and the route runs once more.
proc route_details {out_dir signal_layers} {
    detailed_route -output_drc [file join $out_dir drc_second.rpt] \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1] \
        -verbose 1
}

if {[catch {route_details $out_dir $signal_layers} message]} {
    if {![string match *DRT-1231* $message]} {
        error $message
    }
    set blocked 0
    foreach word [regexp -all -inline {\S+} $message] {
        set word [string trim $word ".,;:'\"()"]
        set net [$block findNet $word]
        if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> name pin]} {
            set inst [$block findInst $name]
            if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
                set net [[$inst findITerm $pin] getNet]
            }
        }
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr blocked
        }
    }
    puts "eco: DRT-1231, wires of $blocked nets removed, routing again"
    incr rerouted $blocked
    route_details $out_dir $signal_layers
}
for {set call 0} {$call < 2 && [file size [file join $out_dir drc_second.rpt]] > 0} {incr call} {
    route_details $out_dir $signal_layers
}

# RECORD
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists base_master($name)]} {
        incr added
    } elseif {$base_master($name) ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {$base_location($name) ne [$inst getLocation]} {
        incr moved
    }
}
estimate_parasitics -global_routing
foreach channel [list stdout $record] {
    puts $channel "second round"
    puts $channel "    cells added $added, resized $resized, moved $moved, nets rerouted $rerouted"
    puts $channel [format "    setup WNS at slow %.1f ps (first round %.1f)" \
        [sta::worst_slack -max -scene slow] $setup_first]
    puts $channel [format "    worst hold at fast %.1f ps (first round %.1f)" \
        [sta::worst_slack -min -scene fast] $hold_first]
}
close $record

write_db [file join $out_dir $design.odb]
