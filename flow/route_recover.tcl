# Power recovery on the routed layout

source flow/config.tcl
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells $kit/sg13g2_stdcell
set sram $kit/sg13g2_sram
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
file mkdir $recover_dir

# Read the kit views at the slow and fast corners
define_corners slow fast
read_liberty -corner slow $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $cells/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib

# Read the routed database
read_db $flow_dir/route.odb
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
# The lines are kept for the report of the stage.
set slack_lines {}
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
        lappend ::slack_lines $line
    }
}

# Extract the routed wires and scale them to each corner
# Sign-off times the slow corner with 12% more capacitance than the nominal
# extraction and the fast corner with 12% less, so recovery reads the same.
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

# Cell area and count, without fill and diodes
proc cell_figures {} {
    global block dbu
    set area 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
            continue
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr count
    }
    list $count $area
}

extract_parasitics -ext_model_file $rcx_rules
write_spef $recover_dir/before.spef
read_corner_parasitics $recover_dir/before.spef
# Worst slack of either corner
proc worst_slack {delay} {
    set worst ""
    foreach corner {slow fast} {
        foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    return $worst
}

report_slack "route recover: before"
set hold_before [worst_slack min]
lassign [cell_figures] count_before area_before
puts [format "route recover: before %d cells, %.0f um2" $count_before $area_before]

# Note every cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Hold the cells that recovery leaves alone
# The clock trees, their gates and the registers' clock pin loads keep the
# skew and the SRAM clock advance that the tree stage built. The cells on
# the port paths and in the stall's
# cone into its copies keep their drive, since the timing ECO would
# strengthen them again. The cells that drive the SRAM inputs, and the
# buffers and delay cells in front of them, give those inputs their edge,
# which the SRAM allows up to 0.595 ns at the slow corner, and their hold
# margin of about 1 ns.
set held [dict create]
proc hold_cell {inst reason} {
    global held
    if {$inst eq "NULL" || [$inst isDoNotTouch]} {
        return
    }
    $inst setDoNotTouch 1
    dict incr held $reason
}

foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            hold_cell $inst "clock tree cells and clock gates"
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ![[$inst getMaster] isBlock]
                && [[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
            hold_cell $inst "registers"
        }
    }
}

foreach port [get_ports {in_* out_* raw_in_* raw_out_*}] {
    if {[get_property $port direction] eq "input"} {
        set cone [get_fanout -from $port -only_cells -flat]
    } else {
        set cone [get_fanin -to $port -only_cells -flat]
    }
    foreach cell $cone {
        hold_cell [sta::sta_to_db_inst $cell] "port paths"
    }
}
set copies [get_pins -of_objects [get_cells {*stall$_DFF_PP1_}] -filter "name == D"]
foreach cell [get_fanin -to $copies -only_cells -flat] {
    hold_cell [sta::sta_to_db_inst $cell] "stall cone"
}

set srams [get_cells -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist" *]
foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    while {[llength $driver] == 1 && ![get_property $driver is_port]} {
        set cell [get_cells -of_objects $driver]
        hold_cell [sta::sta_to_db_inst $cell] "SRAM input drivers, buffers and delay cells"
        set master [get_lib_cells -of_objects $cell]
        if {![get_property $master is_buffer] && ![get_property $master is_inverter]} {
            break
        }
        set input [get_pins -of_objects $cell -filter "direction == input"]
        set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"]
    }
}
# The shift enable's buffer tree, where the configuration asks
# Case analysis holds scan_en in both modes, so recovery sees no edge on its
# nets and takes every buffer of the tree down to the smallest drive, under
# which an upper level's long branches miss the slew limit of their loads at
# the slow corner.
if {[info exists recover_hold_scan_enable] && $recover_hold_scan_enable} {
    foreach inst [$block getInsts] {
        if {[string match scan_en_buffer_* [$inst getName]]} {
            hold_cell $inst "shift enable buffers"
        }
    }
}
dict for {reason count} $held {
    puts "route recover: $count cells held, $reason"
}

# Give spare setup slack back for power
# The fillers leave first, so that hold cells find room beside their nets.
remove_fillers
global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $recover_setup_margin
report_slack "route recover: recovered by repair"

# Whether a cell may change
proc free_cell {inst} {
    set master [$inst getMaster]
    expr {![$inst isDoNotTouch] && ![$master isBlock] && [$master getType] eq "CORE"
        && ![string match sg13g2_tie* [$master getName]] && ![spare_cell $inst]}
}

