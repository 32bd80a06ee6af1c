# Floorplan and scan check

# Read the placed design, or another DEF given in FLOORPLAN_DEF
source flow/config.tcl
set start_def $flow_dir/place.def
if {[info exists ::env(FLOORPLAN_DEF)]} {
    set start_def $::env(FLOORPLAN_DEF)
}
source flow/setup.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set faults 0

proc report {name misses} {
    global faults
    if {[llength $misses] == 0} {
        puts "floorplan check: $name: pass"
        return
    }
    incr faults [llength $misses]
    puts "floorplan check: $name: FAIL, [llength $misses] found"
    foreach miss [lrange $misses 0 19] {
        puts "floorplan check:     $miss"
    }
    if {[llength $misses] > 20} {
        puts "floorplan check:     and [expr {[llength $misses] - 20}] more"
    }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}

# Check the utilization after placement
# Cells and SRAMs over the core must lie between 50% and 60%.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "floorplan check: utilization %.1f%% (%.0f of %.0f um2)" \
    $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]
set misses {}
if {$utilization < 50.0 || $utilization > 60.0} {
    lappend misses [format "utilization %.1f%% is outside 50%% to 60%%" $utilization]
}
report "utilization" $misses

# Check the keep-out around every SRAM
# Each side needs a halo or a placement blockage of at least 2 um, or must
# face the core edge.
set keep_out [expr {round(2.0 * $dbu)}]
set misses {}
foreach inst $srams {
    set box [[$inst getBBox] getBox]
    set reach [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        set reach [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
    foreach blockage [$block getBlockages] {
        set area [[$blockage getBBox] getBox]
        if {[$blockage isSoft] || [$area xMin] > [$box xMin] || [$area yMin] > [$box yMin]
                || [$area xMax] < [$box xMax] || [$area yMax] < [$box yMax]} {
            continue
        }
        lassign $reach x0 y0 x1 y1
        set reach [list [expr {min($x0, [$area xMin])}] [expr {min($y0, [$area yMin])}] \
            [expr {max($x1, [$area xMax])}] [expr {max($y1, [$area yMax])}]]
    }
    lassign $reach x0 y0 x1 y1
    set short {}
    if {[$box xMin] - $x0 < $keep_out && $x0 > [$core xMin]} { lappend short west }
    if {[$box yMin] - $y0 < $keep_out && $y0 > [$core yMin]} { lappend short south }
    if {$x1 - [$box xMax] < $keep_out && $x1 < [$core xMax]} { lappend short east }
    if {$y1 - [$box yMax] < $keep_out && $y1 < [$core yMax]} { lappend short north }
    if {[llength $short]} {
        lappend misses "[$inst getName] has no keep-out on its [join $short {, }] side"
    }
}
report "keep-out around [llength $srams] SRAMs" $misses

# Check the side of every signal pin
set sides {
    {in_*} west
    {raw_in_*} west
    {raw_out_*} east
    {out_*} north
    {core_clk} south
    {fabric_clk} south
    {core_rst_n} south
    {fabric_rst_n} south
    {test_mode} south
    {scan_*} south
}
set misses {}
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set planned ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set planned $side
            break
        }
    }
    set found {}
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            if {[$pin_box xMin] <= [$die xMin]} { lappend found west }
            if {[$pin_box xMax] >= [$die xMax]} { lappend found east }
            if {[$pin_box yMin] <= [$die yMin]} { lappend found south }
            if {[$pin_box yMax] >= [$die yMax]} { lappend found north }
        }
    }
    set found [lsort -unique $found]
    incr pin_count
    if {$planned eq ""} {
        lappend misses "$name has no planned side"
    } elseif {$found eq ""} {
        lappend misses "$name lies off the die edge, not on the $planned side"
    } elseif {$found ne $planned} {
        lappend misses "$name is on the [join $found {, }] side, not $planned"
    }
}
report "sides of $pin_count signal pins" $misses

