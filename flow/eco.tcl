source [file join [file dirname [file normalize [info script]]] settings.tcl]
source [file join $flow_dir scan.tcl]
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
if {[info exists ::env(SWF_ECO_BASE)]} {
    set base_db $::env(SWF_ECO_BASE)
} else {
    set base_db [file join $root_dir build swf final $design.odb]
}
read_db $base_db
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_file
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set out_dir [file join $build_dir route]
file mkdir $out_dir
source [file join $out_dir edits.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

remove_fillers

# BASE STATE
# Masters, places and pin lists of the base are kept to tell later what the stage changed.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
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

set setup_before [sta::worst_slack -max -scene slow]

# The layer adjustments of the routing stage hold here too, or the incremental routes overflow
# where the base routed clean.
set route_adjustments {M2-M5 0.20 M6 0.0 M7 0.05}
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# HELPERS
proc find_instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the layout"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [new_name eco_net]]
        $iterm connect $net
    }
    return $net
}

proc new_name {prefix} {
    global name_count
    incr name_count($prefix)
    return ${prefix}_$name_count($prefix)
}

proc family {master_name} {
    if {[regexp {^(.+?)x(\d+p\d+|p\d+|\d+)f?_ASAP7_75t_(L|R|SL)$} $master_name -> family]} {
        return $family
    }
    return $master_name
}

proc is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The net that takes new loads of an input port is the output of its port buffer, if it has one.
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "eco: no port $name"
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        set out [[[lindex $loads 0] getInst] getFirstOutput]
        if {[$out getNet] ne "NULL"} {
            return [$out getNet]
        }
    }
    return $net
}

set seed_nets {}
set added_cells {}
set removed_count 0

# REMOVED REGISTERS
# Each leaves its scan chain, whose next element takes over the flop's scan input net.
proc scan_successors {net} {
    set result {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            lappend result $iterm
        } elseif {[is_buffer $inst] || [string match INV* [[$inst getMaster] getName]]} {
            set out [[$inst getFirstOutput] getNet]
            if {$out ne "NULL" && [llength [scan_successors $out]] + [llength [scan_ports $out]] > 0} {
                lappend result $iterm
            }
        }
    }
    return $result
}

proc scan_ports {net} {
    set result {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend result $bterm
        }
    }
    return $result
}

proc chain_of {inst} {
    set net [[$inst findITerm QN] getNet]
    for {set step 0} {$step < 20000 && $net ne "NULL"} {incr step} {
        set ports [scan_ports $net]
        if {[llength $ports]} {
            regexp {\[(\d+)\]} [[lindex $ports 0] getName] -> index
            return $index
        }
        set next [lindex [scan_successors $net] 0]
        if {$next eq ""} {
            return ?
        }
        set inst [$next getInst]
        set net [[$inst getFirstOutput] getNet]
    }
    return ?
}

set removed_flops {}
foreach name $eco_registers_removed {
    set inst [find_instance $name]
    set chain [chain_of $inst]
    set scan_in [[$inst findITerm SI] getNet]
    set output [[$inst findITerm QN] getNet]
    if {$output ne "NULL"} {
        foreach iterm [scan_successors $output] {
            $iterm disconnect
            $iterm connect $scan_in
        }
        foreach bterm [scan_ports $output] {
            $bterm disconnect
            $bterm connect $scan_in
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend seed_nets [$iterm getNet]
            $iterm disconnect
        }
    }
    odb::dbInst_destroy $inst
    incr removed_count
    lappend removed_flops "$name (chain $chain)"
}

# NEW REGISTERS
# A new register gets the scan twin of its synthesized flop, like every flop of the base.
set new_flops {}
foreach item $eco_registers_added {
    lassign $item name master clock_kind clock_name
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        error "eco: register $name is a $master, which has no scan twin"
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    # The database keeps the base's register names with escaped brackets, as read from the
    # netlist, and the DEF and extraction only match a new register's pins if it does the same.
    set inst [odb::dbInst_create $block $twin [string map {[ \\[ ] \\]} $name]]
    lappend new_flops [list $inst $clock_kind $clock_name]
    lappend added_cells $inst
}

