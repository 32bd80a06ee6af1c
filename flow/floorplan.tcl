# Floorplan

source flow/config.tcl
source flow/setup.tcl
source flow/scan.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set sram_master [$db findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

# Size the core from the cell area
# The cell area counts each flop as its scan twin, since the swap below comes
# before placement.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getArea] / double($dbu * $dbu)}]
        continue
    }
    set twin [scan_twin $master]
    if {$twin ne ""} {
        set master $twin
    }
    set cell_area [expr {$cell_area + [$master getArea] / double($dbu * $dbu)}]
}
set utilization 0.52
set aspect 1.6
set core_area [expr {($cell_area + $macro_area) / $utilization}]
foreach lib [$db getLibs] {
    set site [$lib findSite CoreSite]
    if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set rows [expr {round(sqrt($core_area / $aspect) / $row_height)}]
set sites [expr {round($core_area / ($rows * $row_height) / $site_width)}]

# Keep the outline of a configuration that fixes it
if {[info exists outline_rows]} {
    set rows $outline_rows
    set sites $outline_sites
}
puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2, core %.0f um2 in %d rows of %d sites" \
    $cell_area $macro_area $core_area $rows $sites]

# Leave about 10 um for the pins around the core
# The core starts a whole number of sites and rows from the die corner, so
# that tracks laid from the corner stay in step with the cells.
set core_x0 [expr {21 * $site_width}]
set core_y0 [expr {3 * $row_height}]
set core_x1 [expr {$core_x0 + $sites * $site_width}]
set core_y1 [expr {$core_y0 + $rows * $row_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_x1 + $core_x0}] [expr {$core_y1 + $core_y0}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Give every tie load its own tie cell
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# Lay tracks on the cell grid
# The LEF gives each of Metal1 to Metal5 one pitch for both directions, which
# misses either the 0.48 um site or the 0.42 um pin grid of the cells.
make_tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0.0 -y_offset 0.0
}

# Route signals on Metal2 to Metal5
# TopMetal1 carries the power grid with Metal5 over the SRAMs, and TopMetal2
# belongs to the chip grid.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# Share the free height among the bands
# Lane bands and the middle channel take the configuration's shares of what
# the four SRAM rows and the two 30 um margins leave, 240 : 200 : 240 in
# release 1.0.
set margin 30.0
set free_height [expr {$core_height - 4 * $sram_height - 2 * $margin}]
lassign $band_shares lane_share middle_share
set band_sum [expr {2.0 * $lane_share + $middle_share}]
set lane_band [expr {$free_height * $lane_share / $band_sum}]
set middle_band [expr {$free_height * $middle_share / $band_sum}]

# Snap to rows and sites, which also keeps every macro on the manufacturing grid
proc snap_row {y} {
    global core_y0 row_height
    expr {$core_y0 + round(($y - $core_y0) / $row_height) * $row_height}
}
proc snap_site {x} {
    global core_x0 site_width
    expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}
}

set row_y(1) [snap_row [expr {$core_y0 + $margin}]]
set row_y(2) [snap_row [expr {$row_y(1) + $sram_height + $lane_band}]]
set row_y(3) [snap_row [expr {$row_y(2) + $sram_height + $middle_band}]]
set row_y(4) [snap_row [expr {$row_y(3) + $sram_height + $lane_band}]]

# Share the free width among the columns
# West column, vertical channel and east column take the configuration's
# shares, 250 : 120 : 400 in release 1.0.
set free_width [expr {$core_width - 2 * $sram_width}]
lassign $column_shares west_share channel_share east_share
set share_sum [expr {double($west_share + $channel_share + $east_share)}]
set west_column [expr {$free_width * $west_share / $share_sum}]
set channel [expr {$free_width * $channel_share / $share_sum}]
set trace_x [snap_site [expr {$core_x0 + $west_column}]]
set state_x [snap_site [expr {$trace_x + $sram_width + $channel}]]
set east_x [expr {$state_x + $sram_width}]
puts [format "floorplan: core %.1f x %.1f um, lane bands %.1f um, middle channel %.1f um" \
    $core_width $core_height $lane_band $middle_band]
puts [format "floorplan: west column %.1f um, channel %.1f um, east column %.1f um" \
    [expr {$trace_x - $core_x0}] [expr {$state_x - $trace_x - $sram_width}] [expr {$core_x1 - $east_x}]]

