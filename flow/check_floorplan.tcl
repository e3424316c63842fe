source [file join [file dirname [file normalize [info script]]] settings.tcl]
source [file join $flow_dir scan.tcl]

if {[info exists ::env(SWF_CHECK_DEF)]} {
    set placed_def $::env(SWF_CHECK_DEF)
} else {
    set placed_def [file join $build_dir place $design.def]
}
set floorplan_def [file join $build_dir floorplan $design.def]

set failures 0
proc check {ok message} {
    global failures
    if {$ok} {
        puts "pass  $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

proc plain {name} {
    return [string map {\\/ / \\\[ \[ \\\] \] . /} $name]
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $placed_def

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set tolerance 0.002

# SETTINGS
# The specification's targets, which the settings must carry unchanged.
set target_utilization 0.56
set target_aspect 1.5
set target_chains 16
check [expr {$utilization == $target_utilization}] "settings: starting utilization $utilization"
check [expr {$die_aspect == $target_aspect}] "settings: die aspect $die_aspect"
check [expr {$scan_chains == $target_chains}] "settings: $scan_chains scan chains"
regexp {^M(\d+)-M(\d+)$} $signal_layers -> low high
check [expr {$low >= 1 && $high <= 7}] "signals routed on $signal_layers, within M1 to M7"
regexp {^M(\d+)-M(\d+)$} $clock_layers -> low high
check [expr {$low >= 1 && $high <= 7}] "clocks routed on $clock_layers, within M1 to M7"
check [expr {$power_layers eq {M8 M9}}] "supply pins on $power_layers"
check [expr {$threads == 8}] "thread count $threads"

# DIE AND CORE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
check [expr {abs($die_width / $die_height - $target_aspect) < 1e-4}] \
    [format "die %.3f x %.3f um, aspect %.5f" $die_width $die_height [expr {$die_width / $die_height}]]
check [expr {$core_x0 > 0 && $core_y0 > 0 && $core_x1 < $die_width && $core_y1 < $die_height}] \
    [format "core %.3f x %.3f um inside the die" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

# STARTING UTILIZATION
# Taken from the floorplan's netlist cells, which already hold the scan flops, before
# placement adds buffers and spares.
set cell_area 0.0
set macro_area 0.0
set plain_flops 0
set scan_flops 0
set handle [open $floorplan_def]
set in_components 0
while {[gets $handle line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
        set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
        break
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
        set master [$db findMaster $master_name]
        if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            continue
        }
        set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
        }
        if {[string match DFF* $master_name]} {
            incr plain_flops
        } elseif {[string match SDFH* $master_name]} {
            incr scan_flops
        }
    }
}
close $handle
set start [expr {($cell_area + $macro_area) / $core_area}]
check [expr {abs($start - $target_utilization) <= 0.005}] \
    [format "starting utilization %.2f%% (cells %.1f um2, macros %.1f um2), target %.0f%%" \
        [expr {100 * $start}] $cell_area $macro_area [expr {100 * $target_utilization}]]
check [expr {$plain_flops == 0 && $scan_flops > 0}] \
    "floorplan netlist has $scan_flops scan flops and $plain_flops plain flops"

# MACROS
proc box_of {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

# Macro pins lie on the west edge in R0 and MX and on the east edge in MY and R180.
# Pairs face their channel, and the north row is the south row mirrored about the band.
set faces_east {MY R180}
set flipped {MX R180}
set macros {}
set track_slack 0.05
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [plain [$inst getName]]
    lassign [box_of $inst] x0 y0 x1 y1
    set orient [$inst getOrient]
    set east [expr {$orient in $faces_east}]
    check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed"
    if {$master_name eq $bank_master} {
        regexp {_p(\d+)_c(\d+)/} $name -> parity column
        set north [expr {$parity == 0}]
        check [expr {$east == ($column % 2 == 0) && ($orient in $flipped) == $north}] \
            "$name is $orient, [expr {$east ? "pins east" : "pins west"}] in the [expr {$north ? "north" : "south"}] row"
        if {$north} {
            check [expr {$core_y1 - $y1 >= -$tolerance && $core_y1 - $y1 < $track_slack}] \
                "$name flush with the north core edge"
        } else {
            check [expr {$y0 - $core_y0 >= -$tolerance && $y0 - $core_y0 < $track_slack}] \
                "$name flush with the south core edge"
        }
        set bank_x($parity,$column) [list $x0 $x1]
    } elseif {$master_name eq $tag_master} {
        check $east "$name is $orient, pins east into the band"
        set tag_box($name) [list $x0 $y0 $x1 $y1]
    } elseif {$master_name eq $rbuf_master} {
        regexp {u_rbuf(\d+)/} $name -> index
        set rbuf_x($index) [list $x0 $x1 $east]
        check [expr {$core_y1 - $y1 >= -$tolerance && $core_y1 - $y1 < $track_slack}] \
            "$name flush with the north core edge"
    }
}
lassign $rbuf_x(0) west_x0 west_x1 west_east
lassign $rbuf_x(1) east_x0 east_x1 east_east
check [expr {$west_x1 < $east_x0 && $west_east && !$east_east}] "refill buffers face their shared channel"
check [expr {[llength $macros] == 20}] "[llength $macros] macros"

set bank_west [lindex $bank_x(0,0) 0]
set core_width [expr {$core_x1 - $core_x0}]
check [expr {($bank_west - $core_x0) / $core_width > 0.22 && ($bank_west - $core_x0) / $core_width < 0.30}] \
    [format "bank array starts %.1f%% across the core" [expr {100 * ($bank_west - $core_x0) / $core_width}]]
for {set column 0} {$column < 8} {incr column} {
    set north [lindex $bank_x(0,$column) 0]
    set south [lindex $bank_x(1,$column) 0]
    check [expr {abs($north - $south) < $tolerance}] "column $column: both parities at x $north"
}
for {set pair 0} {$pair < 4} {incr pair} {
    foreach parity {0 1} {
        set channel [expr {[lindex $bank_x($parity,[expr {2 * $pair + 1}]) 0] - [lindex $bank_x($parity,[expr {2 * $pair}]) 1]}]
        check [expr {abs($channel - $bank_channel) < 0.1}] \
            [format "parity %d columns %d and %d face a %.3f um channel" $parity [expr {2 * $pair}] [expr {2 * $pair + 1}] $channel]
    }
}
set band_middle [expr {($core_y0 + $core_y1) / 2}]
foreach name [lsort [array names tag_box]] {
    lassign $tag_box($name) x0 y0 x1 y1
    set beside [expr {$x1 <= $bank_west && $bank_west - $x1 < $tag_band_gap + 0.1}]
    set in_band [expr {$y0 > $core_y0 + 42 && $y1 < $core_y1 - 42}]
    check [expr {$beside && $in_band}] "$name in the west quarter beside the middle band"
}

# KEEP-OUTS
# No row comes within the halo of a macro, so no cell can.
set intrusions 0
foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    set keep_out [list [expr {$x0 - $macro_halo + $tolerance}] [expr {$y0 - $macro_halo + $tolerance}] \
        [expr {$x1 + $macro_halo - $tolerance}] [expr {$y1 + $macro_halo - $tolerance}]]
    foreach row [$block getRows] {
        set box [$row getBBox]
        lassign [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
            [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]] rx0 ry0 rx1 ry1
        if {$rx0 < [lindex $keep_out 2] && $rx1 > [lindex $keep_out 0] && $ry0 < [lindex $keep_out 3] && $ry1 > [lindex $keep_out 1]} {
            incr intrusions
        }
    }
}
check [expr {$intrusions == 0}] "no row within $macro_halo um of a macro ($intrusions found)"
set short_rows 0
foreach row [$block getRows] {
    if {[[$row getBBox] dx] / $dbu < $row_min_width - $tolerance} {
        incr short_rows
    }
}
check [expr {$short_rows == 0}] "no row piece under $row_min_width um ($short_rows found)"

# PINS
proc check_edge {pins edge} {
    global block dbu die_width die_height
    set misplaced {}
    set previous -1
    set out_of_order 0
    foreach pin $pins {
        set bterm [$block findBTerm $pin]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
        switch $edge {
            west  { set on_edge [expr {[$box xMin] == 0}]; set along $y }
            east  { set on_edge [expr {abs([$box xMax] / $dbu - $die_width) < 0.001}]; set along $y }
            south { set on_edge [expr {[$box yMin] == 0}]; set along $x }
            north { set on_edge [expr {abs([$box yMax] / $dbu - $die_height) < 0.001}]; set along $x }
        }
        if {!$on_edge} {
            lappend misplaced $pin
        }
        if {$along <= $previous} {
            incr out_of_order
        }
        set previous $along
    }
    check [expr {[llength $misplaced] == 0}] "[llength $pins] pins on the $edge edge ([llength $misplaced] elsewhere, such as [lindex $misplaced 0])"
    check [expr {$out_of_order == 0}] "pins of the $edge edge in order ($out_of_order out of order)"
    return $previous
}
# Sides by port name, as planned, whatever the lists say.
set wrong_side {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    switch -glob $name {
        win_*    { set planned east }
        req_*    -
        s_axil_* { set planned west }
        m_axi_*  { set planned north }
        default  { set planned south }
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] == 0} {
        set side west
    } elseif {abs([$box xMax] / $dbu - $die_width) < 0.001} {
        set side east
    } elseif {[$box yMin] == 0} {
        set side south
    } else {
        set side north
    }
    if {$side ne $planned} {
        lappend wrong_side $name
    }
}
check [expr {[llength $wrong_side] == 0}] "every port on its planned edge ([llength $wrong_side] not, such as [lindex $wrong_side 0])"