# CONE NETS
foreach item $eco_cells {
    lassign $item source master cell_family inputs outputs
    foreach {pin id} $outputs {
        if {$id ne "-"} {
            set cone_net($id) [odb::dbNet_create $block [new_name eco_net]]
        }
    }
}

foreach item $eco_leaves {
    lassign $item id kind name pin
    switch $kind {
        reg -
        macro {
            set cone_net($id) [pin_net [find_instance $name] $pin]
        }
        port {
            set cone_net($id) [port_net $name]
        }
        const {
            set tie [odb::dbInst_create $block [$db findMaster \
                [expr {$name ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]] [new_name eco_tie]]
            set cone_net($id) [odb::dbNet_create $block [new_name eco_net]]
            [$tie getFirstOutput] connect $cone_net($id)
            lappend added_cells $tie
        }
        default {
            error "eco: unknown leaf kind $kind"
        }
    }
}

foreach item $eco_reused {
    lassign $item id name pin master
    set inst [find_instance $name]
    if {[[$inst getMaster] getName] ne $master} {
        error "eco: $name is a [[$inst getMaster] getName] in the layout, not a $master"
    }
    set cone_net($id) [pin_net $inst $pin]
}

# CONE CELLS
foreach item $eco_cells {
    lassign $item source master cell_family inputs outputs
    set inst [odb::dbInst_create $block [$db findMaster $master] [new_name eco]]
    foreach {pin id} [concat $inputs $outputs] {
        if {$id ne "-"} {
            [$inst findITerm $pin] connect $cone_net($id)
        }
    }
    lappend added_cells $inst
}

# ENDPOINTS
# A port with a port buffer keeps it, and the buffer takes the new cone.
foreach item $eco_endpoints {
    lassign $item kind name pin id
    if {$kind eq "port"} {
        set bterm [$block findBTerm $name]
        set net [$bterm getNet]
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [is_buffer [$driver getInst]] && [llength [$net getITerms]] == 1} {
            set iterm [[$driver getInst] findITerm A]
        } else {
            $bterm disconnect
            lappend seed_nets $net
            $bterm connect $cone_net($id)
            continue
        }
    } else {
        set iterm [[find_instance $name] findITerm $pin]
    }
    set old [$iterm getNet]
    if {$old eq $cone_net($id)} {
        continue
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend seed_nets $old
    }
    $iterm connect $cone_net($id)
}

# DEAD LOGIC
# Cells whose outputs drive nothing go, from the disconnected nets backwards. Macros, flops,
# clock gates, taps, spares and the clock tree stay.
proc is_dead {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
                return 0
            }
        }
    }
    return 1
}