# Place the SRAMs
# Each SRAM is found by its store, lane and row in the instance name. Lane l
# takes SRAM rows 2l+1 and 2l+2, trace SRAMs in the west column and state
# SRAMs in the east one. The lower row of a lane is flipped (MX) so that both
# rows face their pins to the lane band between them.
set sram_slots {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $sram_master} {
        continue
    }
    set name [$inst getName]
    if {![regexp {^(trace|state)_store\.lane_column\\?\[(\d)\\?\]\.(?:bank|field)_row\\?\[(\d)\\?\]} \
            $name -> store lane half]} {
        error "floorplan: SRAM $name has no slot"
    }
    set row [expr {2 * $lane + $half + 1}]
    set x [expr {$store eq "trace" ? $trace_x : $state_x}]
    set orientation [expr {$half == 0 ? "MX" : "R0"}]
    place_macro -macro_name $name -location [list $x $row_y($row)] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lappend sram_slots $name $row $store $orientation
}
if {[llength $sram_slots] != 32} {
    error "floorplan: found [expr {[llength $sram_slots] / 4}] SRAMs, not 8"
}
puts "floorplan: placed 8 SRAMs"

# Keep logic off the SRAM edges
# The pin edge gets a narrow halo so that the interface registers sit next to
# the pins. The outer edges of rows 1 and 4 are blocked out to the core edge,
# since logic there would be cut off from its unit.
set pin_halo 2.0
set side_halo 10.0
foreach {name row column orientation} $sram_slots {
    set box [[$block findInst $name] getBBox]
    set x0 [expr {[$box xMin] / double($dbu) - $side_halo}]
    set x1 [expr {[$box xMax] / double($dbu) + $side_halo}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {$orientation eq "MX"} {
        set y0 [expr {$row == 1 ? $core_y0 : $y0 - $side_halo}]
        set y1 [expr {$y1 + $pin_halo}]
    } else {
        set y0 [expr {$y0 - $pin_halo}]
        set y1 [expr {$row == 4 ? $core_y1 : $y1 + $side_halo}]
    }
    create_blockage -region [list [expr {max($x0, $core_x0)}] $y0 [expr {min($x1, $core_x1)}] $y1]
}
cut_rows -halo_width_x $side_halo -halo_width_y $pin_halo

# Thin out the cells at the middle channel's entrances, where configured
# The vertical channel beside SRAM rows 2 and 3, and the middle band below
# and above it, carry every wire between the middle band and the lane bands.
# A density cap there leaves tracks for those wires.
if {[info exists entrance_density]} {
    set channel_x0 [expr {$trace_x + $sram_width}]
    foreach {y0 y1} [list $row_y(2) [expr {$row_y(2) + $sram_height + $entrance_depth}] \
            [expr {$row_y(3) - $entrance_depth}] [expr {$row_y(3) + $sram_height}]] {
        create_blockage -region [list $channel_x0 $y0 $state_x $y1] -max_density $entrance_density
    }
    puts "floorplan: channel entrances held to $entrance_density% density"
}

# Swap the flops for their scan twins
swap_scan_flops

# Keep the raw-trace stages at their edges
# Stage 1 is fenced into the west column and stage 2 into the east column, at
# the height of the middle channel, so that each port path has a short wire
# and the whole cycle between the stages crosses the die. The fences follow
# the scan swap, which builds the flops anew.
set fence_y0 [expr {$row_y(2) + $sram_height + $side_halo}]
set fence_y1 [expr {$row_y(3) - $side_halo}]
foreach {stage x0 x1} [list 1 $core_x0 [expr {$trace_x - $side_halo}] 2 [expr {$east_x + $side_halo}] $core_x1] {
    set region [odb::dbRegion_create $block raw_stage$stage]
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($fence_y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($fence_y1 * $dbu)}]
    set group [odb::dbGroup_create $region raw_stage$stage]
    set count 0
    foreach inst [$block getInsts] {
        if {[string match "raw_pipe.stage${stage}_*" [$inst getName]]
                && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            $group addInst $inst
            incr count
        }
    }
    puts "floorplan: $count flops of raw-trace stage $stage fenced"
}

# Fence the self-test logic, where the configuration asks
if {[info exists collar_fence]} {
    source flow/memtest_fences.tcl
}

# Place and fix the spare clusters, where the configuration has them
# They follow the scan swap and the tie repair, which build cells anew.
if {[info exists spare_places]} {
    source flow/spares.tcl
    tie_spare_inputs
    place_spare_clusters
    buffer_spare_clocks
    hold_spare_clusters
}

# Place the pins, or keep those of the layout that the configuration names
if {[info exists pins_from]} {
    source flow/pins_kept.tcl
} else {
    source flow/pins.tcl
}
source flow/pdn.tcl

# Save the stage
write_def $flow_dir/floorplan.def
write_db $flow_dir/floorplan.odb
puts "floorplan: wrote $flow_dir/floorplan.def"
