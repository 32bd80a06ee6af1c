# Flow configuration

# Release 1.0's folders and constraints
# FLOW_SETTINGS names the settings file of another configuration, such as the
# 140 MHz grade, which sets these again and may add its own.
set flow_dir build/flow
set netlist build/synth/hdm.v
set sdc constraints/hdm_func.sdc
if {[info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_SETTINGS)
}
