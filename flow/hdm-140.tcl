# 140 MHz grade settings

# Folders and constraints
# GRADE_DIR moves the whole build, as for the trial of release 1.1's RTL.
set grade_dir build/grade
if {[info exists ::env(GRADE_DIR)]} {
    set grade_dir $::env(GRADE_DIR)
}
set flow_dir $grade_dir/flow
set netlist $grade_dir/synth/hdm.v
set sdc constraints/hdm-140_func.sdc

# Release 1.0's outline
# The grade replaces release 1.0 in the chip floorplan, so its core keeps
# 399 rows of 5,039 sites whatever its cell area.
set outline_rows 399
set outline_sites 5039

# SRAM clock advance
# The read path is the SRAM's clock to DOUT (up to 6.60 ns at the slow
# corner, 6.93 ns with the late derate) into the register at its pins, which
# leaves too little of 7.142 ns. A branch 1.2 ns ahead of the interface
# registers gives it about 1 ns, while the tightest SRAM input, the stall
# copies' path to A_MEN, keeps over 1.5 ns.
set sram_advance 1.2

# Release 1.0's pins
# The pins stay where release 1.0's routed layout has them, so that the chip
# floorplan and its routing take either block.
set pins_from build/flow/route.def

# Middle channel entrances
# The grade's lanes fill the vertical channel beside SRAM rows 2 and 3 and
# the middle band next to it, where every wire between the middle band and
# the lane bands passes. Without a cap the global routes overflowed there by
# one to six tracks. Held to 35% over 40 um of the middle band and the
# channel, they route with room.
set entrance_density 35
set entrance_depth 40.0

# Repair on the global routes with margin
# Extraction read 0.41 to 0.43 ns less setup slack than the global routes in
# three layouts of the grade, so the repair there aims that much higher.
set route_setup_margin 0.45

# Taller middle band
# The arctangent in the middle band has one CORDIC iteration per stage here,
# 486 more registers than in release 1.1, and the middle band's horizontal
# routes overflowed under SRAM row 3. The middle band takes 220 of the free
# height's 680 shares, the lane bands 230 each.
set band_shares {230 220}

# Timing ECO on the routed layout
# The routed database is repaired on its extracted wires, with sign-off's
# spread of capacitance, and written into a folder of its own. A cell on a
# port or stall path whose edge is slower than 0.3 ns at the slow corner is made
# stronger first.
set eco_dir $grade_dir/eco
set eco_setup_margin 0.05
set eco_hold_margin 0.05
set eco_port_slew_ns 0.3

# Port buffers as placed
# With 1.5 ns of clock latency against a minimum input delay of 0, hold
# repair shrank 31 of the port buffers to sg13g2_buf_1, which then drove up
# to 196 fF with a 1.2 ns slew. Held, they keep sg13g2_buf_4, and the
# repair puts its delay beside the registers.
set keep_port_buffers 1
