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

# Let repair resize the port buffers
set keep_port_buffers 0

if {[info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_SETTINGS)
}

# Options of every hold repair
# Where the configuration asks, hold repair pads only the ends that miss its
# margin and keeps nothing in hand at the ends that meet it.
proc hold_options {} {
    if {[info exists ::hold_missed_only] && $::hold_missed_only} {
        return -hold_missed_only
    }
    return {}
}

# Hold the buffer at every signal port, where the configuration asks
# Hold repair otherwise shrinks a port's buffer to slow the path behind it,
# which leaves a cell of the smallest drive on a long port net. The buffers
# are found by the names that placement gives them, since a hold cell may
# later stand between a port and its buffer. The mark does not travel in DEF,
# so every stage that reads one sets it again.
proc hold_port_buffers {} {
    if {!$::keep_port_buffers} {
        return
    }
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(input\d+|output\d+|test_mode_buffer)$} [$inst getName]]} {
            $inst setDoNotTouch 1
            incr count
        }
    }
    puts "config: $count port buffers held"
}

# Spare cells, where the configuration places clusters
# A spare has no timing path, so repair and recovery would shrink or remove
# it. Every stage that reads a database holds the clusters again, since the
# mark does not travel in DEF, and the recovery and the timing ECO also pass
# them over by name.
proc spare_cell {inst} {
    regexp {^spare_clusters\\?\[\d+\\?\]\.cluster_cells\.} [$inst getName]
}

proc hold_spare_clusters {} {
    if {![info exists ::spare_places]} {
        return
    }
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[spare_cell $inst]} {
            $inst setDoNotTouch 1
            incr count
        }
    }
    puts "config: $count spare cells held"
}

# Release spare cells for a step that rewires their pins
# The scan stitch and the shift enable's tree move the shift pins of every
# spare flop and gate, and the tree builder moves the flops' clock pins. The
# stage holds the clusters again when the step is done.
proc release_spare_cells {kind} {
    if {![info exists ::spare_places]} {
        return
    }
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[spare_cell $inst] && ($kind eq "all" || [string match sg13g2_sdf* [[$inst getMaster] getName]])} {
            $inst setDoNotTouch 0
            incr count
        }
    }
    puts "config: $count spare cells released"
}