proc is_kept {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]] ||
        [string match spare_* [$inst getName]] ||
        [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

set swept_cells 0
set work [lsort -unique [lmap net $seed_nets {$net getName}]]
while {[llength $work]} {
    set net [$block findNet [lindex $work end]]
    set work [lrange $work 0 end-1]
    if {$net eq "NULL"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
        continue
    }
    set inst [$driver getInst]
    if {[is_kept $inst] || ![is_dead $inst]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin_net [$iterm getNet]
        if {$pin_net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            $iterm disconnect
            lappend work [$pin_net getName]
        }
    }
    odb::dbInst_destroy $inst
    incr swept_cells
}

# PLACES OF THE NEW CELLS
# Each new cell goes to the mean of the pins it connects, the new cells' own places found by a few
# sweeps. Nets of more than 40 pins count only by their driver.
proc pin_point {iterm} {
    global point
    set inst [$iterm getInst]
    if {[info exists point($inst)]} {
        return $point($inst)
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        return {}
    }
    return [center $inst]
}

proc mean_point {inst} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set pins [$net getITerms]
        if {[llength $pins] > 40} {
            set pins [list [$net getFirstOutput]]
        }
        foreach other $pins {
            if {$other eq "NULL" || [$other getInst] eq $inst} {
                continue
            }
            set xy [pin_point $other]
            if {$xy ne {}} {
                set sum_x [expr {$sum_x + [lindex $xy 0]}]
                set sum_y [expr {$sum_y + [lindex $xy 1]}]
                incr count
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
}

for {set sweep 0} {$sweep < 50 && [array size point] < [llength $added_cells]} {incr sweep} {
    foreach inst $added_cells {
        set xy [mean_point $inst]
        if {$xy ne {}} {
            set point($inst) $xy
        }
    }
}
foreach inst $added_cells {
    if {![info exists point($inst)]} {
        error "eco: [$inst getName] connects to nothing placed"
    }
    lassign $point($inst) x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] \
        [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# EQUAL NETS
# A signal that the base spreads over a buffer tree reaches each new load from the nearest of
# its equal nets, not all from one.
foreach item $eco_alternatives {
    lassign $item id others
    set choices {}
    foreach {name pin} $others {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
            lappend choices [list [[$inst findITerm $pin] getNet] {*}[center $inst]]
        }
    }
    if {![info exists cone_net($id)] || [llength $choices] < 2} {
        continue
    }
    foreach iterm [$cone_net($id) getITerms] {
        set inst [$iterm getInst]
        if {![info exists point($inst)] || [$iterm isOutputSignal]} {
            continue
        }
        lassign $point($inst) x y
        set best ""
        foreach choice $choices {
            lassign $choice net choice_x choice_y
            set distance [expr {abs($choice_x - $x) + abs($choice_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best ne $cone_net($id)} {
            $iterm disconnect
            $iterm connect $best
        }
    }
}

# SPARE CELLS
# A new cell takes the place of a free spare of its family within spare_reach of its target.
# The spare's tie then drives nothing and goes.
set spare_reach 15.0
set spares {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_[a-z_]+_\d+$} [$inst getName]]} {
        lappend spares $inst
    }
}

proc use_spare {inst spare} {
    $spare setDoNotTouch 0
    set ties {}
    foreach iterm [$spare getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            $iterm disconnect
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
                lappend ties $net
            }
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            set pin [[$iterm getMTerm] getName]
            $iterm disconnect
            [$spare findITerm $pin] connect $net
        }
    }
    foreach net [lsort -unique $ties] {
        if {[llength [$net getITerms]] == 1} {
            set tie [[$net getFirstOutput] getInst]
            $tie setDoNotTouch 0
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
        }
    }
}

set spare_count 0
set spare_names {}
set kept {}
foreach inst $added_cells {
    set want [family [[$inst getMaster] getName]]
    lassign [center $inst] x y
    set best ""
    set best_distance [expr {$spare_reach * $dbu}]
    foreach spare $spares {
        if {[family [[$spare getMaster] getName]] ne $want} {
            continue
        }
        lassign [center $spare] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$distance < $best_distance} {
            set best $spare
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        lappend kept $inst
        continue
    }
    set name [$inst getName]
    use_spare $inst $best
    set spares [lsearch -all -inline -not -exact $spares $best]
    odb::dbInst_destroy $inst
    # A register keeps its name, since the equivalence proof pairs registers by name.
    if {[string match eco_* $name]} {
        lappend spare_names [$best getName]
    } else {
        lappend spare_names "[$best getName] as $name"
        $best rename $name
        foreach index [lsearch -all -index 0 $new_flops $inst] {
            lset new_flops $index 0 $best
        }
    }
    lappend kept $best
    incr spare_count
}
set added_cells $kept

# CLOCK TREE
# The leaves are the nets of the tree that reach flops directly.
proc tree_leaves {net} {
    set leaves {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            set sinks 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[is_buffer $inst] || [string match INV* [$master getName]]} {
                    set out [[$inst getFirstOutput] getNet]
                    if {$out ne "NULL"} {
                        lappend next $out
                    }
                } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
                    incr sinks
                }
            }
            if {$sinks} {
                lappend leaves $net
            }
        }
        set frontier $next
    }
    return $leaves
}

