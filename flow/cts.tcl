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

# Take the SRAMs' BIST clocks off the tree, where the configuration asks
if {[info exists sram_bist_clock_joined]} {
    source flow/sram_bist_clock.tcl
    detach_sram_bist_clocks
}

# Put the core clock's root buffer in place, where the configuration gives one
# Without it the builder puts its own root buffer beside the port when the
# tree's centre lies too far from the port for the port's driver, which
# adds a level of buffers and its wire above every sink. The buffer is held,
# so that the builder builds the tree from its output.
if {[info exists clock_root_place]} {
    set root [insert_buffer -net core_clk -buffer_cell $clock_root_cell -buffer_name clock_root \
        -net_name clock_root_net -location $clock_root_place]
    set_dont_touch $root
    puts "cts: core clock root buffer [get_full_name $root] at $clock_root_place"
}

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

# Trim the SRAM clock branches into the window, where the configuration
# gives one
# The builder makes each branch in steps of a buffer level, and with its skew
# bounded a step can leave the two SRAMs of a leaf outside the window. The
# leaf buffer that drives their clock pins then takes the drive that brings
# both nearest the window's centre. Where no drive brings them in, a late
# pair is taken off its leaf onto the net above, and an early pair gets a
# buffer in front of its pins, sized the same way. Drive 1 is left out, since
# the SRAM clock pins need a sharp edge.
proc leaf_spread {interfaces} {
    lassign $::sram_advance_range low high
    set centre [expr {($low + $high) / 2.0}]
    set worst 0.0
    set sum 0.0
    set inside 1
    foreach {pin interface} $interfaces {
        set advance [expr {$interface - [clock_arrival $pin slow]}]
        set worst [expr {max($worst, abs($advance - $centre))}]
        set sum [expr {$sum + $advance - $centre}]
        if {$advance < $low || $advance > $high} {
            set inside 0
        }
    }
    list $inside $worst [expr {$sum > 0 ? "early" : "late"}]
}

proc size_leaf {leaf interfaces} {
    set best ""
    foreach drive {2 4 8 16} {
        replace_cell $leaf sg13g2_buf_$drive
        estimate_parasitics -placement
        lassign [leaf_spread $interfaces] inside worst
        if {$best eq "" || $inside > [lindex $best 1]
                || ($inside == [lindex $best 1] && $worst < [lindex $best 2])} {
            set best [list $drive $inside $worst]
        }
    }
    replace_cell $leaf sg13g2_buf_[lindex $best 0]
    estimate_parasitics -placement
    return $best
}

if {[info exists sram_advance_range]} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set leaves [dict create]
    foreach sram $srams {
        set pin [get_pins -of_objects $sram -filter "name == A_CLK"]
        dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin [interface_arrival $sram slow]
    }
    set trims 0
    dict for {net interfaces} $leaves {
        if {[lindex [leaf_spread $interfaces] 0]} {
            continue
        }
        incr trims
        set leaf [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
        set leaf_name [get_full_name $leaf]
        lassign [size_leaf $leaf $interfaces] drive inside worst
        puts [format "cts: SRAM clock leaf %s sized to sg13g2_buf_%d, %.3f ns from the centre" $leaf_name $drive $worst]
        if {$inside} {
            continue
        }
        if {[lindex [leaf_spread $interfaces] 2] eq "late"} {
            set leaf_inst [$block findInst $leaf_name]
            set above [[$leaf_inst findITerm A] getNet]
            set below [[$leaf_inst findITerm X] getNet]
            if {[llength [$below getITerms]] != [llength $interfaces] / 2 + 1} {
                error "cts: $leaf_name drives more than its SRAM clock pins"
            }
            foreach iterm [$below getITerms] {
                if {[$iterm getInst] ne $leaf_inst} {
                    $iterm disconnect
                    $iterm connect $above
                }
            }
            odb::dbInst_destroy $leaf_inst
            odb::dbNet_destroy $below
            estimate_parasitics -placement
            lassign [leaf_spread $interfaces] inside worst
            puts [format "cts: SRAM clock leaf %s taken out, %.3f ns from the centre" $leaf_name $worst]
        } else {
            lassign [[$block findInst $leaf_name] getLocation] x y
            set trim [insert_buffer -net $net -buffer_cell sg13g2_buf_2 -buffer_name sram_clock_trim_$trims \
                -net_name sram_clock_trim_net_$trims -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
            estimate_parasitics -placement
            lassign [size_leaf $trim $interfaces] drive inside worst
            puts [format "cts: SRAM clock trim buffer %s, sg13g2_buf_%d, %.3f ns from the centre" \
                [get_full_name $trim] $drive $worst]
        }
    }
    puts "cts: $trims SRAM clock leaves trimmed"
}

# Join the BIST clocks to their SRAM clock leaves
if {[info exists sram_bist_clock_joined]} {
    join_sram_bist_clocks
}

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
repair_timing -hold -hold_margin 0.1 {*}[hold_options]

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
