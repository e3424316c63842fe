source [file join [file dirname [file normalize [info script]]] settings.tcl]
source [file join $flow_dir scan.tcl]
set_thread_count $threads

# LIBRARIES AND NETLIST
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $netlist
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
scan_swap_flops

# DIE AND CORE
# The outline comes from the settings. The starting utilization is measured on this netlist,
# with its scan flops and macros, and the floorplan check holds it to the target.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [$db getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set site_master [$lib findSite $site]
    }
}
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set site_width [expr {double([$site_master getWidth]) / $dbu}]

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_sites * $site_width}]
set core_y1 [expr {$core_y0 + $core_rows * $row_height}]
if {$core_x1 + $core_margin > $die_width + 1e-6 || $core_y1 + $core_margin > $die_height + 1e-6} {
    error "core $core_x1 x $core_y1 does not fit the die $die_width x $die_height"
}

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts [format "cells %.1f um2, macros %.1f um2, starting utilization %.2f%%" \
    $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# MACROS
# Macro pins are on M4 at one vertical edge, so each macro's y is moved by less than one
# M4 pitch to put its pins on tracks, always away from the core edge.
set m4_grid [$block findTrackGrid [[$db getTech] findLayer M4]]
set m4_tracks [$m4_grid getGridY]
set m4_first [expr {double([lindex $m4_tracks 0]) / $dbu}]
set m4_pitch [expr {double([lindex $m4_tracks 1] - [lindex $m4_tracks 0]) / $dbu}]

proc macro_on_track {master orient y direction} {
    global dbu m4_first m4_pitch
    set pin_y {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set pin_y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
        break
    }
    set height [expr {double([$master getHeight]) / $dbu}]
    if {$orient in {MX R180}} {
        set pin_y [expr {$height - $pin_y}]
    }
    set steps [expr {($y + $pin_y - $m4_first) / $m4_pitch}]
    if {$direction > 0} {
        set steps [expr {ceil($steps - 1e-6)}]
    } else {
        set steps [expr {floor($steps + 1e-6)}]
    }
    return [expr {round(($m4_first + $steps * $m4_pitch - $pin_y) * $dbu) / double($dbu)}]
}

proc on_site {x} {
    global core_x0 site_width dbu
    set steps [expr {round(($x - $core_x0) / $site_width)}]
    return [expr {round(($core_x0 + $steps * $site_width) * $dbu) / double($dbu)}]
}

# bank array, east three quarters
set bank [$db findMaster $bank_master]
set bank_width [expr {double([$bank getWidth]) / $dbu}]
set bank_height [expr {double([$bank getHeight]) / $dbu}]
set pair_width [expr {2 * $bank_width + $bank_channel}]
set bank_x0 [expr {$core_x1 - $bank_east_margin - 4 * $pair_width - 3 * $bank_pair_gap}]
array set orient_of $bank_orient

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} {
        continue
    }
    if {![regexp {_p(\d+)_c(\d+)\W} [$inst getName] -> parity column]} {
        error "bank [$inst getName] names no parity and column"
    }
    set pair [expr {$column / 2}]
    set x [expr {$bank_x0 + $pair * ($pair_width + $bank_pair_gap)}]
    if {$column % 2} {
        set x [expr {$x + $bank_width + $bank_channel}]
        set side odd
    } else {
        set side even
    }
    if {$parity == 0} {
        set orient $orient_of(north_$side)
        set y [macro_on_track $bank $orient [expr {$core_y1 - $bank_height}] -1]
    } else {
        set orient $orient_of(south_$side)
        set y [macro_on_track $bank $orient $core_y0 1]
    }
    place_macro -macro_name [$inst getName] -location [list [on_site $x] $y] \
        -orientation $orient -exact
}

# tag arrays, west quarter beside the middle band, ways 0-3 below ways 4-7
set tag [$db findMaster $tag_master]
set tag_width [expr {double([$tag getWidth]) / $dbu}]
set tag_height [expr {double([$tag getHeight]) / $dbu}]
set band_middle [expr {($core_y0 + $core_y1) / 2}]
set tag_x [on_site [expr {$bank_x0 - $tag_band_gap - $tag_width}]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tag_master} {
        continue
    }
    if {![regexp {u_tag(\d+)\W} [$inst getName] -> index]} {
        error "tag array [$inst getName] has no index"
    }
    if {$index == 0} {
        set y [expr {$band_middle - $tag_gap / 2 - $tag_height}]
        set y [macro_on_track $tag $tag_orient $y -1]
    } else {
        set y [macro_on_track $tag $tag_orient [expr {$band_middle + $tag_gap / 2}] 1]
    }
    place_macro -macro_name [$inst getName] -location [list $tag_x $y] \
        -orientation $tag_orient -exact
}

# refill buffers, north-west against the bank row, pins facing a shared channel
set rbuf [$db findMaster $rbuf_master]
set rbuf_width [expr {double([$rbuf getWidth]) / $dbu}]
set rbuf_height [expr {double([$rbuf getHeight]) / $dbu}]
array set rbuf_orient_of $rbuf_orient
set rbuf_east_x [expr {$bank_x0 - $rbuf_bank_gap - $rbuf_width}]
set rbuf_west_x [expr {$rbuf_east_x - $rbuf_channel - $rbuf_width}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $rbuf_master} {
        continue
    }
    if {![regexp {u_rbuf(\d+)\W} [$inst getName] -> index]} {
        error "refill buffer [$inst getName] has no index"
    }
    set side [expr {$index == 0 ? "west" : "east"}]
    set x [expr {$index == 0 ? $rbuf_west_x : $rbuf_east_x}]
    set orient $rbuf_orient_of($side)
    set y [macro_on_track $rbuf $orient [expr {$core_y1 - $rbuf_height}] -1]
    place_macro -macro_name [$inst getName] -location [list [on_site $x] $y] \
        -orientation $orient -exact
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ROWS AND TAPS
tapcell -distance $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master $tap_cell \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo \
    -row_min_width $row_min_width

# PINS
proc place_edge {pins edge layer from to} {
    global die_width die_height
    set count [llength $pins]
    set step [expr {($to - $from) / double($count)}]
    set position [expr {$from + $step / 2}]
    foreach pin $pins {
        switch $edge {
            west  { set location [list 0 $position] }
            east  { set location [list $die_width $position] }
            south { set location [list $position 0] }
            north { set location [list $position $die_height] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

set pin_bottom [expr {$core_y0 + $pin_edge_margin}]
set pin_top [expr {$core_y1 - $pin_edge_margin}]
set pin_west [expr {$core_x0 + $pin_edge_margin}]
set pin_east [expr {$bank_x0 - $pin_edge_margin}]

place_edge $pins_east east $pin_layer_horizontal $pin_bottom $pin_top
place_edge $pins_west west $pin_layer_horizontal $pin_bottom $pin_top
place_edge $pins_north north $pin_layer_vertical $pin_west $pin_east
place_edge $pins_south south $pin_layer_vertical $pin_west $pin_east

# RESULTS
set out_dir [file join $build_dir floorplan]
file mkdir $out_dir
write_db [file join $out_dir $design.odb]
write_def [file join $out_dir $design.def]
