# Scan insertion

# Scan twin of a flop master, or empty
proc scan_twin {master} {
    set name [$master getName]
    if {![regexp {^sg13g2_(df\w+)$} $name -> base]} {
        return ""
    }
    set twin [[ord::get_db] findMaster sg13g2_s$base]
    if {$twin eq "NULL"} {
        error "scan: $name has no scan twin"
    }
    return $twin
}

# Keep repair off the SCD tie and the shift enable, or release them
# Both are rebuilt after global placement. The mark does not travel in DEF,
# so every stage that reads one sets it again.
proc hold_scan_nets {hold} {
    foreach name {scan_tie scan_en} {
        [[ord::get_db_block] findNet $name] setDoNotTouch $hold
    }
}

# Swap every flop for its scan twin
# The twin has two pins more, which the database refuses to swap in place, so
# each flop is built again under its own name. The shift enable goes to every
# SCE now and the chains are stitched after global placement, so SCD waits on
# one tie cell until then.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set scan_en [$block findNet scan_en]
    set tie_master [[ord::get_db] findMaster sg13g2_tielo]
    set tie [odb::dbInst_create $block $tie_master scan_tie]
    set tie_net [odb::dbNet_create $block scan_tie]
    [$tie findITerm L_LO] connect $tie_net
    set count 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [$inst getMaster]]
        if {$twin eq ""} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        foreach {pin net} $nets {
            [$inst findITerm $pin] connect $net
        }
        [$inst findITerm SCE] connect $scan_en
        [$inst findITerm SCD] connect $tie_net
        incr count
    }
    hold_scan_nets 1
    puts "scan: swapped $count flops"
}

# Scan flops clocked by one clock, as database instances
proc scan_flops_of_clock {clock} {
    set flops {}
    foreach inst [all_registers -clock [get_clocks $clock] -edge_triggered] {
        set inst [sta::sta_to_db_inst $inst]
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

# Order flops along a serpentine of 15 um bands, west to east and back
proc serpentine_order {flops} {
    set band_height [expr {15 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {$y / $band_height}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Net on a pin, made if the pin has none
proc pin_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Whether a flop may end a chain
# The last flop drives scan_out in functional mode too, so it must have a
# reset, or the port is unknown after reset. The first stage of a synchronizer
# would carry a metastable value to the port. A spare flop may not end a chain
# either, since its cluster is fixed and its output net can take no port
# buffer.
proc chain_end_allowed {inst} {
    if {[regexp {\.stage\\?\[0\\?\]} [$inst getName]]} {
        return 0
    }
    if {[string match "spare_clusters*" [$inst getName]]} {
        return 0
    }
    set reset [[$inst findITerm RESET_B] getNet]
    if {$reset eq "NULL"} {
        return 0
    }
    foreach iterm [$reset getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tiehi"} {
            return 0
        }
    }
    return 1
}

# Stitch the chains by location
# Chains 0 to 6 cut the core flops into equal runs of one serpentine over the
# die, and chain 7 takes the fabric flops. No chain may end on the first stage
# of a synchronizer, whose output would then reach a port.
proc stitch_scan_chains {} {
    set block [ord::get_db_block]
    set core_flops [serpentine_order [scan_flops_of_clock core_clk]]
    set fabric_flops [serpentine_order [scan_flops_of_clock fabric_clk]]
    set tie_net [$block findNet scan_tie]
    hold_scan_nets 0
    set stitched [expr {[llength $core_flops] + [llength $fabric_flops]}]
    if {$stitched != [llength [$tie_net getITerms]] - 1} {
        error "scan: $stitched flops on the two clocks, but [expr {[llength [$tie_net getITerms]] - 1}] were swapped"
    }

    set chains {}
    set core_count [llength $core_flops]
    for {set chain 0} {$chain < 7} {incr chain} {
        set first [expr {$chain * $core_count / 7}]
        set last [expr {($chain + 1) * $core_count / 7 - 1}]
        lappend chains [lrange $core_flops $first $last]
    }
    lappend chains $fabric_flops

    set chain 0
    foreach flops $chains {
        set end [expr {[llength $flops] - 1}]
        while {$end >= 0 && ![chain_end_allowed [lindex $flops $end]]} {
            incr end -1
        }
        if {$end < 0} {
            error "scan: chain $chain has no flop that may end it"
        }
        set flops [concat [lreplace $flops $end $end] [list [lindex $flops $end]]]

        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set previous [$scan_in getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $previous
        }
        set link 0
        foreach inst $flops {
            set scd [$inst findITerm SCD]
            $scd disconnect
            $scd connect $previous
            set previous [pin_net [$inst findITerm Q] scan_chain${chain}_[incr link]]
        }

        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set old [$scan_out getNet]
        $scan_out disconnect
        if {$old ne "NULL" && [llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
            foreach iterm [$old getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old
        }
        $scan_out connect $previous
        puts "scan: chain $chain has [llength $flops] flops, ends at [[lindex $flops end] getName]"
        incr chain
    }

    odb::dbInst_destroy [$block findInst scan_tie]
    odb::dbNet_destroy $tie_net
}

# Group pins by location into groups of at most eight
proc split_by_location {pins} {
    if {[llength $pins] <= 8} {
        return [list $pins]
    }
    set keyed {}
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [[$pin getInst] getLocation] x y
        lappend keyed [list $x $y $pin]
        lappend xs $x
        lappend ys $y
    }
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted {}
    foreach item [lsort -integer -index [expr {$wide >= $tall ? 0 : 1}] $keyed] {
        lappend sorted [lindex $item 2]
    }
    set half [expr {[llength $sorted] / 2}]
    concat [split_by_location [lrange $sorted 0 $half-1]] \
        [split_by_location [lrange $sorted $half end]]
}

# Buffer the shift enable by location
# Every flop and clock gate reads scan_en, which case analysis holds in both
# modes, so no repair buffers it. Each level gives groups of up to eight pins
# near each other a buffer at their centre, until the port drives eight.
proc buffer_scan_enable {} {
    set block [ord::get_db_block]
    set net [$block findNet scan_en]
    set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
    set sinks [$net getITerms]
    set level 0
    set count 0
    while {[llength $sinks] > 8} {
        set inputs {}
        foreach group [split_by_location $sinks] {
            set name scan_en_buffer_${level}_[incr count]
            set buffer [odb::dbInst_create $block $buffer_master $name]
            set branch [odb::dbNet_create $block scan_en_branch_${level}_$count]
            set x 0
            set y 0
            foreach pin $group {
                lassign [[$pin getInst] getLocation] pin_x pin_y
                incr x $pin_x
                incr y $pin_y
                $pin disconnect
                $pin connect $branch
            }
            $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm X] connect $branch
            set input [$buffer findITerm A]
            $input connect $net
            lappend inputs $input
        }
        set sinks $inputs
        incr level
    }
    puts "scan: scan_en tree of $count buffers in $level levels"
}