# Check each SRAM against its planned row, column and orientation
# Rows count from the south and columns from the west. Lane l owns rows 2l+1
# and 2l+2, trace SRAMs stand in the west column and state SRAMs in the east.
set misses {}
set row_ys {}
set column_xs {}
foreach inst $srams {
    lappend row_ys [[[$inst getBBox] getBox] yMin]
    lappend column_xs [[[$inst getBBox] getBox] xMin]
}
set row_ys [lsort -integer -unique $row_ys]
set column_xs [lsort -integer -unique $column_xs]
if {[llength $srams] != 8 || [llength $row_ys] != 4 || [llength $column_xs] != 2} {
    lappend misses "[llength $srams] SRAMs in [llength $row_ys] rows and [llength $column_xs] columns, not 8 in 4 rows and 2 columns"
}
foreach inst $srams {
    set name [$inst getName]
    if {![regexp {^(trace|state)_store\.lane_column\\?\[(\d)\\?\]\.(?:bank|field)_row\\?\[(\d)\\?\]} \
            $name -> store lane half]} {
        lappend misses "$name has no planned slot"
        continue
    }
    set planned_row [expr {2 * $lane + $half + 1}]
    set planned_column [expr {$store eq "trace" ? 1 : 2}]
    set planned_orientation [expr {$planned_row % 2 ? "MX" : "R0"}]
    set box [[$inst getBBox] getBox]
    set row [expr {[lsearch -exact $row_ys [$box yMin]] + 1}]
    set column [expr {[lsearch -exact $column_xs [$box xMin]] + 1}]
    if {$row != $planned_row || $column != $planned_column} {
        lappend misses "$name is in row $row, column $column, not row $planned_row, column $planned_column"
    }
    if {[$inst getOrient] ne $planned_orientation} {
        lappend misses "$name is [$inst getOrient], not $planned_orientation"
    }
}
report "rows, columns and orientation of [llength $srams] SRAMs" $misses

# Trace the scan chains from scan_in to scan_out
# A chain may pass buffers and inverters between two flops, and other loads
# of a flop output are functional. Every flop must lie on a chain, chains 0
# to 6 take core-clock flops only and chain 7 fabric-clock flops only.
set misses {}
set flop_clock {}
foreach clock {core_clk fabric_clk} {
    foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
        set inst [sta::sta_to_db_inst $register]
        if {![[$inst getMaster] isBlock]} {
            dict lappend flop_clock [$inst getName] $clock
        }
    }
}
foreach register [all_registers -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {![[$inst getMaster] isBlock] && ![dict exists $flop_clock [$inst getName]]} {
        dict set flop_clock [$inst getName] none
    }
}
set on_chain {}
for {set chain 0} {$chain < 8} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        lappend misses "chain $chain has no scan_in or scan_out port"
        continue
    }
    set planned_clock [expr {$chain < 7 ? "core_clk" : "fabric_clk"}]
    set net [$scan_in getNet]
    set flops {}
    set ended 0
    while {$net ne "NULL"} {
        set next {}
        set nets [list $net]
        set seen {}
        while {[llength $nets]} {
            set nets [lassign $nets current]
            if {[dict exists $seen [$current getName]]} {
                continue
            }
            dict set seen [$current getName] 1
            foreach bterm [$current getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    lappend next [list port [$bterm getName]]
                }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master_name [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    lappend next [list flop $inst]
                } elseif {[regexp {^sg13g2_(buf|inv)_\d+$} $master_name]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend nets [$output getNet]
                        }
                    }
                }
            }
        }
        if {[llength $next] != 1} {
            set where [expr {[llength $flops] ? "after [[lindex $flops end] getName]" : "at scan_in\[$chain\]"}]
            lappend misses "chain $chain forks or breaks $where ([llength $next] next stops)"
            break
        }
        lassign [lindex $next 0] kind item
        if {$kind eq "port"} {
            if {$item ne "scan_out\[$chain\]"} {
                lappend misses "chain $chain ends at $item"
            }
            set ended 1
            break
        }
        set name [$item getName]
        if {[dict exists $on_chain $name]} {
            lappend misses "chain $chain meets $name a second time"
            break
        }
        dict set on_chain $name $chain
        lappend flops $item
        set clock [expr {[dict exists $flop_clock $name] ? [dict get $flop_clock $name] : "none"}]
        if {$clock ne $planned_clock} {
            lappend misses "chain $chain holds $name on $clock"
        }
        set output [$item findITerm Q]
        if {$output eq "NULL"} {
            lappend misses "chain $chain holds $name, which has no Q pin"
            break
        }
        set net [$output getNet]
    }
    if {!$ended} {
        continue
    }
    if {[llength $flops] == 0} {
        lappend misses "chain $chain holds no flop"
        continue
    }
    set last [[lindex $flops end] getName]
    if {[regexp {_sync\.stage\\?\[0\\?\]} $last]} {
        lappend misses "chain $chain ends on the synchronizer first stage $last"
    }
    puts "floorplan check: chain $chain has [llength $flops] flops on $planned_clock, ends at $last"
}
foreach name [dict keys $flop_clock] {
    if {![dict exists $on_chain $name]} {
        lappend misses "$name ([dict get $flop_clock $name]) is on no chain"
    }
}
report "eight scan chains over [dict size $flop_clock] flops" $misses

