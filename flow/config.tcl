# Flow configuration

# Release 1.0's folders and constraints
# FLOW_SETTINGS names the settings file of another configuration, such as the
# 140 MHz grade, which sets these again and may add its own.
set flow_dir build/flow
set netlist build/synth/hdm.v
set sdc constraints/hdm_func.sdc

# Floorplan and placement of release 1.0
# The free height of the core goes to each lane band and the middle band,
# and the free width to the west column, the vertical channel and the east
# column, in these shares. Global placement fills each bin to the density
# given.
set band_shares {240 200}
set column_shares {250 120 400}
set placement_options {-timing_driven -density 0.6}

# Setup margin of the repair on the global routes
set route_setup_margin 0.02

if {[info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_SETTINGS)
}
