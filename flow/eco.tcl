# Functional ECO of release 1.1

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells $kit/sg13g2_stdcell
set sram $kit/sg13g2_sram
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Read the kit views at the slow and fast corners
define_corners slow fast
read_liberty -corner slow $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $cells/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib

# Read release 1.0's routed database
# The database, unlike the DEF, keeps the global routes that the netlist
# change starts from.
read_db build/flow/route.odb
set block [ord::get_db_block]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
set ::clock_tree_built 1
read_sdc constraints/hdm_func.sdc
set_dont_use {sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sdfbbp_1}
set_wire_rc -signal -layers {Metal3 Metal2}
set_wire_rc -clock -layers {Metal5 Metal4}
set_routing_layers -signal Metal1-TopMetal1 -clock Metal2-Metal5

# Report the worst setup and hold slack of each corner
proc report_slack {stage} {
    foreach corner {slow fast} {
        set line "$stage: $corner"
        foreach {check delay} {setup max hold min} {
            set worst ""
            foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            append line [format " %s %.3f ns" $check $worst]
        }
        puts $line
    }
}

# Hold every cell that the ECO keeps
# Cells of release 1.0 that the ECO netlist still has are locked in place and
# kept from repair, so that only the arctangent's new cells are placed and
# sized. Registers whose pins the ECO connects anew stay locked but open to
# the netlist change. Fillers stay free, since they make room for the new cells.
set removed [dict create]
set edited [dict create]
set report [open build/eco/flow/eco_netlist.txt]
foreach line [split [read $report] "\n"] {
    switch -- [lindex $line 0] {
        removed { dict set removed [lindex $line 2] 1 }
        edited { dict set edited [lindex $line 2] 1 }
    }
}
close $report
set held 0
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[dict exists $removed $name] || [string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        continue
    }
    if {![dict exists $edited $name]} {
        $inst setDoNotTouch 1
    }
    $inst setPlacementStatus LOCKED
    incr held
}
puts "eco: $held cells held, [dict size $edited] of them open to new connections, [dict size $removed] to be removed"

# Take on the ECO netlist
# Cells and wires that still serve stay where they are. New cells are placed
# beside their connections, repaired for slew, load and fanout, and routed
# globally. The SRAM diodes and the scan chains are part of the netlist. The
# layout tool's command for this, with its options, is named by ECO_TAKE_ON.
# The new paths through the shifter aim at half a nanosecond of setup slack,
# since sign-off's extraction spreads the capacitance by 12%.
set eco_netlist build/eco/flow/eco.v
set eco_sdc constraints/hdm_func.sdc
set eco_setup_margin 0.5
source $::env(ECO_TAKE_ON)
check_placement
report_slack "eco: taken on"

# Free the held cells again
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setDoNotTouch 0
        $inst setPlacementStatus PLACED
    }
}

# Fill the gaps that the new cells left
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Route the changed nets in detail
# No antenna repair runs ahead of it. On the routed database repair_antennas
# with the routing stage's 30% margin put jumpers into 34 input nets of
# release 1.0 that the ECO does not touch, which changed the antenna figures
# of the abstract, so the router's own repair and the check below serve.
detailed_route -output_drc build/eco/flow/route_drc.rpt \
    -bottom_routing_layer Metal1 -top_routing_layer TopMetal1
check_antennas

# Save the stage
write_def build/eco/flow/route.def
write_db build/eco/flow/route.odb
write_verilog build/eco/flow/route.v
puts "eco: wrote build/eco/flow/route.def"

# Time the layout from extracted wires
extract_parasitics -ext_model_file $rcx_rules
write_spef build/eco/flow/route.spef
read_spef -corner slow build/eco/flow/route.spef
read_spef -corner fast build/eco/flow/route.spef
report_design_area
report_clock_skew -digits 3
report_slack "eco: extracted"
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
    > build/eco/flow/route_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
    > build/eco/flow/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
