# Metal-only ECO on a routed layout

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells $kit/sg13g2_stdcell
set sram $kit/sg13g2_sram
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set out $::env(METAL_OUT)
set step $::env(METAL_STEP)

file mkdir $out

# Read the kit's LEF and a DEF of the stage before
proc read_layout {def} {
    global cells sram
    read_lef $cells/lef/sg13g2_tech.lef
    read_lef $cells/lef/sg13g2_stdcell.lef
    read_lef $sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
    read_def $def
}

# Read the list of changed nets
proc read_changed {} {
    global out
    set changed [dict create]
    set file [open $out/changed_nets.txt]
    foreach line [split [read $file] \n] {
        if {$line ne "" && [string index $line 0] ne "#"} {
            dict set changed [lindex $line 0] 1
        }
    }
    close $file
    return $changed
}

# Count what the layout holds, to show that no cell changed
proc cell_summary {block} {
    return "[llength [$block getInsts]] cells"
}

if {$step eq "connect"} {
    # Reconnect the spare pins
    # Every reference pin's net is looked up in the routed layout as it
    # stands before any pin moves, so the order of the lines does not matter.
    read_db $::env(METAL_START)
    set block [ord::get_db_block]
    set before [cell_summary $block]
    set rows {}
    set file [open $::env(METAL_SPARES)]
    set number 0
    foreach line [split [read $file] \n] {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[llength $line] != 4} {
            error "metal eco: line $number of $::env(METAL_SPARES) has [llength $line] fields, not 4"
        }
        lappend rows $line
    }
    close $file

    proc find_iterm {block name pin} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "metal eco: no cell $name"
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "metal eco: cell $name has no pin $pin"
        }
        return $iterm
    }

    set targets {}
    foreach row $rows {
        lassign $row name pin reference reference_pin
        set net [[find_iterm $block $reference $reference_pin] getNet]
        if {$net eq "NULL"} {
            error "metal eco: $reference/$reference_pin has no net"
        }
        lappend targets $net
    }

    set changed [dict create]
    set report [open $out/connections.txt w]
    puts $report "# pin, net before, net after"
    foreach row $rows net $targets {
        lassign $row name pin
        set iterm [find_iterm $block $name $pin]
        set old [$iterm getNet]
        if {$old ne "NULL" && [$old getName] eq [$net getName]} {
            error "metal eco: $name/$pin is already on [$net getName]"
        }
        if {[$iterm isOutputSignal]} {
            error "metal eco: $name/$pin is an output"
        }
        # The spares and ties are held against repair, which a reconnection
        # must lift for a moment
        set inst [$iterm getInst]
        set held_cell [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        set held_nets {}
        foreach other [list $old $net] {
            if {$other ne "NULL" && [$other isDoNotTouch]} {
                $other setDoNotTouch 0
                lappend held_nets $other
            }
        }
        set old_name "-"
        if {$old ne "NULL"} {
            set old_name [$old getName]
            dict set changed $old_name $old
            $iterm disconnect
        }
        $iterm connect $net
        $inst setDoNotTouch $held_cell
        foreach other $held_nets {
            $other setDoNotTouch 1
        }
        dict set changed [$net getName] $net
        puts $report "$name/$pin $old_name [$net getName]"
    }
    close $report

    # Take the changed nets' wires away
    # A net left with one pin is a tie whose input was taken, and keeps no
    # wire. The router routes every other changed net whole.
    set list [open $out/changed_nets.txt w]
    puts $list "# net, pins, wire before"
    dict for {name net} $changed {
        set wired [expr {[$net getWire] ne "NULL"}]
        if {$wired} {
            odb::dbWire_destroy [$net getWire]
        }
        puts $list "$name [llength [$net getITerms]] $wired"
    }
    close $list
    set after [cell_summary $block]
    if {$before ne $after} {
        error "metal eco: the layout held $before and now $after"
    }
    puts "metal eco: [llength $rows] pins reconnected, [dict size $changed] nets changed, $after unchanged"
    write_def $out/connected.def
    exit
}

if {$step eq "route"} {
    # Hold every unchanged net as special wiring
    # The router also moves wires of nets that it was not asked to route, the
    # clock trunks among them, whatever their wire type. In this scratch
    # session every routed net that the change does not touch becomes special,
    # with its segments, patches and vias as special shapes, so that the router
    # sees them as fixed. Only the changed nets' wiring leaves this session.
    read_layout $out/connected.def
    set block [ord::get_db_block]
    set changed [read_changed]
    set held 0
    set shapes 0
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [dict exists $changed [$net getName]]} {
            continue
        }
        set special [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set box [$via getBBox]
                set x [expr {[$shape xMin] - [$box xMin]}]
                set y [expr {[$shape yMin] - [$box yMin]}]
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
                    [$shape yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
        $net setSpecial
        incr held
    }
    puts "metal eco: $held nets held as special wiring, $shapes shapes"

    # Route the changed nets
    # The guides and the congestion report show the change's routes before
    # detailed routing. The change routes below TopMetal1, whose straps and
    # vias keep their masks where no changed net had a wire there before,
    # which the layer comparison of the two GDS files checks.
    set_routing_layers -signal Metal1-Metal5
    global_route -guide_file $out/route.guide -congestion_report_file $out/congestion.rpt -verbose
    set guides [open $out/route.guide]
    set lines 0
    while {[gets $guides line] >= 0} {
        incr lines
    }
    close $guides
    puts "metal eco: $lines guide lines for [dict size $changed] changed nets"
    detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
        -verbose 1
    check_antennas -report_file $out/antenna.rpt

    # Write only the changed nets' wiring
    # The held nets give up their special shapes again, so that the scratch
    # DEF holds no other wiring to be taken by mistake.
    foreach net [$block getNets] {
        if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            $net destroySWires
            $net clearSpecial
        }
    }
    write_def $out/scratch.def
    exit
}

if {$step eq "finish"} {
    # Read the spliced layout at both corners
    define_corners slow fast
    read_liberty -corner slow $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty -corner slow $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
    read_liberty -corner fast $cells/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty -corner fast $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
    read_layout $out/route.def
    set block [ord::get_db_block]
    puts "metal eco: [cell_summary $block] in the spliced layout"
    check_antennas -report_file $out/route_antenna.rpt
    write_db $out/route.odb
    write_verilog $out/route.v

    # Time the layout from extracted wires
    # Sign-off times the slow corner with 12% more capacitance than the
    # nominal extraction and the fast corner with 12% less, so the stage
    # reads the same.
    set ::clock_tree_built 1
    read_sdc $::env(METAL_SDC)
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $out/route.spef
    foreach {corner spread} {slow 1.12 fast 0.88} {
        set source [open $out/route.spef]
        set target [open $out/route_$corner.spef w]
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
        read_spef -corner $corner $out/route_$corner.spef
    }
    foreach corner {slow fast} {
        foreach {check delay} {setup max hold min} {
            set worst ""
            foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            puts [format "metal eco: %s %s worst %.3f ns" $corner $check $worst]
        }
    }

    # Paths of the change at both corners
    set report [open $out/change_paths.rpt w]
    close $report
    set through [get_pins {spare_clusters[51].cluster_cells.*/* spare_clusters[44].cluster_cells.mux2/X
        spare_clusters[44].cluster_cells.or2/X} -filter "direction == output"]
    foreach corner {slow fast} {
        foreach delay {max min} {
            report_checks -path_delay $delay -corner $corner -through $through -group_path_count 12 \
                -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 3 >> $out/change_paths.rpt
        }
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    exit
}

error "metal eco: unknown step $step"