proc clock_root {kind name} {
    if {$kind eq "port"} {
        return [[[ord::get_db_block] findBTerm $name] getNet]
    }
    return [[[find_instance $name] findITerm GCLK] getNet]
}

proc leaves_of {kind name} {
    global tree_of
    set key $kind/$name
    if {![info exists tree_of($key)]} {
        set tree_of($key) [tree_leaves [clock_root $kind $name]]
    }
    return $tree_of($key)
}

# The nearest leaf is the one with the nearest sink, among leaves that have taken fewer than
# limit new flops. It comes with that distance.
proc nearest_leaf {leaves x y limit} {
    global hung
    set best ""
    set best_distance 0
    foreach net $leaves {
        if {[info exists hung($net)] && $hung($net) >= $limit} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            lassign [center [$iterm getInst]] sink_x sink_y
            set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    return [list $best $best_distance]
}

proc hang_on {inst net} {
    global hung
    set iterm [$inst findITerm CLK]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    incr hung($net)
}

# LEGALIZATION
# Untouched cells are locked, so that only new and resized cells move.
proc lock_untouched {} {
    global base_master
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[info exists base_master($name)] && $base_master($name) eq [[$inst getMaster] getName] &&
            [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}


# New cells start at the mean of their pins, which piles the lane and bank cones into a few
# spots between the bank channels. Global placement with the base locked spreads them to the
# target density before legalization.
set locked [lock_untouched]
global_placement -incremental -density 0.7
detailed_placement
unlock $locked
check_placement

# CLOCKS OF NEW REGISTERS
# New flops are hung once the new cells have their places. A flop takes the nearest leaf of the
# tree below its synthesized clock when a sink of that leaf lies within leaf_reach and the leaf
# has taken fewer than leaf_new_sinks new flops. Hung before the spread, some flops ended 30 um
# from their leaf, with a clock slew of 97 ps at TT.
set leaf_new_sinks 2
set leaf_reach [expr {round(10.0 * $dbu)}]
set hung_on_leaves 0
set strays {}
foreach item $new_flops {
    lassign $item inst kind name
    lassign [center $inst] x y
    lassign [nearest_leaf [leaves_of $kind $name] $x $y $leaf_new_sinks] leaf distance
    if {$leaf ne "" && $distance <= $leaf_reach} {
        hang_on $inst $leaf
        incr hung_on_leaves
    } else {
        lappend strays [list $inst $kind $name $x $y]
    }
}

# The other flops are grouped by place, up to group_most within group_reach of the first of a
# group, and each group gets a leaf buffer of its own at its centre. The buffer is a copy of the
# nearest leaf's buffer and is fed from that buffer's input, so that it stands at the same
# depth of the tree. A leaf driven by a clock gate feeds the new buffer itself.
set group_reach [expr {round(20.0 * $dbu)}]
set group_most 12
set leaf_buffers {}
while {[llength $strays]} {
    lassign [lindex $strays 0] first kind name first_x first_y
    set group {}
    set rest {}
    foreach stray $strays {
        lassign $stray inst stray_kind stray_name x y
        if {$stray_kind eq $kind && $stray_name eq $name && [llength $group] < $group_most &&
            abs($x - $first_x) + abs($y - $first_y) <= $group_reach} {
            lappend group $stray
        } else {
            lappend rest $stray
        }
    }
    set strays $rest

    set sum_x 0
    set sum_y 0
    foreach stray $group {
        incr sum_x [lindex $stray 3]
        incr sum_y [lindex $stray 4]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set leaf [lindex [nearest_leaf [leaves_of $kind $name] $x $y 1000000] 0]
    if {$leaf eq ""} {
        error "eco: no clock leaf below $kind $name"
    }
    set driver [$leaf getFirstOutput]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
        set master [[$driver getInst] getMaster]
        set feed [[[$driver getInst] findITerm A] getNet]
    } else {
        set master [$db findMaster BUFx4_ASAP7_75t_L]
        set feed $leaf
    }
    set buffer [odb::dbInst_create $block $master [new_name eco_clock_buffer]]
    set net [odb::dbNet_create $block [new_name eco_clock_net]]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    foreach stray $group {
        hang_on [lindex $stray 0] $net
    }
    lappend leaf_buffers "[$buffer getName] ([$master getName], [llength $group] flops, fed from [$feed getName])"
    dict incr gate_feeds $feed
}

# A clock gate of the base was sized for the leaves below it. Where new leaf buffers hang on a
# gate's output, the gate is resized in proportion to its loads, up to ICGx5: on change run 7's
# stage the record gates (ICGx1) drove four or five leaf buffers each with a clock slew of
# 160 ps at SS, which put the records' new flops 24 ps later than the rest of the tree.
# The registers below a resized gate launch and capture at a new time, so their hold ends, and
# the ends that they launch, count as touched by the change and get the full hold margin below.
proc mark_sinks_below {net} {
    global reclocked_sink
    set frontier [list $net]
    while {[llength $frontier]} {
        set next {}
        foreach clock_net $frontier {
            foreach iterm [$clock_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[is_buffer $inst]} {
                    set output [$inst getFirstOutput]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                } else {
                    set reclocked_sink([$inst getName]) 1
                }
            }
        }
        set frontier $next
    }
}

set gates_resized {}
dict for {feed added} [expr {[info exists gate_feeds] ? $gate_feeds : {}}] {
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set gate [$driver getInst]
    set gate_master [[$gate getMaster] getName]
    if {![regexp {^ICGx(\d+)_(ASAP7_75t_\w+)$} $gate_master -> strength flavour]} {
        continue
    }
    set loads [expr {[llength [$feed getITerms]] - 1}]
    set before [expr {max(1, $loads - $added)}]
    set size [expr {min(5, int(ceil(double($strength) * $loads / $before)))}]
    if {$size > $strength} {
        set new_master [$db findMaster ICGx${size}_$flavour]
        if {$new_master eq "NULL"} {
            error "eco: no master ICGx${size}_$flavour for [$gate getName]"
        }
        $gate swapMaster $new_master
        mark_sinks_below $feed
        lappend gates_resized "[$gate getName] ($gate_master to [$new_master getName], $loads loads, $added new)"
    }
}

# A flop whose clock changed moves to the nearest leaf with room below its new clock.
foreach item $eco_reclocked {
    lassign $item name kind source
    set inst [find_instance $name]
    lassign [center $inst] x y
    set leaf [lindex [nearest_leaf [leaves_of $kind $source] $x $y $leaf_new_sinks] 0]
    if {$leaf eq ""} {
        set leaf [lindex [nearest_leaf [leaves_of $kind $source] $x $y 1000000] 0]
    }
    hang_on $inst $leaf
}

# SCAN CHAINS
# A new flop goes into the chain just ahead of the nearest flop of its clock domain.
set bin [expr {round(10.0 * $dbu)}]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] &&
        ![string match spare_* [$inst getName]] && [lsearch -index 0 $new_flops $inst] < 0} {
        lassign [center $inst] x y
        lappend flop_bins([expr {$x / $bin}],[expr {$y / $bin}]) $inst
    }
}

