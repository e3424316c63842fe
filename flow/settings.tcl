# PATHS
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set build_dir [file join $root_dir build swf]
if {[info exists ::env(SWF_BUILD_DIR)]} {
    set build_dir [file normalize $::env(SWF_BUILD_DIR)]
}
set design swf_top

if {[info exists ::env(PLATFORM_DIR)]} {
    set platform_dir $::env(PLATFORM_DIR)
} else {
    set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
}

# Other netlists and constraint files can be given for trial runs.
if {[info exists ::env(SWF_NETLIST)]} {
    set netlist $::env(SWF_NETLIST)
} else {
    set netlist [file join $build_dir synth swf_top.v]
}
if {[info exists ::env(SWF_SDC)]} {
    set sdc_file $::env(SWF_SDC)
} else {
    set sdc_file [file join $root_dir constraints swf_func.sdc]
}

set threads 8

# LIBRARIES
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
    $platform_dir/lef/fakeram_256x64.lef \
    $platform_dir/lef/fakeregfile_64x64.lef \
    $platform_dir/lef/fakeregfile_128x64.lef]

set slow_libs {}
foreach vt {LVT RVT SLVT} {
    lappend slow_libs \
        $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs \
    $platform_dir/lib/NLDM/fakeram_256x64.lib \
    $platform_dir/lib/NLDM/fakeregfile_64x64.lib \
    $platform_dir/lib/NLDM/fakeregfile_128x64.lib

set rc_file $platform_dir/setRC.tcl
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* ICG*}

# FLOORPLAN
set site asap7sc7p5t
set utilization 0.56          ;# standard cells with scan flops, and macros, over the core
set die_aspect 1.5            ;# width over height, exact
set core_margin 2.16          ;# 8 rows, 40 sites

# The outline was sized at RTL freeze, from the first synthesis with LOOKAHEAD chosen, as the
# 3:2 die whose core comes nearest 56%. It is fixed from then on, so that no netlist change
# moves the outline, the pins or the hand-off LEF.
set core_rows 599
set core_sites 4532
set die_width 249.075
set die_height 166.050
set macro_halo 1.0
set row_min_width 14.0        ;# shorter row pieces beside macros get no tap
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# bank array
set bank_master fakeram_256x64
set bank_channel 8.0          ;# between the pin edges of a mirrored pair
set bank_pair_gap 2.0         ;# back to back, two halos
set bank_east_margin 16.0     ;# room for the aligner and the win_ escapes, wide enough for taps
# Parity 0 is the north row. Even columns face east, odd columns west.
set bank_orient {north_even R180 north_odd MX south_even MY south_odd R0}

# tag arrays and refill buffers
set tag_master fakeregfile_64x64
set tag_gap 4.0
set tag_band_gap 2.0          ;# from the tags' east edge to the first bank column
set tag_orient MY             ;# pins face the middle band
set rbuf_master fakeregfile_128x64
set rbuf_channel 8.0
set rbuf_bank_gap 2.0
set rbuf_orient {west MY east R0}

# pins, in order along each edge (west to east, south to north)
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_edge_margin 4.0

proc bus_bits {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "${name}\[$i\]"
    }
    return $bits
}

set win_low [bus_bits win_data 128]
set win_high [lrange [bus_bits win_data 256] 128 end]
set pins_east [concat $win_low win_valid win_ready win_last $win_high]

set axil_read [concat s_axil_arvalid s_axil_arready [bus_bits s_axil_araddr 12] \
    s_axil_rvalid s_axil_rready [bus_bits s_axil_rdata 32] [bus_bits s_axil_rresp 2]]
set request [concat req_valid req_ready [bus_bits req_data 48]]
set axil_write [concat s_axil_awvalid s_axil_awready [bus_bits s_axil_awaddr 12] \
    s_axil_wvalid s_axil_wready [bus_bits s_axil_wdata 32] [bus_bits s_axil_wstrb 4] \
    s_axil_bvalid s_axil_bready [bus_bits s_axil_bresp 2]]
set pins_west [concat $axil_read $request $axil_write]

set axi_read_address [concat m_axi_arvalid m_axi_arready [bus_bits m_axi_arid 4] \
    [bus_bits m_axi_araddr 40] [bus_bits m_axi_arlen 8] [bus_bits m_axi_arsize 3] \
    [bus_bits m_axi_arburst 2]]
set axi_read_data [concat m_axi_rvalid m_axi_rready [bus_bits m_axi_rid 4] \
    [bus_bits m_axi_rresp 2] m_axi_rlast [bus_bits m_axi_rdata 128]]
set pins_north [concat $axi_read_address $axi_read_data]

set scan_pairs {}
for {set i 0} {$i < 16} {incr i} {
    lappend scan_pairs "scan_in\[$i\]" "scan_out\[$i\]"
}
set pins_south [concat scan_mode scan_en $scan_pairs lite_rst_n rst_n lite_clk clk]

# POWER GRID
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {width 0.12 spacing 0.072 pitch 2.7 offset 0.300}
set m6_strap {width 0.288 spacing 0.096 pitch 2.7 offset 0.513}
set mesh_width 2.0             ;# the widest that M8 allows, since the drop under the register files runs through the mesh
set mesh_pitch 10.0           ;# five straps of a net to a 50 um bump pitch, the other rail 25 um over
set mesh_offset 5.0
set m7_strap_width 0.544      ;# under each M9 strap, below the 640 nm M7 width limit
set macro_strap {width 0.12 spacing 0.072 pitch 1.35 offset 0.675}   ;# over the banks, onto their M4 pins
set regfile_strap {width 0.12 spacing 0.072 pitch 0.675 offset 0.3375}   ;# twice as dense over the register files
# V6 bar cuts need 45 nm between them and V8 cuts a 0.114 um pitch.
set cut_pitch_m6 {0.34 0.114}
set cut_pitch_mesh {0.114 0.114}
set m8_resistance 8.4e-3      ;# ohm/um, from the extraction rules
set m9_resistance 8.9e-3

# drop estimate
# Each rail's bumps sit on a 50 um grid on its own M9 straps, the two grids half a pitch apart.
# A bump feeds its strap at five points under a 16 um pad.
set bump_pitch 50.0
set bump_origin {VDD {32.16 12.35} VSS {7.16 37.35}}
set bump_points {-8 -4 0 4 8}
set supply_volts 0.63
# The specification's macro power, plus the macros' own Liberty power at the workload (3.1 mW
# a bank and 6.0 mW a register file), which the sign-off drop analysis adds to it.
set macro_power {fakeram_256x64 5.1e-3 fakeregfile_64x64 7.0e-3 fakeregfile_128x64 7.0e-3}

# SCAN
set scan_chains 16
set scan_clocks {clk lite_clk}
set scan_bin 5.4              ;# row band height of the serpentine order
set sync_first_stage {*u_sync/first_stage*}

# PLACEMENT
set signal_layers M2-M7
set clock_layers M4-M7
set power_layers {M8 M9}
set place_density 0.68
set place_pad 1
set spare_sites {
    tile_address u_pred/*tile_*
    row_address  u_seq/*address*
    aligner      u_align/*
}
set spare_cells {
    NAND2x1_ASAP7_75t_L 8
    NOR2x1_ASAP7_75t_L 8
    AOI22x1_ASAP7_75t_L 4
    OAI22x1_ASAP7_75t_L 4
    XOR2x1_ASAP7_75t_L 4
    INVx2_ASAP7_75t_L 4
    BUFx2_ASAP7_75t_L 2
    SDFHx1_ASAP7_75t_L 4
}