# Output pin of a cell and whether it keeps its setup margin and edge
# The edge is read at every load, since a long wire slows it further.
proc output_of {cell} {
    get_pins -of_objects $cell -filter "direction == output"
}
proc within_limits {cell} {
    global recover_setup_margin recover_slew_ns
    foreach pin [output_of $cell] {
        if {[get_property $pin slack_max] < $recover_setup_margin || [get_property $pin slew_max] > $recover_slew_ns} {
            return 0
        }
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
            if {[get_property $load slew_max] > $recover_slew_ns} {
                return 0
            }
        }
    }
    return 1
}

# Size cells down where the slack allows
# Each cell with more than the smallest drive and a setup slack well above
# the margin takes the next smaller drive of its kind. A cell whose paths
# then fall under the margin, or whose edge grows slower than the limit,
# takes its drive back, and the rest try the next size down.
for {set round 1} {$round <= 3} {incr round} {
    set tried {}
    foreach inst [$block getInsts] {
        if {![free_cell $inst] || ![regexp {^(.*)_(\d+)$} [[$inst getMaster] getName] -> base drive]} {
            continue
        }
        set smaller ""
        foreach size {1 2 4 8} {
            if {$size < $drive && [get_lib_cells -quiet */${base}_$size] ne ""} {
                set smaller ${base}_$size
            }
        }
        set cell [sta::db_inst_to_sta $inst]
        if {$smaller eq "" || ![within_limits $cell]} {
            continue
        }
        set slack [tcl::mathfunc::min {*}[lmap pin [output_of $cell] {get_property $pin slack_max}]]
        if {$slack < $recover_setup_margin + $recover_downsize_slack} {
            continue
        }
        lappend tried [list $inst [[$inst getMaster] getName]]
        replace_cell [$inst getName] $smaller
    }
    set kept 0
    set reverted 1
    while {$reverted} {
        set reverted 0
        foreach entry $tried {
            lassign $entry inst old
            if {[[$inst getMaster] getName] ne $old && ![within_limits [sta::db_inst_to_sta $inst]]} {
                replace_cell [$inst getName] $old
                set reverted 1
            }
        }
    }
    foreach entry $tried {
        lassign $entry inst old
        if {[[$inst getMaster] getName] ne $old} {
            incr kept
        }
    }
    puts "route recover: round $round sized [llength $tried] cells down, kept $kept"
    if {$kept == 0} {
        break
    }
}
report_slack "route recover: sized down"

# Loads of a net, without the SRAM diodes
# Sign-off leaves the diodes out of the fanout, so they are not counted here.
proc net_loads {net} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] getType] ne "CORE_ANTENNACELL"} {
            lappend loads $pin
        }
    }
    return $loads
}

# Whether a net reaches an SRAM pin
proc reaches_sram {net} {
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
            return 1
        }
    }
    return 0
}

# Take out repair buffers where the slack allows
# A buffer that repair put in goes where its driver can take its loads
# within the fanout limit of 8 and a load of 30 fF for each unit of drive,
# and where the paths through the driver keep the setup margin and the
# buffer's own loads the hold margin with room for its delay. No buffer is
# taken out next to another one that goes, so the estimates hold, nor on a
# net to an SRAM, whose pins need a sharper edge than the cells.
set removing [dict create]
set driver_load [dict create]
foreach inst [$block getInsts] {
    if {![free_cell $inst] || ![regexp {^(rebuffer|split|fanout|load|wire)\d} [$inst getName]]} {
        continue
    }
    set cell [sta::db_inst_to_sta $inst]
    if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        continue
    }
    set output [output_of $cell]
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set input_net [get_nets -of_objects $input]
    set output_net [get_nets -of_objects $output]
    set driver [get_pins -quiet -of_objects $input_net -filter "direction == output"]
    if {[llength $driver] != 1 || [get_property $driver is_port] || [reaches_sram $input_net]
            || [reaches_sram $output_net]} {
        continue
    }
    set driver_cell [get_cells -of_objects $driver]
    set beside 0
    foreach neighbour [concat [list $driver_cell] [get_cells -quiet -of_objects [net_loads $output_net]]] {
        if {[dict exists $removing [get_full_name $neighbour]]} {
            set beside 1
        }
    }
    if {$beside} {
        continue
    }
    if {[get_property $driver slack_max] < $recover_setup_margin + $recover_remove_slack
            || [get_property $output slack_min] < $recover_hold_margin + $recover_remove_hold} {
        continue
    }
    set key [get_full_name $driver]
    if {![dict exists $driver_load $key]} {
        dict set driver_load $key [list [get_property $input_net capacitance] [llength [net_loads $input_net]]]
    }
    lassign [dict get $driver_load $key] load fanout
    set load [expr {$load - [get_property [get_property $input liberty_port] capacitance] \
        + [get_property $output_net capacitance]}]
    set fanout [expr {$fanout - 1 + [llength [net_loads $output_net]]}]
    set drive 1
    regexp {_(\d+)$} [get_property $driver_cell ref_name] -> drive
    if {$fanout > 8 || $load > 0.030 * $drive} {
        continue
    }
    dict set driver_load $key [list $load $fanout]
    dict set removing [$inst getName] [[$inst getMaster] getName]
}

