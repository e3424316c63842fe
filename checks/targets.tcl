source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

if {[info exists ::env(SWF_TARGETS_DEF)]} {
    set def_file $::env(SWF_TARGETS_DEF)
} else {
    set def_file [file join $build_dir final $design.def]
}
set config_file [file join $root_dir signoff swf.toml]
set floorplan_note [file join $root_dir doc floorplan.rst]

set failures 0
proc report {target ok figure} {
    global failures
    puts [format "%-14s %-70s %s" $target $figure [expr {$ok ? "PASS" : "FAIL"}]]
    if {!$ok} {
        incr failures
    }
}

if {![file readable $def_file]} {
    puts "targets: no DEF at $def_file"
    exit 1
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
puts "targets: [file tail [file dirname $def_file]]/[file tail $def_file]"
read_def $def_file

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# SLVT SHARE
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}
        || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
        continue
    }
    incr cells
    if {[string match *_SL $name]} {
        incr slvt
    }
}
set slvt_limit 25.0
if {$cells == 0} {
    report slvt_share 0 "no standard cells in the DEF"
} else {
    set share [expr {100.0 * $slvt / $cells}]
    report slvt_share [expr {$share <= $slvt_limit}] \
        [format "%.1f%% SLVT (%d of %d cells), at most %.0f%%" $share $slvt $cells $slvt_limit]
}

# LAYERS OF EVERY WIRE
# Routing levels count from M1 = 1. Vias are counted on the routing layers they join.
proc level {layer} {
    if {$layer eq "NULL"} {
        return 0
    }
    return [$layer getRoutingLevel]
}

proc via_levels {via} {
    return [list [level [$via getBottomLayer]] [level [$via getTopLayer]]]
}

set decoder [odb::dbWireDecoder]
set signal_nets 0
set signal_high {}
set supply_levels {}
set top_signal 0
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    set levels {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $decoder begin $wire
        while 1 {
            set opcode [$decoder next]
            if {$opcode == $odb::dbWireDecoder_END_DECODE} {
                break
            }
            if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
                lappend levels {*}[via_levels [$decoder getTechVia]]
            } elseif {$opcode == $odb::dbWireDecoder_VIA} {
                lappend levels {*}[via_levels [$decoder getVia]]
            } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                    $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT \
                    $odb::dbWireDecoder_RECT]} {
                lappend levels [level [$decoder getLayer]]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                if {[$box getTechVia] ne "NULL"} {
                    lappend levels {*}[via_levels [$box getTechVia]]
                } else {
                    lappend levels {*}[via_levels [$box getBlockVia]]
                }
            } else {
                lappend levels [level [$box getTechLayer]]
            }
        }
    }
    if {$supply} {
        foreach value [lsort -unique -integer $levels] {
            dict incr supply_levels $value
        }
        continue
    }
    incr signal_nets
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend levels [level [$box getTechLayer]]
            }
        }
    }
    if {[llength $levels]} {
        set highest [tcl::mathfunc::max {*}$levels]
        set top_signal [expr {max($top_signal, $highest)}]
        if {$highest > 7} {
            lappend signal_high [$net getName]
        }
    }
}

# SIGNAL LAYERS
# Pins alone are no routing, so a DEF whose nets carry no wire fails here.
set wired 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        incr wired
    }
}
if {$wired == 0} {
    report signal_layers 0 "no signal routing in the DEF ($signal_nets nets unrouted)"
} elseif {[llength $signal_high]} {
    report signal_layers 0 [format "signal wiring above M7 on %d nets, such as %s" [llength $signal_high] \
        [lindex $signal_high 0]]
} else {
    report signal_layers 1 [format "%d of %d signal nets routed, highest layer M%d" $wired $signal_nets $top_signal]
}

# SUPPLY ABOVE M7
# M8 and M9 carry the supply mesh and nothing else, and no layer above M9 is used.
set mesh_layers {}
set above_mesh 0
dict for {value count} $supply_levels {
    if {$value > 9} {
        incr above_mesh
    } elseif {$value > 7} {
        lappend mesh_layers M$value
    }
}
set mesh_ok [expr {[lsort $mesh_layers] eq {M8 M9} && !$above_mesh && ![llength $signal_high]}]
report supply_layers $mesh_ok [format "supply on %s above M7, signal wiring there on %d nets" \
    [expr {[llength $mesh_layers] ? [join [lsort $mesh_layers] { and }] : "no layer"}] [llength $signal_high]]

# IR SOURCES
# The sources stand for the bump array. Each must lie on an M9 strap of its own net, the
# points of one bump run along its strap, and the bumps of a rail form a full grid at the
# bump pitch, the other rail half a pitch away in both directions.
proc toml_sources {path} {
    set script {
import sys, tomllib
def power(path):
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    yield data.get("power", {})
    include = data.get("include")
    for name in ([include] if isinstance(include, str) else include or []):
        yield from power(name)
for table in power(sys.argv[1]):
    for net, points in table.get("sources", {}).items():
        for layer, x, y in points:
            print(net, layer, x, y)
}
    return [exec python3 -c $script $path]
}

proc bump_pitch_of {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {![regexp {bump array over the block with a\s+pitch of ([0-9.]+) um} $text -> pitch]} {
        return ""
    }
    return $pitch
}

