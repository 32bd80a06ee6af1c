# Layout figures at one corner

set corner $::env(FIGURES_CORNER)
set database $::env(FIGURES_DB)
set sdc constraints/hdm_func.sdc
if {[info exists ::env(FIGURES_SDC)]} {
    set sdc $::env(FIGURES_SDC)
}

# Write one figure as it is found
set figures [open $::env(FIGURES_OUT) w]
proc figure {name value} {
    puts $::figures "$name $value"
    flush $::figures
    puts "figures: $::corner $name $value"
}
figure corner $corner

# Read the layout, the views of the corner and the constraints
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set liberty(slow) {
    sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
}
set liberty(fast) {
    sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
}
puts "figures: reading $database at the $corner corner"
read_db $database
foreach file $liberty($corner) {
    read_liberty $kit/$file
}
set ::clock_tree_built 1
read_sdc $sdc

# Read the extracted wires, or estimate them for a layout before routing
if {[info exists ::env(FIGURES_SPEF)]} {
    puts "figures: reading $::env(FIGURES_SPEF)"
    read_spef $::env(FIGURES_SPEF)
    figure parasitics spef
} else {
    puts "figures: estimating wires from the placement"
    set_wire_rc -signal -layers {Metal3 Metal2}
    set_wire_rc -clock -layers {Metal5 Metal4}
    estimate_parasitics -placement
    figure parasitics estimate
}

# Measure the utilization
# Fill cells are left out, and antenna diodes count as cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } elseif {![string match sg13g2_fill_* [$master getName]] && ![string match sg13g2_decap_* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
figure cell_area_um2 [format %.0f $cell_area]
figure sram_area_um2 [format %.0f $sram_area]
figure core_area_um2 [format %.0f $core_area]
figure utilization_pct [format %.2f [expr {100.0 * ($cell_area + $sram_area) / $core_area}]]

# Clock latency of a rising edge at one pin, midway between early and late
proc latency {pin} {
    with_output_to_variable text {report_arrival -digits 4 $pin}
    if {![regexp {\(\w+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

# Whether an instance is an SRAM
# The timer's is_macro property reads 0 for the SRAM here, so the master in
# the database decides.
proc is_sram {inst} {
    [[sta::sta_to_db_inst $inst] getMaster] isBlock
}

# Latency at the register clock pins of each clock
# The SRAMs are left out here and measured on their own below.
foreach clock {core_clk fabric_clk} {
    set values {}
    set unread 0
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        if {[is_sram [get_cells -of_objects $pin]]} {
            continue
        }
        set value [latency $pin]
        if {$value eq ""} {
            incr unread
        } else {
            lappend values $value
        }
    }
    figure ${clock}_registers [llength $values]
    figure ${clock}_unread_pins $unread
    if {[llength $values]} {
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        figure ${clock}_latency_min_ns [format %.3f $low]
        figure ${clock}_latency_mean_ns [format %.3f $mean]
        figure ${clock}_latency_max_ns [format %.3f $high]
        figure ${clock}_skew_ns [format %.3f [expr {$high - $low}]]
    }
}

# SRAM clock advance
# The interface registers are the register start points behind the SRAM's
# inputs and the register end points of its outputs.
set srams [get_cells -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist" *]
figure srams [llength $srams]
foreach sram $srams {
    set name [get_full_name $sram]
    set registers [concat \
        [get_fanin -to [get_pins -of_objects $sram -filter "direction == input"] -startpoints_only -only_cells -flat] \
        [get_fanout -from [get_pins -of_objects $sram -filter "direction == output"] -endpoints_only -only_cells -flat]]
    set values {}
    foreach register $registers {
        # From release 1.6 A_BIST_CLK shares A_CLK's net, and its fan-in
        # reaches the top cell through the clock port, which is no register.
        if {[sta::sta_to_db_inst $register] eq "NULL"} {
            continue
        }
        if {[is_sram $register]} {
            continue
        }
        foreach pin [get_pins -of_objects $register -filter "is_register_clock == 1"] {
            set value [latency $pin]
            if {$value ne ""} {
                lappend values $value
            }
        }
    }
    set sram_latency [latency [get_pins -of_objects $sram -filter "name == A_CLK"]]
    figure sram:$name:interface_registers [llength $values]
    if {[llength $values] && $sram_latency ne ""} {
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        figure sram:$name:interface_latency_ns [format %.3f $mean]
        figure sram:$name:clock_latency_ns [format %.3f $sram_latency]
        figure sram:$name:advance_ns [format %.3f [expr {$mean - $sram_latency}]]
    }
}

figure complete 1
close $figures
