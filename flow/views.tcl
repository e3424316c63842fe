source [file join [file dirname [file normalize [info script]]] settings.tcl]

# LEVEL AND CORNER
# VIEWS_LEVEL is the build folder of the level whose final/ layout is handed off.
set level_dir [file join $root_dir build eco]
if {[info exists ::env(VIEWS_LEVEL)]} {
    set level_dir [file normalize $::env(VIEWS_LEVEL)]
}
set views_dir [file join $root_dir build views]
if {[info exists ::env(VIEWS_DIR)]} {
    set views_dir [file normalize $::env(VIEWS_DIR)]
}
set abstract [expr {[info exists ::env(VIEWS_ABSTRACT)] && $::env(VIEWS_ABSTRACT)}]
if {!$abstract} {
    set corner $::env(VIEWS_CORNER)
    if {$corner ni {SS TT FF}} {
        error "VIEWS_CORNER is $corner, not SS, TT or FF"
    }
}
set final_odb [file join $level_dir final $design.odb]
file mkdir $views_dir

# The writers put their version in a comment on the first line, which is dropped so that a
# view changes only with the layout. The abstract also obstructs the implant layers and the
# supply layers, and only M1 to M7 are kept, so that the top can run its own straps on M8 and
# M9 between the block's supply pins.
proc copy_view {from to {kept_obstructions {}}} {
    set input [open $from]
    set output [open $to w]
    if {[gets $input line] >= 0 && ![regexp {^\s*(#|/\*)} $line]} {
        puts $output $line
    }
    set obstructions 0
    set dropped 0
    while {[gets $input line] >= 0} {
        if {[llength $kept_obstructions]} {
            if {[regexp {^\s*OBS\s*$} $line]} {
                set obstructions 1
            } elseif {$obstructions && [regexp {^\s*END\s*$} $line]} {
                set obstructions 0
                set dropped 0
            } elseif {$obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
                set dropped [expr {$layer ni $kept_obstructions}]
            }
            if {$dropped} {
                continue
            }
        }
        puts $output $line
    }
    close $input
    close $output
    file delete $from
}

# LIBRARIES AND LAYOUT
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
if {!$abstract} {
    # The macros have a typical view only, which stands in at every corner.
    foreach lib $slow_libs {
        if {![string match *fake* $lib]} {
            set lib [string map [list _SS_ _${corner}_] $lib]
        }
        read_liberty $lib
    }
}
read_db $final_odb

# ABSTRACT
if {$abstract} {
    set lef_file [file join $views_dir $design.lef]
    write_abstract_lef -bloat_occupied_layers $lef_file.raw
    copy_view $lef_file.raw $lef_file {M1 M2 M3 M4 M5 M6 M7}
} else {
    # PARASITICS
    # The platform's rules hold one model, so the three corners share their wire values.
    set spef_file [file join $views_dir ${design}_$corner.spef]
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef_file
    read_spef $spef_file

    # TIMING MODEL
    # A view must not count a driver into its arcs, so the constraints are read without them.
    set ::clock_tree_built 1
    set ::port_drivers 0
    read_sdc [file join $root_dir constraints swf_func.sdc]
    report_worst_slack -max
    report_worst_slack -min

    set lib_file [file join $views_dir ${design}_$corner.lib]
    write_timing_model -library_name ${design}_$corner $lib_file.raw
    copy_view $lib_file.raw $lib_file
}
