source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_db [file join $build_dir route $design.odb]

set out_dir [file join $build_dir final]
file mkdir $out_dir

# FILL
# Each gap takes fillers of its neighbours' threshold voltage, so all three are offered.
set filler_cells {}
foreach vt {L R SL} {
    lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $filler_cells
global_connect
check_placement

# DATABASE, DEF AND NETLIST
# Both are written before any extraction, which would drop the router's patches.
write_db [file join $out_dir $design.odb]
write_def [file join $out_dir $design.def]
write_verilog -remove_cells [concat $filler_cells $tap_cell] [file join $out_dir $design.v]

# GDS
# The kit ships no layout for its memory macros, so their cells stay empty in the stream.
set layout_files {}
foreach vt {L R SL} {
    lappend layout_files $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
exec $::env(PYTHON_EXE) [file join $flow_dir stream.py] \
    --def [file join $out_dir $design.def] \
    --top $design \
    --tech $platform_dir/KLayout/asap7.lyt \
    --lef {*}[concat $tech_lef $cell_lefs $macro_lefs] \
    --gds {*}$layout_files \
    --allow-empty {fake(ram|regfile)_.*} \
    --out [file join $out_dir $design.gds] >@ stdout 2>@ stderr
