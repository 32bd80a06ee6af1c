# Release 1.3 settings

# Folders and constraints
# POWER_DIR moves the whole build, as for the trial of release 1.1's RTL.
set power_dir build/power
if {[info exists ::env(POWER_DIR)]} {
    set power_dir $::env(POWER_DIR)
}
set flow_dir $power_dir/flow
set netlist $power_dir/synth/hdm.v
set sdc constraints/hdm_func.sdc

# Release 1.0's outline
# Release 1.3 replaces release 1.1 in the chip floorplan, so its core keeps
# 399 rows of 5,039 sites whatever its cell area.
set outline_rows 399
set outline_sites 5039

# Release 1.0's pins
set pins_from build/flow/route.def

# Middle channel entrances and a taller middle band
# With the clock gates in place of enable multiplexers, the global routes
# overflowed by one track under SRAM row 3 where the vertical channel meets
# the middle band, first on Metal1 at the trace SRAM's corner, then with the
# entrances capped alone on Metal3 at the state SRAM's corner. The grade met
# the same overflow with a cap of 35% over 40 um of the middle band and the
# channel and a middle band of 220 of the free height's 680 shares.
set entrance_density 35
set entrance_depth 40.0
set band_shares {230 220}

# Port buffers as placed
# Hold repair would otherwise shrink port buffers to sg13g2_buf_1 on long
# port nets, which breaks the 0.5 ns edge that the port paths are held to.
set keep_port_buffers 1

# Power recovery on the routed layout
# The routed database is timed on its extracted wires with sign-off's spread
# of capacitance. Cells that repair sized up or put in are then made smaller
# or taken out where the setup slack stays above its margin at the slow
# corner and the hold slack above its margin at both corners. A cell is tried
# a size smaller where its slack exceeds the margin by 0.2 ns, and keeps the
# smaller size where the margin holds and its edge stays within 0.5 ns at
# every load. A repair buffer is taken out where its driver has 0.5 ns over
# the setup margin and its loads 0.15 ns over the hold margin.
set recover_dir $power_dir/recover
set recover_setup_margin 0.25
set recover_hold_margin 0.05
set recover_downsize_slack 0.2
set recover_slew_ns 0.5
set recover_remove_slack 0.5
set recover_remove_hold 0.15

# Timing ECO on the recovered layout
set eco_start $recover_dir/route.odb
set eco_dir $power_dir/eco
set eco_setup_margin 0.05
set eco_hold_margin 0.05
set eco_port_slew_ns 0.3

# SRAM clock advance window
# Release 1.0 asks for 0.9 ns, and its routed layout has 1.00 to 1.05 ns at
# the slow corner. With the clock gates of release 1.3, a state SRAM came out
# 1.009 ns ahead at the tree stage in a build with some of the gates, which
# the window of 0.1 ns stopped. The window of 0.15 ns admits the advance that
# release 1.0 itself has.
set sram_advance_window 0.15
