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
read_db $::env(SWF_METAL_START)
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_file
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers

set out_dir [file join $build_dir route]
file mkdir $out_dir

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# START STATE
# Masters and places of every cell, fill included, are kept to prove at the end that only
# wires and connections changed.
foreach inst [$block getInsts] {
    set start_master([$inst getName]) [[$inst getMaster] getName]
    set start_place([$inst getName]) "[$inst getLocation] [$inst getOrient]"
}

# The routing stage's layer adjustments hold here too.
foreach {layer adjustment} {M2-M5 0.20 M6 0.0 M7 0.05} {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# EDITS
# The edit list names cells by their layout names. The database keeps register names with
# escaped brackets, as read from the netlist.
proc find_cell {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "metal: no instance $name in the layout"
}

proc source_net {reference} {
    if {[string match port:* $reference]} {
        set bterm [[ord::get_db_block] findBTerm [string range $reference 5 end]]
        if {$bterm eq "NULL"} {
            error "metal: no port $reference"
        }
        return [$bterm getNet]
    }
    set split [string last / $reference]
    set inst [find_cell [string range $reference 0 [expr {$split - 1}]]]
    set net [[$inst findITerm [string range $reference [expr {$split + 1}] end]] getNet]
    if {$net eq "NULL"} {
        error "metal: $reference drives no net"
    }
    return $net
}

set touched {}
proc move_pin {inst pin net} {
    global touched
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal: [$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        lappend touched [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    lappend touched $net
}

# A constant comes from a spare's tie, which keeps its spare's inputs.
proc metal_tie {name pin tie_net} {
    set net [[ord::get_db_block] findNet $tie_net]
    if {$net eq "NULL"} {
        error "metal: no tie net $tie_net"
    }
    move_pin [find_cell $name] $pin $net
}

proc metal_rewire {name pin reference} {
    move_pin [find_cell $name] $pin [source_net $reference]
}

# A spare gate leaves its tie, which then drives nothing and stays in place. An input named
# spare:NAME takes the output of a spare connected before it.
proc spare_output {name} {
    set output [[find_cell $name] getFirstOutput]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] metal_net_$name]
        $output connect $net
    }
    return $net
}

set used_spares {}
proc metal_gate {spare inputs load} {
    lappend ::used_spares $spare
    set cell [find_cell $spare]
    $cell setDoNotTouch 0
    set output [spare_output $spare]
    if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} {
        error "metal: spare $spare already drives a net"
    }
    foreach {input reference} $inputs {
        if {[string match spare:* $reference]} {
            move_pin $cell $input [spare_output [string range $reference 6 end]]
        } else {
            move_pin $cell $input [source_net $reference]
        }
    }
    lappend ::touched $output
    if {[llength $load]} {
        move_pin [find_cell [lindex $load 0]] [lindex $load 1] $output
    }
}

source [file join $out_dir edits.tcl]

# WIRES
# Every net whose pins changed loses its wires and is routed again.
set rerouted {}
foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted [$net getName]
}
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "metal: after the edits, setup %.1f ps at slow, hold %.1f ps at fast" \
    [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast]]

# DETAILED ROUTE
proc route_details {out_dir signal_layers} {
    detailed_route -output_drc [file join $out_dir drc.rpt] \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer [lindex [split $signal_layers -] 1] \
        -verbose 1
}
route_details $out_dir $signal_layers
for {set call 0} {$call < 2 && [file size [file join $out_dir drc.rpt]] > 0} {incr call} {
    route_details $out_dir $signal_layers
}

# BASE LAYERS
# The stage fails if any cell was added, removed, resized, moved or turned.
set changed_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists start_master($name)]} {
        lappend changed_cells "$name added"
    } elseif {$start_master($name) ne [[$inst getMaster] getName]} {
        lappend changed_cells "$name resized"
    } elseif {$start_place($name) ne "[$inst getLocation] [$inst getOrient]"} {
        lappend changed_cells "$name moved"
    }
}
foreach name [array names start_master] {
    if {[$block findInst $name] eq "NULL"} {
        lappend changed_cells "$name removed"
    }
}
if {[llength $changed_cells]} {
    error "metal: the base layers changed: [lrange $changed_cells 0 9]"
}

# RECORD
# The stage's slacks rest on its own estimate of the wires. Sign-off extracts the layout.
estimate_parasitics -global_routing
set record [open [file join $out_dir metal_record.txt] w]
foreach channel [list stdout $record] {
    puts $channel "nets rerouted       [llength $rerouted]"
    foreach name $rerouted {
        puts $channel "    $name"
    }
    puts $channel [format "setup WNS at slow   %.1f ps, estimated" [sta::worst_slack -max -scene slow]]
    puts $channel [format "worst hold at fast  %.1f ps, estimated" [sta::worst_slack -min -scene fast]]
}
close $record
# The picture marks the spares put to use and the nets routed again.
set marks [open [file join $out_dir marks.txt] w]
foreach name $::used_spares {
    puts $marks "inst $name"
}
foreach name $rerouted {
    puts $marks "net $name"
}
close $marks

report_checks -path_delay max -through [get_nets metal_net_*] -format full_clock_expanded \
    -fields {fanout cap slew} > [file join $out_dir new_paths.rpt]

write_db [file join $out_dir $design.odb]
