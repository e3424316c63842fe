source [file join [file dirname [file normalize [info script]]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
# PICTURE_STAGE names the stage to draw (place, cts or final); placement by default.
set stage place
if {[info exists ::env(PICTURE_STAGE)]} {
    set stage $::env(PICTURE_STAGE)
}
read_def [file join $build_dir $stage $design.def]

set out_dir [file join $build_dir pictures]
file mkdir $out_dir

# The images are drawn inside the viewer, which ignores display settings in batch mode.
proc draw_pictures {out_dir} {
    set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]

    # LAYOUT
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution [expr {$height / 1200}] [file join $out_dir swf_placed.png]

    # POWER GRID
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
    save_image -resolution [expr {$height / 1200}] [file join $out_dir swf_grid.png]

    # PLACEMENT DENSITY
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible true
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::set_heatmap Placement ShowLegend 1
    gui::set_heatmap Placement rebuild
    save_image -resolution [expr {$height / 1200}] [file join $out_dir swf_density.png]

    # Cells are too small to draw at this scale, so the small picture carries the density map.
    gui::set_heatmap Placement ShowLegend 0
    save_image -resolution [expr {$height / 300}] [file join $out_dir swf_placed_small.png]
}

# Routed stages show their wires by layer and the clock nets alone.
proc draw_routes {out_dir stage} {
    set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]

    # LAYOUT
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution [expr {$height / 1200}] [file join $out_dir swf_${stage}.png]
    save_image -resolution [expr {$height / 300}] [file join $out_dir swf_${stage}_small.png]

    # CLOCK NETS
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Instances/StdCells/*" visible false
    save_image -resolution [expr {$height / 1200}] [file join $out_dir swf_${stage}_clock.png]
}

# A metal-only revision marks its used spares and rerouted nets, listed by its stage.
proc draw_marks {out_dir marks} {
    set height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Labels" visible true
    set list [open $marks]
    while {[gets $list line] >= 0} {
        lassign $line kind name
        if {$kind eq "inst"} {
            select -type Inst -name $name -highlight 0
        } else {
            select -type Net -name $name -highlight 1
        }
    }
    close $list
    gui::clear_selections
    foreach {group x y} {tile_address 66 96 row_address 142 116 aligner 224 79} {
        gui::add_label [expr {$x - 12}] $y "spares: $group" "" white 24
    }
    save_image -resolution [expr {$height / 1200}] [file join $out_dir swf_metal_marks.png]
}

if {[info exists ::env(PICTURE_MARKS)]} {
    gui::show "draw_marks $out_dir $::env(PICTURE_MARKS)" false
} elseif {$stage eq "place"} {
    gui::show "draw_pictures $out_dir" false
} else {
    gui::show "draw_routes $out_dir $stage" false
}