proc on_strap {net x y} {
    global dbu
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
                continue
            }
            if {$px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
                return 1
            }
        }
    }
    return 0
}

# Groups the points of each x into bumps, whose points lie at most 4 um apart. A bump at the
# die edge keeps only its points inside the core, so its centre is taken from the whole
# bumps: the one of its two possible centres that lies on their grid.
proc bump_groups {points} {
    set columns {}
    foreach point $points {
        lassign $point x y
        dict lappend columns $x $y
    }
    set groups {}
    dict for {x ys} $columns {
        set ys [lsort -real $ys]
        set group [list [lindex $ys 0]]
        foreach y [lrange $ys 1 end] {
            if {$y - [lindex $group end] > 4.001} {
                lappend groups [list $x $group]
                set group {}
            }
            lappend group $y
        }
        lappend groups [list $x $group]
    }
    return $groups
}

proc bump_centres {groups pitch} {
    set size 0
    foreach group $groups {
        set size [expr {max($size, [llength [lindex $group 1]])}]
    }
    set whole {}
    foreach group $groups {
        lassign $group x ys
        if {[llength $ys] == $size} {
            lappend whole [list $x [expr {([lindex $ys 0] + [lindex $ys end]) / 2.0}]]
        }
    }
    if {![llength $whole]} {
        return {}
    }
    set row [lindex $whole 0 1]
    set half_span [expr {([lindex $groups 0 1 end] - [lindex $groups 0 1 0]) / 2.0}]
    foreach group $groups {
        lassign $group x ys
        if {[llength $ys] == $size} {
            set half_span [expr {([lindex $ys end] - [lindex $ys 0]) / 2.0}]
            break
        }
    }
    set centres $whole
    foreach group $groups {
        lassign $group x ys
        if {[llength $ys] == $size} {
            continue
        }
        set found ""
        foreach centre [list [expr {[lindex $ys 0] + $half_span}] [expr {[lindex $ys end] - $half_span}]] {
            set offset [expr {fmod(abs($centre - $row), $pitch)}]
            if {$offset < 0.01 || $pitch - $offset < 0.01} {
                set found $centre
            }
        }
        if {$found eq ""} {
            return {}
        }
        lappend centres [list $x $found]
    }
    return $centres
}

proc steps_equal {values pitch} {
    set values [lsort -real -unique $values]
    foreach a [lrange $values 0 end-1] b [lrange $values 1 end] {
        if {abs($b - $a - $pitch) > 0.01} {
            return 0
        }
    }
    return 1
}

set pitch [bump_pitch_of $floorplan_note]
if {[catch {toml_sources $config_file} listing]} {
    report ir_sources 0 "cannot read the sources of signoff/swf.toml"
} elseif {$pitch eq ""} {
    report ir_sources 0 "no bump pitch found in the floorplan document"
} elseif {[string trim $listing] eq ""} {
    report ir_sources 0 "no \[power\] sources in signoff/swf.toml"
} else {
    set points {}
    set off_strap {}
    foreach line [split [string trim $listing] \n] {
        lassign $line name layer x y
        set net [$block findNet $name]
        if {$net eq "NULL" || $layer ne "M9" || ![on_strap $net $x $y]} {
            lappend off_strap "$name $layer $x $y"
        }
        dict lappend points $name [list $x $y]
    }
    set problems {}
    set bumps {}
    set origins {}
    foreach name {VDD VSS} {
        if {![dict exists $points $name]} {
            lappend problems "no $name sources"
            continue
        }
        set centres [bump_centres [bump_groups [dict get $points $name]] $pitch]
        if {![llength $centres]} {
            lappend problems "$name points form no bump grid"
            continue
        }
        set xs [lsort -real -unique [lmap centre $centres {lindex $centre 0}]]
        set ys [lsort -real -unique [lmap centre $centres {lindex $centre 1}]]
        if {![steps_equal $xs $pitch] || ![steps_equal $ys $pitch]
            || [llength $centres] != [llength $xs] * [llength $ys]} {
            lappend problems "$name bumps not a full grid at $pitch um"
        }
        lappend bumps "[llength $centres] $name"
        dict set origins $name [list [lindex $xs 0] [lindex $ys 0]]
    }
    if {[dict size $origins] == 2} {
        lassign [dict get $origins VDD] vdd_x vdd_y
        lassign [dict get $origins VSS] vss_x vss_y
        set half [expr {$pitch / 2.0}]
        foreach offset [list [expr {$vdd_x - $vss_x}] [expr {$vdd_y - $vss_y}]] {
            set remainder [expr {fmod(abs($offset), $pitch)}]
            if {abs($remainder - $half) > 0.01} {
                lappend problems "VDD and VSS grids not half a pitch apart"
                break
            }
        }
    }
    if {[llength $off_strap]} {
        lappend problems "[llength $off_strap] points off the M9 straps, such as [lindex $off_strap 0]"
    }
    set count [llength [split [string trim $listing] \n]]
    set figure [format "%d points, %s bumps at %s um" $count [join $bumps " and "] $pitch]
    if {[llength $problems]} {
        append figure ", [join $problems {, }]"
    }
    report ir_sources [expr {![llength $problems]}] $figure
}

if {$failures} {
    puts "targets: $failures of 4 failed"
    exit 1
}
puts "targets: all 4 met"
