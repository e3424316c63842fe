source [file join [file dirname [file normalize [info script]]] settings.tcl]
source [file join $flow_dir scan.tcl]
set_thread_count $threads

# The 3:2 outline that the starting utilization gives a trial netlist, measured as the
# floorplan measures it. Nothing is written but the figures.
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

# AREA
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
set total_area [expr {$cell_area + $macro_area}]

foreach lib [$db getLibs] {
    if {[$lib findSite $site] ne "NULL"} {
        set site_master [$lib findSite $site]
    }
}
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set site_width [expr {double([$site_master getWidth]) / $dbu}]

# OUTLINE AT THE TARGET
# Every row count is tried, and the one whose exact 3:2 die comes nearest the target is kept.
set best_miss 1.0
for {set rows 200} {$rows < 2000} {incr rows} {
    set height [expr {$rows * $row_height + 2 * $core_margin}]
    set width [expr {$die_aspect * $height}]
    set sites [expr {int(floor(($width - 2 * $core_margin) / $site_width))}]
    set core [expr {$rows * $row_height * $sites * $site_width}]
    set miss [expr {abs($total_area / $core - $utilization)}]
    if {$miss < $best_miss} {
        set best_miss $miss
        set best_rows $rows
        set best_sites $sites
    }
}
set height [expr {round(($best_rows * $row_height + 2 * $core_margin) * $dbu) / double($dbu)}]
set width [expr {round($die_aspect * $height * $dbu) / double($dbu)}]
set core_width [expr {$best_sites * $site_width}]
set core_height [expr {$best_rows * $row_height}]

# FIXED OUTLINE
set fixed_width [expr {$core_sites * $site_width}]
set fixed_height [expr {$core_rows * $row_height}]

set out [open $::env(SWF_STUDY_OUTLINE) w]
puts $out "netlist $netlist"
puts $out [format "cell_area_um2 %.3f" $cell_area]
puts $out [format "macro_area_um2 %.3f" $macro_area]
puts $out [format "target_utilization_pct %.2f" [expr {100.0 * $utilization}]]
puts $out [format "outline_rows_sites %d %d" $best_rows $best_sites]
puts $out [format "outline_die_um %.3f %.3f" $width $height]
puts $out [format "outline_core_um %.3f %.3f" $core_width $core_height]
puts $out [format "outline_die_area_um2 %.1f" [expr {$width * $height}]]
puts $out [format "outline_utilization_pct %.2f" [expr {100.0 * $total_area / ($core_width * $core_height)}]]
puts $out [format "fixed_rows_sites %d %d" $core_rows $core_sites]
puts $out [format "fixed_die_um %.3f %.3f" $die_width $die_height]
puts $out [format "fixed_utilization_pct %.2f" [expr {100.0 * $total_area / ($fixed_width * $fixed_height)}]]
close $out