# Keep the outline and signal pins of the layout that the configuration
# takes its pins from
# Each signal pin must have the same layer, shape and place as there, and
# the die the same corners.
if {[info exists pins_from]} {
    set misses {}
    if {![file exists $pins_from]} {
        lappend misses "$pins_from, whose pins the configuration keeps, is missing"
    } else {
        set source [open $pins_from]
        set text [read $source]
        close $source
        if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> from_units]
                || ![regexp {\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> dx0 dy0 dx1 dy1]
                || ![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
            error "floorplan check: cannot read the units, die area or pins of $pins_from"
        }
        set scale [expr {double($dbu) / $from_units}]
        set kept_die [lmap value [list $dx0 $dy0 $dx1 $dy1] {expr {round($value * $scale)}}]
        set placed_die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
        if {$kept_die ne $placed_die} {
            lappend misses "die ($placed_die) differs from $pins_from ($kept_die)"
        }
        set kept {}
        foreach entry [regexp -all -inline {\- [^;]+;} $section] {
            if {![regexp {USE SIGNAL} $entry]} {
                continue
            }
            if {![regexp {^- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;$} \
                    $entry -> name layer x0 y0 x1 y1 x y]} {
                error "floorplan check: cannot read the entry of [lindex $entry 1] in $pins_from"
            }
            dict set kept [string map {\\ {}} $name] [list $layer \
                [expr {round(($x + $x0) * $scale)}] [expr {round(($y + $y0) * $scale)}] \
                [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}]]
        }
        set compared 0
        foreach bterm [$block getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            set name [string map {\\ {}} [$bterm getName]]
            set shapes {}
            foreach bpin [$bterm getBPins] {
                foreach pin_box [$bpin getBoxes] {
                    lappend shapes [list [[$pin_box getTechLayer] getName] \
                        [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
                }
            }
            incr compared
            if {![dict exists $kept $name]} {
                lappend misses "$name is not a signal pin of $pins_from"
            } elseif {$shapes ne [list [dict get $kept $name]]} {
                lappend misses "$name is [join $shapes {, }], not [dict get $kept $name] as in $pins_from"
            }
            dict unset kept $name
        }
        foreach name [dict keys $kept] {
            lappend misses "$name of $pins_from is missing"
        }
    }
    report "outline and $compared signal pins as in $pins_from" $misses
}

# Hold every spare cluster fixed in its planned place
# A cluster's cells fill rows of up to spare_row_width from its south-west
# corner, half a width west and one and a half rows south of the centre that
# the configuration gives (flow/spares.tcl).
if {[info exists spare_places]} {
    set misses {}
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set width [expr {round($spare_row_width * $dbu)}]
    set clusters [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^spare_clusters\\?\[(\d+)\\?\]\.cluster_cells\.} [$inst getName] -> cluster]} {
            dict lappend clusters $cluster $inst
        }
    }
    if {[dict size $clusters] * 2 != [llength $spare_places]} {
        lappend misses "[dict size $clusters] clusters in the design, [expr {[llength $spare_places] / 2}] places"
    }
    set spare_count 0
    dict for {cluster insts} $clusters {
        if {2 * $cluster + 1 >= [llength $spare_places]} {
            lappend misses "cluster $cluster has no place"
            continue
        }
        lassign [lrange $spare_places [expr {2 * $cluster}] [expr {2 * $cluster + 1}]] center_x center_y
        set x0 [expr {round(($center_x - $spare_row_width / 2.0) * $dbu)}]
        set y0 [expr {round($center_y * $dbu) - 3 * $row_height / 2}]
        set west {}
        set east {}
        set south {}
        set north {}
        foreach inst $insts {
            incr spare_count
            if {![$inst isFixed]} {
                lappend misses "[$inst getName] is not fixed"
            }
            set box [$inst getBBox]
            lappend west [$box xMin]
            lappend east [$box xMax]
            lappend south [$box yMin]
            lappend north [$box yMax]
        }
        set west [tcl::mathfunc::min {*}$west]
        set east [tcl::mathfunc::max {*}$east]
        set south [tcl::mathfunc::min {*}$south]
        if {$west < $x0 - $site_width || $east > $x0 + $width || $south > $y0 || $south <= $y0 - $row_height} {
            lappend misses [format "cluster %d spans x %.2f to %.2f um from y %.2f um, planned from (%.2f, %.2f) um" \
                $cluster [expr {$west / double($dbu)}] [expr {$east / double($dbu)}] \
                [expr {$south / double($dbu)}] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
        }
    }
    report "$spare_count cells of [dict size $clusters] spare clusters fixed in their places" $misses
}