check_edge $pins_east east
check_edge $pins_west west
set north_end [check_edge $pins_north north]
check_edge $pins_south south
check [expr {$north_end < $bank_west}] "m_axi_ pins west of the bank row"
set listed [llength [concat $pins_east $pins_west $pins_north $pins_south]]
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
check [expr {$listed == $signal_ports}] "$listed pins listed for $signal_ports signal ports"

set supply_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend supply_layers [[$box getTechLayer] getName]
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
check [expr {$supply_layers eq $power_layers}] "supply pins on [join $supply_layers {, }]"

# SCAN CHAINS
# Chains are followed through the buffers that placement adds, from each scan_in port
# to the scan flop whose SI it reaches, and on from that flop's QN.
proc next_scan_pins {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[$net getName] in $seen} {
            continue
        }
        lappend seen [$net getName]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[string match BUF* $master_name]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $found
}

set lengths {}
set chained 0
set bad_ends 0
set mixed 0
set broken 0
foreach clock $scan_clocks {
    set domain_lengths($clock) {}
}
for {set index 0} {$index < $target_chains} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set next [next_scan_pins [$bterm getNet]]
    set length 0
    set domains {}
    set last ""
    while {[llength $next] == 1 && [lindex $next 0 0] eq "flop"} {
        set flop [lindex $next 0 1]
        incr length
        set last $flop
        lappend domains [scan_clock_port [[$flop findITerm CLK] getNet]]
        set next [next_scan_pins [[$flop findITerm QN] getNet]]
    }
    set ends_at_port [expr {[llength $next] == 1 && [lindex $next 0 1] eq "scan_out\[$index\]"}]
    if {!$ends_at_port} {
        incr broken
        puts "      chain $index broken after $length flops"
        continue
    }
    set domains [lsort -unique $domains]
    if {[llength $domains] != 1} {
        incr mixed
    }
    if {[string match $sync_first_stage [plain [$last getName]]]} {
        incr bad_ends
    }
    incr chained $length
    lappend lengths $length
    lappend domain_lengths([lindex $domains 0]) $length
}
check [expr {$broken == 0 && [llength $lengths] == $target_chains}] \
    "[llength $lengths] of $target_chains chains run from scan_in to scan_out"
