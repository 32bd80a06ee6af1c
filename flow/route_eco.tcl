# Timing ECO on the routed layout

source flow/config.tcl
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells $kit/sg13g2_stdcell
set sram $kit/sg13g2_sram
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
file mkdir $eco_dir

# Read the kit views at the slow and fast corners
define_corners slow fast
read_liberty -corner slow $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $cells/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib

# Read the routed database, or the one that the configuration names
if {![info exists eco_start]} {
    set eco_start $flow_dir/route.odb
}
read_db $eco_start
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
hold_port_buffers
hold_spare_clusters
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
set ::clock_tree_built 1
read_sdc $sdc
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
            set failing 0
            foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 0] {
                incr failing
            }
            foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            append line [format " %s %.3f ns (%d ends below 0)" $check $worst $failing]
        }
        puts $line
    }
}

# Extract the routed wires and scale them to each corner
# Sign-off times the slow corner with 12% more capacitance than the nominal
# extraction and the fast corner with 12% less, so the ECO reads the same.
proc read_corner_parasitics {nominal} {
    foreach {corner spread} {slow 1.12 fast 0.88} {
        set source [open $nominal]
        set target [open [file rootname $nominal]_$corner.spef w]
        set section ""
        while {[gets $source line] >= 0} {
            if {[string index $line 0] eq "*"} {
                set section [lindex [split $line] 0]
            } elseif {$section eq "*CAP" && $line ne ""} {
                set at [string last " " $line]
                set line "[string range $line 0 $at][format %.6g [expr {[string range $line $at+1 end] * $spread}]]"
            }
            puts $target $line
        }
        close $source
        close $target
        read_spef -corner $corner [file rootname $nominal]_$corner.spef
    }
}
extract_parasitics -ext_model_file $rcx_rules
write_spef $eco_dir/before.spef
read_corner_parasitics $eco_dir/before.spef
report_slack "route eco: before"

# Note every cell's master and place
# A net is routed again only where one of its cells was added, resized or
# moved by the repair.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Strengthen the weak cells on the port and stall paths
# A cell between a functional port and its registers, or in the stall's cone
# into its copies, whose output edge is slower than the limit takes its
# stronger twin, or a buffer right behind it where the kit has none. Such a
# path should not hang on a cell too weak for its load, and the stall must
# reach every copy in one cycle. Both are then held, or hold repair would
# shrink them again to slow the path. The held port buffers stay as they are.
source scripts/port_cone.tcl
set strengthened [dict create]
proc strengthen {label side cone} {
    global block dbu strengthened eco_port_slew_ns
    foreach cell $cone {
        set name [get_full_name $cell]
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || [dict exists $strengthened $name] || [$inst isDoNotTouch] || [spare_cell $inst]} {
            continue
        }
        foreach pin [port_path_pins $cell $side] {
            set slew [get_property $pin slew_max]
            if {$slew <= $eco_port_slew_ns} {
                continue
            }
            set master [get_property $cell ref_name]
            set twin ""
            if {[regexp {^(.*)_(\d+)$} $master -> base drive]} {
                foreach stronger {2 4 8} {
                    if {$stronger > $drive && [get_lib_cells -quiet */${base}_$stronger] ne ""} {
                        set twin ${base}_$stronger
                        break
                    }
                }
            }
            if {$twin ne ""} {
                replace_cell $name $twin
                $inst setDoNotTouch 1
            } else {
                set twin "sg13g2_buf_4 behind it"
                lassign [$inst getLocation] x y
                set buffer [insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -buffer_cell sg13g2_buf_4 \
                    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                    -buffer_name port_drive_[dict size $strengthened] -net_name port_drive_net_[dict size $strengthened]]
                [sta::sta_to_db_inst $buffer] setDoNotTouch 1
            }
            dict set strengthened $name $twin
            puts [format "route eco: %s (%s) drives a %.3f ns edge on the path of %s, now %s" \
                $name $master $slew $label $twin]
            break
        }
    }
}
foreach port [get_ports {in_* out_* raw_in_* raw_out_*}] {
    set side [get_property $port direction]
    if {$side eq "input"} {
        strengthen [get_full_name $port] input [get_fanout -from $port -only_cells -flat]
    } else {
        strengthen [get_full_name $port] output [get_fanin -to $port -only_cells -flat]
    }
}
set copies [get_pins -of_objects [get_cells {*stall$_DFF_PP1_}] -filter "name == D"]
strengthen "the stall" output [get_fanin -to $copies -only_cells -flat]
puts "route eco: [dict size $strengthened] cells on port and stall paths strengthened"

# Repair setup, then hold, on the extracted wires
# The fillers leave first, so that new and larger cells find room beside
# their nets.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin

# Repair hold where the configuration asks only at ends that miss the margin
# Hold repair pads ends that meet the margin narrowly, which costs cells and
# power where nothing fails, so it runs only when an end at either corner has
# fallen below the margin.
set hold_worst ""
foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1] {
        set slack [get_property $path slack]
        if {$hold_worst eq "" || $slack < $hold_worst} {
            set hold_worst $slack
        }
    }
}
if {![info exists eco_hold_misses_only] || !$eco_hold_misses_only || $hold_worst < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin {*}[hold_options]
} else {
    puts [format "route eco: worst hold slack %.3f ns meets the margin, no hold repair" $hold_worst]
}
detailed_placement
check_placement

# Route the changed nets again
set changed 0
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "route eco: $changed cells added, resized or moved, [dict size $touched] nets routed again"
global_route -end_incremental

# Fill the rows again and route in detail
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
detailed_route -output_drc $eco_dir/route_drc.rpt \
    -bottom_routing_layer Metal1 -top_routing_layer TopMetal1
check_antennas

# Save the stage
write_def $eco_dir/route.def
write_db $eco_dir/route.odb
write_verilog $eco_dir/route.v
puts "route eco: wrote $eco_dir/route.def"

# Time the layout from extracted wires
extract_parasitics -ext_model_file $rcx_rules
write_spef $eco_dir/route.spef
read_corner_parasitics $eco_dir/route.spef
report_design_area
report_clock_skew -digits 3
report_slack "route eco: after"
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
    > $eco_dir/route_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
    > $eco_dir/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