# Hold each self-test collar in its fence in front of its SRAM's control pins
# The box is the one that flow/memtest_fences.tcl draws: collar_fence's span
# along the pin edge, and its rows after the free rows beyond the SRAM's pin
# halo of 2 um.
if {[info exists collar_fence]} {
    set misses {}
    lassign $collar_fence collar_west collar_east collar_free_rows collar_rows
    set pin_halo 2.0
    set rows [$block getRows]
    set row_height [expr {[[[lindex $rows 0] getSite] getHeight] / double($dbu)}]
    set site_width [expr {[[[lindex $rows 0] getSite] getWidth] / double($dbu)}]
    set core_x0 [expr {[$core xMin] / double($dbu)}]
    set core_y0 [expr {[$core yMin] / double($dbu)}]
    set members {
        gate.gate
        bist_enable bist_access bist_write bist_read
        bist_address[0] bist_address[1] bist_address[2] bist_address[3] bist_address[4]
        bist_address[5] bist_address[6] bist_address[7] bist_address[8]
        bit_even bit_odd mask_bit_even mask_bit_odd
    }
    set collar_cells [dict create]
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        regsub {\$_DFF_\w+$} $name {} name
        if {[regexp {^(.*)\.collar\.(.*)$} $name -> prefix member]} {
            dict set collar_cells $prefix $member $inst
        }
    }
    set collar_count 0
    foreach inst $srams {
        set name [string map {\\ {}} [$inst getName]]
        if {![regexp {^(.*)\.sram\.memory$} $name -> prefix]} {
            lappend misses "SRAM $name has no collar"
            continue
        }
        incr collar_count
        set box [$inst getBBox]
        set macro_x0 [expr {[$box xMin] / double($dbu)}]
        set x0 [expr {$core_x0 + round(($macro_x0 + $collar_west - $core_x0) / $site_width) * $site_width}]
        set x1 [expr {$core_x0 + round(($macro_x0 + $collar_east - $core_x0) / $site_width) * $site_width}]
        if {[$inst getOrient] eq "MX"} {
            set edge [expr {[$box yMax] / double($dbu)}]
            set first [expr {$core_y0 + ceil(($edge + $pin_halo - $core_y0) / $row_height - 1e-6) * $row_height}]
            set y0 [expr {$first + $collar_free_rows * $row_height}]
            set y1 [expr {$y0 + $collar_rows * $row_height}]
        } else {
            set edge [expr {[$box yMin] / double($dbu)}]
            set first [expr {$core_y0 + floor(($edge - $pin_halo - $core_y0) / $row_height + 1e-6) * $row_height}]
            set y1 [expr {$first - $collar_free_rows * $row_height}]
            set y0 [expr {$y1 - $collar_rows * $row_height}]
        }
        set tolerance [expr {0.5 / $dbu}]
        foreach member $members {
            if {![dict exists $collar_cells $prefix $member]} {
                lappend misses "$prefix.collar.$member is missing"
                continue
            }
            set cell [[dict get $collar_cells $prefix $member] getBBox]
            set cx0 [expr {[$cell xMin] / double($dbu)}]
            set cy0 [expr {[$cell yMin] / double($dbu)}]
            set cx1 [expr {[$cell xMax] / double($dbu)}]
            set cy1 [expr {[$cell yMax] / double($dbu)}]
            if {$cx0 < $x0 - $tolerance || $cx1 > $x1 + $tolerance || $cy0 < $y0 - $tolerance || $cy1 > $y1 + $tolerance} {
                lappend misses [format "%s.collar.%s at (%.2f, %.2f) um lies outside x %.2f to %.2f um, y %.2f to %.2f um" \
                    $prefix $member $cx0 $cy0 $x0 $x1 $y0 $y1]
            }
        }
    }
    report "$collar_count self-test collars in front of their SRAMs' control pins" $misses
}

