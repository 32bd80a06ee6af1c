# Clock tree

source flow/config.tcl
set start_def $flow_dir/place.def
source flow/corners.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set srams [get_cells -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist" *]

# SRAM clock advance, unless the configuration sets its own, and the window
# around it that the built tree must meet
if {![info exists sram_advance]} {
    set sram_advance 0.9
}
if {![info exists sram_advance_window]} {
    set sram_advance_window 0.1
}

# Clock arrival at a pin, midway between early and late, at one corner
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
    if {![regexp {\(\w+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

# Mean clock arrival at the registers that face one SRAM
proc interface_arrival {sram corner} {
    set registers [concat \
        [get_fanin -to [get_pins -of_objects $sram -filter "direction == input"] -startpoints_only -only_cells -flat] \
        [get_fanout -from [get_pins -of_objects $sram -filter "direction == output"] -endpoints_only -only_cells -flat]]
    set sum 0.0
    set count 0
    foreach register $registers {
        foreach pin [get_pins -of_objects $register -filter "is_register_clock == 1"] {
            set arrival [clock_arrival $pin $corner]
            if {$arrival ne ""} {
                set sum [expr {$sum + $arrival}]
                incr count
            }
        }
    }
    if {!$count} {
        error "cts: no register clocked by the tree faces [get_full_name $sram]"
    }
    expr {$sum / $count}
}

# Set the SRAM clocks ahead of their interface registers
# The advance buys setup on the read path and hold into the SRAM inputs,
# whose hold time at the slow corner is 0.98 to 1.03 ns. The tree builder
# turns the latency set on each SRAM clock pin into a real branch of the tree
# and removes the setting (CTS_OPTIONS), and the advance is measured below.
# The branches come out up to 0.05 ns short of the latency given, so the
# builder is asked for 0.97 ns.
set_clock_latency -[expr {$sram_advance + 0.07}] [get_pins -of_objects $srams -filter "name == A_CLK"]

# Build the trees
# The cells' Liberty allows a fanout of 8, which binds every tree net.
set tree_options [expr {[info exists ::env(CTS_OPTIONS)] ? $::env(CTS_OPTIONS) : ""}]
release_spare_cells flops
clock_tree_synthesis -sink_clustering_size 8 {*}$tree_options
hold_spare_clusters

# Count the port budgets from the tree
set ::clock_tree_built 1
read_sdc $sdc
estimate_parasitics -placement

# Check the advance of each SRAM clock
# A tree that gives the SRAMs no branch of their own leaves the pins timed as
# ideal, which shows here as an advance far from the one asked for.
foreach sram $srams {
    set name [get_full_name $sram]
    foreach corner {slow fast} {
        set interface [interface_arrival $sram $corner]
        set arrival [clock_arrival [get_pins -of_objects $sram -filter "name == A_CLK"] $corner]
        set advance [expr {$interface - $arrival}]
        puts [format "cts: %s %s interface %.3f ns, SRAM clock %.3f ns, advance %.3f ns" \
            $name $corner $interface $arrival $advance]
        if {$corner ne "slow"} {
            continue
        }
        if {[info exists sram_advance_range]} {
            lassign $sram_advance_range low high
            if {$advance < $low || $advance > $high} {
                error "cts: $name is clocked [format %.3f $advance] ns ahead, outside $low to $high ns"
            }
        } elseif {abs($advance - $sram_advance) > $sram_advance_window} {
            error "cts: $name is clocked [format %.3f $advance] ns ahead, not $sram_advance"
        }
    }
}
report_corners "cts: tree"

# Buffer long wires
# Extraction gives a wire of the raw-trace bus about twice the capacitance of
# the estimate, since its neighbours run beside it the whole way. Wires over
# 1 mm are cut, which keeps the longest under the load limit of 300 fF.
repair_design -max_wire_length 1000

# Repair setup, then hold at both corners
# Hold is repaired to 0.1 ns, so that the SRAM inputs keep slack once the
# wires are extracted.
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1

# Legalize and power the new cells
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_design_area
report_clock_skew -digits 3
report_corners "cts: repaired"
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
    > $flow_dir/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
    > $flow_dir/cts_hold.rpt

# Save the stage
write_def $flow_dir/cts.def
write_db $flow_dir/cts.odb
puts "cts: wrote $flow_dir/cts.def"