# A flop on the same clock leaf is preferred, since a neighbour on another branch of the tree
# can miss hold on the short scan path between them by the skew. A new flop that is stitched
# can take the next one, so that the flops of a new leaf buffer chain among themselves.
set leaf_penalty [expr {round(20.0 * $dbu)}]
set joined {}
foreach item $new_flops {
    set inst [lindex $item 0]
    set clock_net [[$inst findITerm CLK] getNet]
    set port [scan_clock_port $clock_net]
    lassign [center $inst] x y
    set best ""
    set last_ring 40
    for {set ring 0} {$ring <= $last_ring} {incr ring} {
        for {set i -$ring} {$i <= $ring} {incr i} {
            for {set j -$ring} {$j <= $ring} {incr j} {
                if {max(abs($i), abs($j)) != $ring} {
                    continue
                }
                set key [expr {$x / $bin + $i}],[expr {$y / $bin + $j}]
                if {![info exists flop_bins($key)]} {
                    continue
                }
                foreach other $flop_bins($key) {
                    set other_clock [[$other findITerm CLK] getNet]
                    if {[scan_clock_port $other_clock] ne $port} {
                        continue
                    }
                    lassign [center $other] other_x other_y
                    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
                    if {$other_clock ne $clock_net} {
                        incr distance $leaf_penalty
                    }
                    if {$best eq "" || $distance < $best_distance} {
                        set best $other
                        set best_distance $distance
                    }
                }
            }
        }
        if {$best ne "" && $last_ring == 40} {
            set last_ring [expr {min(40, $ring + 2)}]
        }
    }
    if {$best eq ""} {
        error "eco: no flop of domain $port near [$inst getName]"
    }
    set scan_in [[$best findITerm SI] getNet]
    [$best findITerm SI] disconnect
    [$inst findITerm SI] connect $scan_in
    [$best findITerm SI] connect [pin_net $inst QN]
    [$inst findITerm SE] connect [[$best findITerm SE] getNet]
    lappend joined "[$inst getName] (chain [chain_of $inst], ahead of [$best getName])"
    lappend flop_bins([expr {$x / $bin}],[expr {$y / $bin}]) $inst
}

