# Global routes of the placement

source flow/config.tcl
set start_def $flow_dir/place.def
source flow/corners.tcl

set out $flow_dir/groute
if {[info exists ::env(GROUTE_OUT)]} {
    set out $::env(GROUTE_OUT)
}
file mkdir $out

set block [ord::get_db_block]
set db [ord::get_db]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set sram_master [$db findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set diode_master [$db findMaster sg13g2_antennanp]

# Layers and adjustments of the routing stage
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
# The routing stage places them before its first global route, and at the
# pin edge they take room from the interface logic, so they are placed here
# in the same way.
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
puts "global route: placed $count diodes at the SRAM pins"
global_connect
detailed_placement
check_placement

# Route globally and keep any overflow
# The router writes the congestion report only where an edge of the grid is
# over its capacity.
global_route -congestion_report_file $out/congestion.rpt -congestion_iterations 100 -allow_congestion -verbose
if {[file exists $out/congestion.rpt]} {
    puts "global route: overflow left, see $out/congestion.rpt"
} else {
    puts "global route: no overflow"
}
write_guides $out/route.guide

# Time the placement on the global routes, setup at the slow corner
# The clocks are still ideal, which leaves hold without meaning here.
estimate_parasitics -global_routing
foreach clock {core_clk fabric_clk} {
    set path [find_timing_paths -path_group $clock -path_delay max -scenes slow -group_path_count 1]
    puts [format "global route: %s worst setup slack %.3f ns" $clock [get_property $path slack]]
}
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
    > $out/global_route_setup.rpt

# Write the use of every gcell on every signal layer
# Each line gives the layer, the gcell's column and row, its capacity in
# tracks after the adjustments, and the tracks that the routes take.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set file [open $out/gcells.txt w]
puts $file "units $dbu"
puts $file "die [[$block getDieArea] xMin] [[$block getDieArea] yMin] [[$block getDieArea] xMax] [[$block getDieArea] yMax]"
puts $file "grid_x $grid_x"
puts $file "grid_y $grid_y"
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 6} {
        continue
    }
    puts $file "layer [$layer getName] [string tolower [$layer getDirection]]"
}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $sram_master} {
        continue
    }
    set box [$inst getBBox]
    puts $file "sram [$inst getName] [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 6} {
        continue
    }
    set name [$layer getName]
    for {set column 0} {$column < [llength $grid_x]} {incr column} {
        for {set row 0} {$row < [llength $grid_y]} {incr row} {
            set capacity [$grid getCapacity $layer $column $row]
            set usage [$grid getUsage $layer $column $row]
            if {$capacity > 0 || $usage > 0} {
                puts $file "gcell $name $column $row $capacity $usage"
            }
        }
    }
}
close $file
puts "global route: wrote $out/gcells.txt"
