# Clock trees and clock gates at one corner

set corner $::env(GATES_CORNER)
set sdc constraints/hdm_func.sdc
if {[info exists ::env(GATES_SDC)]} {
    set sdc $::env(GATES_SDC)
}

# Write one record as it is found
set records [open $::env(GATES_OUT) w]
proc record {args} {
    puts $::records [join $args " "]
    flush $::records
}
record corner $corner

# Read the layout, the views of the corner, the constraints and the wires
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set liberty(slow) {
    sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
}
set liberty(fast) {
    sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
}
puts "clock gates: reading $::env(GATES_DB) at the $corner corner"
read_db $::env(GATES_DB)
foreach file $liberty($corner) {
    read_liberty $kit/$file
}
set ::clock_tree_built 1
read_sdc $sdc

# Read the extracted wires, or estimate them for a layout before routing
if {[info exists ::env(GATES_SPEF)]} {
    puts "clock gates: reading $::env(GATES_SPEF)"
    read_spef $::env(GATES_SPEF)
} else {
    puts "clock gates: estimating wires from the placement"
    set_wire_rc -signal -layers {Metal3 Metal2}
    set_wire_rc -clock -layers {Metal5 Metal4}
    if {[info exists ::env(ESTIMATE_RULES)]} {
        source $::env(ESTIMATE_RULES)
    }
    estimate_parasitics -placement
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock latency of a rising edge at one pin, midway between early and late
proc latency {pin} {
    with_output_to_variable text {report_arrival -digits 4 $pin}
    if {![regexp {\(\w+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

# Centre of a cell in um
proc centre {cell} {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Minimum, mean and maximum of a list, and their spread
proc spread {values} {
    if {![llength $values]} {
        return "min - mean - max - skew -"
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    format "min %.3f mean %.3f max %.3f skew %.3f" $low $mean $high [expr {$high - $low}]
}

# Follow a clock net through buffers and inverters to its sinks
# Register clock pins and SRAM clock pins are sinks. A clock gate ends the
# walk at its clock pin and is listed, so that each gate's own sinks are
# those it clocks without a further gate between. Antenna diodes are passed
# over, and any other load is counted.
proc walk {pin} {
    set sinks {}
    set gates {}
    set others 0
    set pending [list $pin]
    while {[llength $pending]} {
        set driver [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set master [[sta::sta_to_db_inst $cell] getMaster]
            set library_cell [get_lib_cells -quiet -of_objects $cell]
            if {[$master getType] eq "CORE_ANTENNACELL"} {
                continue
            } elseif {[$master getName] eq "sg13g2_slgcp_1"} {
                lappend gates $cell
            } elseif {[$master isBlock] || [get_property $load is_register_clock]} {
                lappend sinks $load
            } elseif {$library_cell ne "" && ([get_property $library_cell is_buffer]
                    || [get_property $library_cell is_inverter])} {
                lappend pending [get_pins -of_objects $cell -filter "direction == output"]
            } else {
                incr others
            }
        }
    }
    list $sinks $gates $others
}

# Latencies of the register sinks, SRAMs apart
proc register_latencies {sinks} {
    set values {}
    set srams 0
    set unread 0
    foreach sink $sinks {
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $sink]] getMaster] isBlock]} {
            incr srams
            continue
        }
        set value [latency $sink]
        if {$value eq ""} {
            incr unread
        } else {
            lappend values $value
        }
    }
    list $values $srams $unread
}

# Each clock from its port
# The gates under a clock are walked in turn, each with its level: 1 below
# the port, 2 below a gate of level 1, and so on.
foreach clock {core_clk fabric_clk} {
    lassign [walk [get_ports $clock]] sinks gates others
    set all_sinks $sinks
    set queue {}
    foreach gate $gates {
        lappend queue [list $gate 1 $clock -]
    }
    set gate_count 0
    while {[llength $queue]} {
        lassign [lindex $queue 0] gate level parent_clock parent
        set queue [lrange $queue 1 end]
        incr gate_count
        set name [get_full_name $gate]
        lassign [walk [get_pins -of_objects $gate -filter "direction == output"]] gate_sinks child_gates gate_others
        set all_sinks [concat $all_sinks $gate_sinks]
        foreach child $child_gates {
            lappend queue [list $child [expr {$level + 1}] $clock $name]
        }

        lassign [register_latencies $gate_sinks] values srams unread
        lassign [centre $gate] gate_x gate_y
        set xs {}
        set ys {}
        set loads $child_gates
        foreach sink $gate_sinks {
            lappend loads [get_cells -of_objects $sink]
        }
        foreach load $loads {
            lassign [centre $load] x y
            lappend xs $x
            lappend ys $y
        }
        set distance -
        set farthest -
        if {[llength $xs]} {
            set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            set distance [format %.1f [expr {hypot($gate_x - $centre_x, $gate_y - $centre_y)}]]
            set farthest 0.0
            foreach x $xs y $ys {
                set farthest [expr {max($farthest, hypot($gate_x - $x, $gate_y - $y))}]
            }
            set farthest [format %.1f $farthest]
        }
        set clock_pin [get_pins -of_objects $gate -filter "direction == input && name == CLK"]
        set gate_latency [latency $clock_pin]
        if {$gate_latency eq ""} {
            set gate_latency -
        } else {
            set gate_latency [format %.3f $gate_latency]
        }
        record gate $name clock $clock level $level parent $parent registers [llength $values] srams $srams \
            unread $unread gates [llength $child_gates] others $gate_others distance_um $distance \
            farthest_um $farthest at_x [format %.1f $gate_x] at_y [format %.1f $gate_y] \
            gate_latency $gate_latency {*}[spread $values]
    }

    lassign [register_latencies $all_sinks] values srams unread
    record clock $clock registers [llength $values] srams $srams unread $unread gates $gate_count \
        others $others {*}[spread $values]
    puts "clock gates: $corner $clock [llength $values] registers, $gate_count gates"
}

record complete 1
close $records