# The leaf buffers are legalized with the base locked again.
set locked [lock_untouched]
detailed_placement
unlock $locked
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
set setup_edited [sta::worst_slack -max -scene slow]
set hold_edited [sta::worst_slack -min -scene fast]
puts [format "eco: after the edits, setup %.1f ps at slow, hold %.1f ps at fast" $setup_edited $hold_edited]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
    > [file join $out_dir edited_timing.rpt]

# Hold is mended by a buffer ahead of each end under the margin, a few passes over. Ends that
# the change reached get the full margin, and the others only a buffer when they miss. The
# repair command would also pad every base end under the margin, some 1,900 buffers on paths
# that the change never touched, and so runs only for misses left over.
proc touched_end {pin} {
    global base_master base_pins reclocked_sink
    set iterm [sta::sta_to_db_pin $pin]
    if {![string match *dbITerm $iterm] || [$iterm getNet] eq "NULL" ||
        ![info exists base_master([[$iterm getInst] getName])] ||
        [info exists reclocked_sink([[$iterm getInst] getName])]} {
        return 1
    }
    set net [$iterm getNet]
    if {![info exists base_pins([$net getName])]} {
        return 1
    }
    expr {$base_pins([$net getName]) ne [net_pins $net]}
}

proc reclocked_start {pin} {
    global reclocked_sink
    set iterm [sta::sta_to_db_pin $pin]
    expr {[string match *dbITerm $iterm] && [info exists reclocked_sink([[$iterm getInst] getName])]}
}