set all_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        incr all_flops
    }
}
check [expr {$chained == $all_flops}] "$chained of $all_flops scan flops in chains"
check [expr {$mixed == 0}] "every chain within one clock domain ($mixed mixed)"
check [expr {$bad_ends == 0}] "no chain ends on a synchronizer's first stage ($bad_ends do)"

# Balanced: within a domain the chains differ by one flop at most, and the longest chain is no
# longer than the best share of chains between the domains allows.
foreach clock $scan_clocks {
    set count($clock) [llength $domain_lengths($clock)]
    set total($clock) [expr [join [concat 0 $domain_lengths($clock)] +]]
    if {$count($clock)} {
        set spread [expr {[tcl::mathfunc::max {*}$domain_lengths($clock)] - [tcl::mathfunc::min {*}$domain_lengths($clock)]}]
        check [expr {$spread <= 1}] "$count($clock) chains on $clock, lengths within $spread"
    }
}
set best_longest ""
for {set share 1} {$share < $target_chains} {incr share} {
    set first [lindex $scan_clocks 0]
    set second [lindex $scan_clocks 1]
    set longest [expr {max(($total($first) + $share - 1) / $share, \
        ($total($second) + $target_chains - $share - 1) / ($target_chains - $share))}]
    if {$best_longest eq "" || $longest < $best_longest} {
        set best_longest $longest
    }
}
if {[llength $lengths]} {
    set longest [tcl::mathfunc::max {*}$lengths]
    check [expr {$longest <= $best_longest}] \
        "longest chain $longest flops, best split gives $best_longest ([tcl::mathfunc::min {*}$lengths] shortest)"
}

puts "$failures failed"
exit [expr {$failures ? 1 : 0}]
