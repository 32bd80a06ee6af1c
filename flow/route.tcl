# Routing

set ::clock_tree_built 1
source flow/config.tcl
set start_def $flow_dir/cts.def
source flow/corners.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set sram_master [$db findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set diode_master [$db findMaster sg13g2_antennanp]

# Route signals on Metal1 to TopMetal1
# TopMetal2 belongs to the chip grid. Global routing leaves a share of each
# layer to detailed routing: most of Metal1, which holds the rails and cell
# pins, half of Metal2 for pin access, and less of Metal3, which carries the
# raw-trace bus along the middle channel. TopMetal1 keeps every track between
# its straps, since it is the one vertical layer over the SRAMs.
set_routing_layers -signal Metal1-TopMetal1 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal1 0.7
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Keep global routes off Metal1 at the SRAM corners, where the configuration asks
if {[info exists sram_corner_keepout]} {
    source flow/sram_corners.tcl
    keep_metal1_off_sram_corners $sram_corner_keepout
}

# Whether a tie cell drives a net
proc tied {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Put a diode beside every SRAM input and every gate an SRAM drives
# The SRAM abstract has no antenna areas, so nets across its edge can break
# the antenna rule in the layout while the router's check passes. Inputs held
# by a tie cell beside the pin need none.
set count 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $sram_master} {
        continue
    }
    set side [expr {[$inst getOrient] eq "MX" ? 1 : -1}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [tied $net]} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set pins [list $iterm]
        } else {
            set pins {}
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    lappend pins $load
                }
            }
        }
        foreach pin $pins {
            lassign [$pin getAvgXY] found x y
            if {[$pin getInst] eq $inst} {
                set y [expr {$y + $side * 4 * $dbu}]
            }
            set diode [odb::dbInst_create $block $diode_master sram_diode_[incr count]]
            [$diode findITerm A] connect $net
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
        }
    }
}
puts "route: placed $count diodes at the SRAM pins"
global_connect
detailed_placement
check_placement

# Stop on overflow
# The router writes the congestion report only where an edge of the grid is
# over its capacity, so a report that exists stops the stage.
proc check_overflow {} {
    global flow_dir
    if {[file exists $flow_dir/congestion.rpt]} {
        error "route: the global routes overflow, see $flow_dir/congestion.rpt"
    }
}

# Route globally
file delete -force $flow_dir/congestion.rpt
global_route -congestion_report_file $flow_dir/congestion.rpt -congestion_iterations 100 -verbose
check_overflow
estimate_parasitics -global_routing
report_corners "route: global"

# Repair timing on the global routes, then route again
# Slew and load are not repaired again here, since the SRAM diodes count as
# loads to the repair and a buffer could part a diode from its pin.
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin 0.1 {*}[hold_options]
detailed_placement
file delete -force $flow_dir/congestion.rpt
global_route -congestion_report_file $flow_dir/congestion.rpt -congestion_iterations 100 -verbose
check_overflow
estimate_parasitics -global_routing
report_corners "route: repaired"

# Repair antennas on the global routes
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement

# Fill the rows
# Decap cells break rule M1.b of the kit, so the rows get plain fill alone.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Route in detail
detailed_route -output_drc $flow_dir/route_drc.rpt \
    -bottom_routing_layer Metal1 -top_routing_layer TopMetal1
check_antennas

# Save the stage
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_def $flow_dir/route.def
write_db $flow_dir/route.odb
write_verilog $flow_dir/route.v
puts "route: wrote $flow_dir/route.def"

# Time the routed layout from extracted wires
# Both corners read the nominal extraction. Sign-off spreads capacitance by
# 12% each way, so the slow corner reads a little better here than there.
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $flow_dir/route.spef
read_spef -corner slow $flow_dir/route.spef
read_spef -corner fast $flow_dir/route.spef
report_design_area
report_clock_skew -digits 3
report_corners "route: extracted"
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
    > $flow_dir/route_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
    > $flow_dir/route_hold.rpt

# Report slew, load and fanout
# The SRAM diodes count as loads in the fanout report, and sign-off leaves
# them out.
report_check_types -max_slew -max_capacitance -max_fanout -violators