proc pad_hold_ends {margin passes} {
    set count 0
    for {set pass 0} {$pass < $passes} {incr pass} {
        set ends [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
            -slack_max $margin]
        set padded 0
        foreach end $ends {
            set pin [get_property $end endpoint]
            if {[get_property $end slack] >= 0.0 && ![touched_end $pin] &&
                ![reclocked_start [get_property $end startpoint]]} {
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

# REPAIR ON GLOBAL ROUTES
# The margins are those of the routing stage. The base cells stay locked through the repair,
# so that it sizes and buffers the new logic and leaves the rest where it is. Setup repair
# first only sizes and swaps threshold voltages, which adds no cell, and buffers only where
# that leaves a miss. It rebuilds no logic and takes out no buffer of the base. In run 4 a
# single pass that also buffered added 991 buffers and took out 231 of the base's.
set route_setup_margin 10
set route_hold_margin 10
global_route -start_incremental
set locked [lock_untouched]
repair_design
repair_timing -setup -setup_margin $route_setup_margin -sequence sizeup,vt_swap
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
    > [file join $out_dir sized_timing.rpt]
if {[sta::worst_slack -max -scene slow] < $route_setup_margin} {
    repair_timing -setup -setup_margin $route_setup_margin -sequence sizeup,buffer,vt_swap
}

# New flops join the scan enable nets of their neighbours. Repair passes over nets held by case
# analysis, so the scan enable is lifted for its own repair, as in the clock tree stage.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
read_sdc $sdc_file
set hold_buffers [pad_hold_ends $route_hold_margin 8]
if {[sta::worst_slack -min -scene fast] < 0.0} {
    repair_timing -hold -hold_margin 0
}
detailed_placement
unlock $locked
check_placement

# WIRES
# Nets whose pins changed or moved lose their wires and are routed again. The incremental
# sessions have already taken the wires off some of them.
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
estimate_parasitics -global_routing

# DETAILED ROUTE
# A route on an edited database can stop with DRT-1231 on a pin without access, also on nets
# the stage did not touch. Those nets lose their wires and the route runs once more.
proc route_details {out_dir signal_layers} {
    detailed_route -output_drc [file join $out_dir drc.rpt] \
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

# A route that stops with violations left goes on from its wires, up to twice more.
for {set call 0} {$call < 2 && [file size [file join $out_dir drc.rpt]] > 0} {incr call} {
    route_details $out_dir $signal_layers
}

# RECORD
set new_count 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists base_master($name)]} {
        incr new_count
    } elseif {$base_master($name) ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {$base_location($name) ne [$inst getLocation]} {
        incr moved
    }
}
set gone 0
foreach name [array names base_master] {
    if {[$block findInst $name] eq "NULL"} {
        incr gone
    }
}

set groups {}
foreach line $spare_names {
    regexp {^spare_([a-z_]+)_\d+} $line -> group
    dict incr groups $group
}

estimate_parasitics -global_routing
set record [open [file join $out_dir eco_record.txt] w]
foreach channel [list stdout $record] {
    puts $channel "cells added         [expr {$new_count + $spare_count}] ($new_count new, $spare_count from spares)"
    puts $channel "cells removed       $gone ($swept_cells dead cells, $removed_count registers, the rest ties of used spares or repair)"
    puts $channel "cells moved         $moved"
    puts $channel "cells resized       $resized"
    puts $channel "nets rerouted       $rerouted"
    puts $channel "flops added         [llength $new_flops]"
    foreach line $joined {
        puts $channel "    $line"
    }
    puts $channel "flops removed       [llength $removed_flops]"
    foreach line $removed_flops {
        puts $channel "    $line"
    }
    puts $channel "flops on tree leaves $hung_on_leaves"
    puts $channel "leaf buffers added  [llength $leaf_buffers]"
    foreach line $leaf_buffers {
        puts $channel "    $line"
    }
    puts $channel "clock gates resized [llength $gates_resized]"
    foreach line $gates_resized {
        puts $channel "    $line"
    }
    puts $channel "spares used         [llength $spare_names] ($groups)"
    foreach line $spare_names {
        if {[string match "* as *" $line]} {
            puts $channel "    $line"
        }
    }
    puts $channel [format "setup WNS at slow   %.1f ps (base %.1f, after the edits %.1f)" \
        [sta::worst_slack -max -scene slow] $setup_before $setup_edited]
    if {[catch {sta::total_negative_slack -max -scene slow} tns]} {
        set tns [sta::total_negative_slack_cmd max]
    }
    puts $channel [format "setup TNS at slow   %.1f ps" $tns]
    puts $channel [format "worst hold at fast  %.1f ps (after the edits %.1f, %d hold buffers)" \
        [sta::worst_slack -min -scene fast] $hold_edited $hold_buffers]
}
close $record

write_db [file join $out_dir $design.odb]
