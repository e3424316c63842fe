# DRIVERS AND LOADS
# Timing views are written with port_drivers at 0, because a view must not count the driver into its arcs.
if {![info exists ::port_drivers] || $::port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

set_load 4 [all_outputs]
set_load 8 [get_ports m_axi_* -filter "direction == output"]

# BUDGETS
# Port delays count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set lite_edge [at_mean_arrival lite_clk]

proc constrain_ports {patterns edge budget} {
    set inputs [get_ports $patterns -filter "direction == input"]
    set outputs [get_ports $patterns -filter "direction == output"]
    set_input_delay {*}$edge -max $budget $inputs
    set_input_delay {*}$edge -min 0 $inputs
    set_output_delay {*}$edge -max $budget $outputs
    set_output_delay {*}$edge -min 0 $outputs
}

# win_ready, m_axi_arready, s_axil_bready and s_axil_rready load their interface's output register
# directly, so their budgets bind the paths to the enables of those registers.

# Block requests, west edge
constrain_ports req_* $core_edge 360

# Search windows, east edge
constrain_ports win_* $core_edge 320

# Tile reads, north edge
constrain_ports m_axi_* $core_edge 410

# Register access, west edge
constrain_ports s_axil_* $lite_edge 900

# Scan chains, south edge
constrain_ports {scan_in* scan_out*} $core_edge $scan_budget
