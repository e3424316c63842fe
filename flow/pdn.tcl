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

# A via stack from M6 straight to M9 leaves 1.6 um wide pads on M7, which the M7 width rule
# forbids. Narrow M7 straps under the M9 straps carry the stack instead, and they also halve
# the drop under the register files, whose current otherwise runs along M6 to the next stack.
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
set m7_offset [expr {$mesh_offset + ($mesh_width - $m7_strap_width) / 2}]
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width \
    -spacing [expr {$mesh_pitch / 2 - $m7_strap_width}] -pitch $mesh_pitch -offset $m7_offset

foreach layer $power_layers {
    add_pdn_stripe -grid core -layer $layer -width $mesh_width -spacing $mesh_spacing \
        -pitch $mesh_pitch -offset $mesh_offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays above M6 break the cut spacing rules of V6 and V8, so the pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_mesh
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_mesh

# MACRO GRIDS
set halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_master -halo $halo
dict with macro_strap {
    add_pdn_stripe -grid banks -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

# A register file draws 7 mW on a sixth of a bank's area, so its grid has twice the straps.
define_pdn_grid -name register_files -voltage_domains CORE -macro \
    -cells [list $tag_master $rbuf_master] -halo $halo
dict with regfile_strap {
    add_pdn_stripe -grid register_files -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

pdngen

# CHECKS
foreach net {VDD VSS} {
    check_power_grid -net $net
}

set out_dir [file join $build_dir pdn]
file mkdir $out_dir
write_db [file join $out_dir $design.odb]
write_def [file join $out_dir $design.def]