# Keep every pin and shape off TopMetal2
set top_layer [$tech findLayer TopMetal1]
set top_level [$top_layer getRoutingLevel]
set misses {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            set layer [$pin_box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend misses "pin [$bterm getName] on [$layer getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire_box [$swire getWires] {
            if {[$wire_box isVia]} {
                continue
            }
            set layer [$wire_box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                lappend misses [format "%s shape on %s at (%.2f, %.2f)" [$net getName] [$layer getName] \
                    [expr {[$wire_box xMin] / double($dbu)}] [expr {[$wire_box yMin] / double($dbu)}]]
            }
        }
    }
}
set masters {}
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
    set shapes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend shapes {*}[$mpin getGeometry]
        }
    }
    foreach shape $shapes {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            lappend misses "cell $name has a shape on [$layer getName]"
            break
        }
    }
}
report "no pin or shape above TopMetal1" $misses

# Check the routing layer settings of the flow
# Every set_routing_layers of the flow scripts must stop at TopMetal1.
set misses {}
set settings 0
foreach script [lsort [glob flow/*.tcl]] {
    set file [open $script]
    set text [read $file]
    close $file
    foreach {line range} [regexp -all -inline -line {^\s*set_routing_layers\s.*?-(?:signal|clock)\s+(\S+)} $text] {
        foreach {option range} [regexp -all -inline -- {-(?:signal|clock)\s+(\S+)} $line] {
            set highest [lindex [split $range -] end]
            set layer [$tech findLayer $highest]
            incr settings
            if {$layer eq "NULL"} {
                lappend misses "$script routes up to unknown layer $highest"
            } elseif {[$layer getRoutingLevel] > $top_level} {
                lappend misses "$script routes up to $highest"
            } else {
                puts "floorplan check: $script routes up to $highest"
            }
        }
    }
}
if {$settings == 0} {
    lappend misses "no set_routing_layers found in flow/"
}
report "routing layers of the flow at or below TopMetal1" $misses

if {$faults} {
    error "floorplan check: $faults misses"
}
puts "floorplan check: all passed"
