source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db [file join $build_dir floorplan $design.odb]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $power_layers

add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins

foreach layer {M5 M6} strap [list $m5_strap $m6_strap] {
    dict with strap {
        add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
            -pitch $pitch -offset $offset
    }
}

set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
foreach layer $power_layers {
    add_pdn_stripe -grid core -layer $layer -width $mesh_width -spacing $mesh_spacing \
        -pitch $mesh_pitch -offset $mesh_offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays above M6 break the cut spacing rules of V6 and V8, so the pitch is set.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch $cut_pitch_stack
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_mesh

# MACRO GRIDS
set halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells [list $bank_master $tag_master $rbuf_master] -halo $halo
dict with macro_strap {
    add_pdn_stripe -grid macros -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net
}

set out_dir [file join $build_dir pdn]
file mkdir $out_dir
write_db [file join $out_dir $design.odb]
write_def [file join $out_dir $design.def]
