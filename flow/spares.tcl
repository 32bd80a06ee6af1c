# Spare clusters

# Cells of each cluster, by its number
# The cluster's tie cells, which the floorplan's tie repair built one for
# each input, are named into the cluster here, so that later stages find
# them by name.
proc spare_clusters {} {
    set block [ord::get_db_block]
    set clusters [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^spare_clusters\\?\[(\d+)\\?\]\.cluster_cells\.} [$inst getName] -> cluster]} {
            dict lappend clusters $cluster $inst
        }
    }
    return $clusters
}

# Tie every spare input to a tie cell of its own
# Synthesis buffers the cluster's tie net, and the floorplan's tie repair
# gives each of those buffers a tie, so the spare inputs hang on constant
# buffers. Each input is moved to a new tie named into its cluster, so that
# later stages find it by name, and the buffers and ties left without a load
# are removed. The shift data inputs stay on the scan tie until the chains
# are stitched.
proc constant_driver {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
        return 1
    }
    if {![string match sg13g2_buf_* $master]} {
        return 0
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [constant_driver [$iterm getInst]]
        }
    }
    return 0
}

proc tie_spare_inputs {} {
    set block [ord::get_db_block]
    set tie_master [[ord::get_db] findMaster sg13g2_tielo]
    set made 0
    set drivers [dict create]
    dict for {cluster insts} [spare_clusters] {
        set index 0
        foreach inst [lsort -command compare_names $insts] {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isInputSignal] || $net eq "NULL" || [$net isDoNotTouch]} {
                    continue
                }
                set driver NULL
                foreach candidate [$net getITerms] {
                    if {[$candidate isOutputSignal]} {
                        set driver [$candidate getInst]
                    }
                }
                if {$driver eq "NULL" || ![constant_driver $driver]} {
                    continue
                }
                dict set drivers [$driver getName] 1
                $iterm disconnect
                set tie [odb::dbInst_create $block $tie_master \
                    "spare_clusters\\\[$cluster\\\].cluster_cells.input_tie\\\[$index\\\]"]
                set tie_net [odb::dbNet_create $block spare_tie_${cluster}_$index]
                [$tie findITerm L_LO] connect $tie_net
                $iterm connect $tie_net
                incr index
                incr made
            }
        }
    }

    # Remove the constant cells left without a load, back along each chain
    set removed 0
    while {[dict size $drivers]} {
        set upstream [dict create]
        foreach name [dict keys $drivers] {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                continue
            }
            set loads 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] && $net ne "NULL"} {
                    incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
                }
            }
            if {$loads} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || ![$iterm isInputSignal]} {
                    continue
                }
                foreach candidate [$net getITerms] {
                    if {[$candidate isOutputSignal]} {
                        dict set upstream [[$candidate getInst] getName] 1
                    }
                }
            }
            set outputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend outputs [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
            foreach net $outputs {
                if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                    odb::dbNet_destroy $net
                }
            }
            incr removed
        }
        set drivers $upstream
    }
    puts "spares: $made inputs on ties of their own, $removed constant buffers and ties removed"
}

proc compare_names {a b} {
    string compare [$a getName] [$b getName]
}

# Row that holds a point, or NULL
proc row_at {x y} {
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            return $row
        }
    }
    return NULL
}

# Place and fix every cluster
# Each cell is followed by the ties of its inputs, and the cells fill rows
# of up to spare_row_width from the cluster's south-west corner, which lies
# half a width west and one and a half rows south of its centre. A cluster
# that would leave the rows or reach under a blockage, such as a channel
# entrance, stops the stage.
proc place_spare_clusters {} {
    global spare_places spare_row_width
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set clusters [spare_clusters]
    if {[dict size $clusters] * 2 != [llength $spare_places]} {
        error "spares: [dict size $clusters] clusters in the netlist, [expr {[llength $spare_places] / 2}] places"
    }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set width [expr {round($spare_row_width * $dbu)}]
    set placed 0
    foreach cluster [lsort -integer [dict keys $clusters]] {
        lassign [lrange $spare_places [expr {2 * $cluster}] [expr {2 * $cluster + 1}]] center_x center_y

        # Order the cells, each with its ties
        set ordered {}
        foreach inst [lsort -command compare_names [dict get $clusters $cluster]] {
            if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
                continue
            }
            lappend ordered $inst
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {![$iterm isInputSignal] || $net eq "NULL"} {
                    continue
                }
                foreach driver [$net getITerms] {
                    if {[$driver isOutputSignal] && [spare_cell [$driver getInst]]
                            && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
                        lappend ordered [$driver getInst]
                    }
                }
            }
        }

        # Fill the rows
        set x0 [expr {round(($center_x - $spare_row_width / 2.0) * $dbu)}]
        set y0 [expr {round($center_y * $dbu) - 3 * $row_height / 2}]
        set row [row_at $x0 $y0]
        if {$row eq "NULL"} {
            error "spares: cluster $cluster at $center_x $center_y lies off the rows"
        }
        set site_width [[$row getSite] getWidth]
        set row_x [[$row getBBox] xMin]
        set y [[$row getBBox] yMin]
        set start [expr {$row_x + (($x0 - $row_x) / $site_width) * $site_width}]
        set x $start
        foreach inst $ordered {
            set cell_width [[$inst getMaster] getWidth]
            if {$x + $cell_width > $start + $width} {
                set x $start
                incr y $row_height
            }
            set row [row_at $x $y]
            if {$row eq "NULL" || [row_at [expr {$x + $cell_width - 1}] $y] ne $row} {
                error "spares: cluster $cluster leaves the rows at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
            }
            foreach blockage [$block getBlockages] {
                set box [$blockage getBBox]
                if {$x < [$box xMax] && $x + $cell_width > [$box xMin]
                        && $y < [$box yMax] && $y + $row_height > [$box yMin]} {
                    error "spares: cluster $cluster lies under a placement blockage at\
                        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
                }
            }
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr x $cell_width
            incr placed
        }
    }
    puts "spares: placed and fixed $placed cells in [dict size $clusters] clusters"
}

# Buffer every spare gated net of ten registers or fewer
# The tree builder may leave such a net without a tree, whose sinks are then
# timed as ideal. The spare stall gates drive only the spare gates and their
# enable registers, and the smallest groups eight or four flops.
proc buffer_spare_clocks {} {
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"
                || ![regexp {^spare_(clusters|region)} $name]} {
            continue
        }
        set net [[$inst findITerm GCLK] getNet]
        set gated [get_nets -of_objects [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "name == GCLK"]]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
                    && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
                incr registers
            }
        }
        if {$registers > 10} {
            continue
        }
        insert_buffer -net [get_full_name $gated] -buffer_cell sg13g2_buf_4 \
            -buffer_name spare_clock_buffer_$count -net_name spare_clock_$count
        incr count
    }
    puts "spares: buffered $count gated nets of ten registers or fewer"
}