# Take them out
# remove_buffers with no names strips every buffer, the clock trees too.
if {[dict size $removing]} {
    remove_buffers {*}[dict keys $removing]
}
set taken_out 0
foreach name [dict keys $removing] {
    if {[$block findInst $name] eq "NULL"} {
        incr taken_out
    }
}
puts "route recover: $taken_out of [dict size $removing] repair buffers taken out"
report_slack "route recover: buffers taken out"

# Restore the margins where the estimates missed
# Recovery keeps the setup margin at the slow corner and the hold margin at
# both corners. Repair runs only where an end has fallen below them, since
# hold repair otherwise pads ends that meet the margin.
if {[worst_slack max] < $recover_setup_margin} {
    repair_timing -setup -setup_margin $recover_setup_margin
}
# Where the configuration asks, hold is mended only below the worst hold
# slack that the routed layout brought, where that lies inside the margin:
# recovery then mends what its own changes took, and the ends that routing
# left inside the margin, which meet hold, keep their cells.
set hold_floor $recover_hold_margin
if {[info exists recover_hold_from_start] && $hold_before < $hold_floor} {
    set hold_floor [expr {max(0.0, $hold_before)}]
    puts [format "route recover: hold mended below %.3f ns, the routed layout's worst" $hold_floor]
}
if {[worst_slack min] < $hold_floor} {
    repair_timing -hold -hold_margin $hold_floor {*}[hold_options]
}
detailed_placement
check_placement

# Release the held cells
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
    }
}
hold_port_buffers
hold_spare_clusters

# List the changes and route the changed nets again
set resized [dict create]
set added {}
set moved 0
set touched [dict create]
set after [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    dict set after $name 1
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] old_master old_location
        if {$old_master eq $master && $old_location eq [$inst getLocation]} {
            continue
        }
        if {$old_master ne $master} {
            dict lappend resized "$old_master -> $master" $name
        } else {
            incr moved
        }
    } elseif {![regexp {^sg13g2_(fill|decap)_} $master]} {
        lappend added "$name $master"
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}
set removed {}
dict for {name entry} $before {
    if {![dict exists $after $name] && ![regexp {^sg13g2_(fill|decap)_} [lindex $entry 0]]} {
        lappend removed "$name [lindex $entry 0]"
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set resized_count 0
dict for {change names} $resized {
    incr resized_count [llength $names]
}
puts "route recover: $resized_count cells resized, [llength $removed] removed, [llength $added] added,\
$moved moved, [dict size $touched] nets routed again"
global_route -end_incremental

# Fill the rows again and route in detail
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
detailed_route -output_drc $recover_dir/route_drc.rpt \
    -bottom_routing_layer Metal1 -top_routing_layer TopMetal1
check_antennas

# Save the stage
write_def $recover_dir/route.def
write_db $recover_dir/route.odb
write_verilog $recover_dir/route.v
puts "route recover: wrote $recover_dir/route.def"

# Time the layout from extracted wires
extract_parasitics -ext_model_file $rcx_rules
write_spef $recover_dir/route.spef
read_corner_parasitics $recover_dir/route.spef
report_design_area
report_slack "route recover: after"
lassign [cell_figures] count_after area_after

# Write the report of the changes
set out [open $recover_dir/recover.rpt w]
puts $out "Power recovery of $flow_dir/route.odb"
puts $out ""
puts $out [format "%-28s %10s %12s" "" cells "area (um2)"]
puts $out [format "%-28s %10d %12.0f" before $count_before $area_before]
puts $out [format "%-28s %10d %12.0f" after $count_after $area_after]
puts $out [format "%-28s %10d %12.0f" change [expr {$count_after - $count_before}] [expr {$area_after - $area_before}]]
puts $out ""
puts $out "Worst slack with sign-off's spread of capacitance"
foreach line $slack_lines {
    puts $out "  [string map {{route recover: } {}} $line]"
}
puts $out ""
dict for {reason count} $held {
    puts $out [format "held, %-40s %6d" $reason $count]
}
puts $out ""
puts $out "$resized_count cells resized"
foreach change [lsort [dict keys $resized]] {
    puts $out [format "  %-50s %6d" $change [llength [dict get $resized $change]]]
}
puts $out "[llength $removed] cells removed"
foreach entry [lsort $removed] {
    puts $out "  $entry"
}
puts $out "[llength $added] cells added"
foreach entry [lsort $added] {
    puts $out "  $entry"
}
puts $out "$moved cells moved"
close $out
puts "route recover: wrote $recover_dir/recover.rpt"
report_check_types -max_slew -max_capacitance -max_fanout -violators
