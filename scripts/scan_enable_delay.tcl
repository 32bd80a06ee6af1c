# Insertion delay of the scan enable's tree
#
# Reads a routed layout with its extraction for one corner and reports the
# arrival of scan_en at the scan enable pin (SCE) of every scan flop and
# every clock gate, with the shift constraints' driver (sg13g2_buf_4 at the
# port) and derates. The constraints hold scan_en by case analysis, so the
# case is lifted here and the port given an input delay of 0 on core_clk;
# each arrival is then the delay from the port to the pin.
#
# SCAN_ENABLE_DEF: routed DEF; SCAN_ENABLE_SPEF: parasitics of the corner;
# SCAN_ENABLE_CORNER: slow or fast; SCAN_ENABLE_OUT: report file.

foreach name {SCAN_ENABLE_DEF SCAN_ENABLE_SPEF SCAN_ENABLE_CORNER SCAN_ENABLE_OUT} {
    if {![info exists ::env($name)]} {
        error "scan enable: $name is not set"
    }
}
set def $::env(SCAN_ENABLE_DEF)
set spef $::env(SCAN_ENABLE_SPEF)
set corner $::env(SCAN_ENABLE_CORNER)
set out $::env(SCAN_ENABLE_OUT)
foreach file [list $def $spef] {
    if {![file exists $file]} {
        error "scan enable: $file is missing"
    }
}

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells $kit/sg13g2_stdcell
set sram $kit/sg13g2_sram
switch -- $corner {
    slow {
        set cell_lib $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
        set sram_lib $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
    }
    fast {
        set cell_lib $cells/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
        set sram_lib $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
    }
    default {
        error "scan enable: corner $corner is neither slow nor fast"
    }
}

read_lef $cells/lef/sg13g2_tech.lef
read_lef $cells/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_liberty $cell_lib
read_liberty $sram_lib
read_def $def
read_spef $spef
read_sdc constraints/hdm_shift.sdc
unset_case_analysis [get_ports scan_en]
set_input_delay 0.0 -clock core_clk [get_ports scan_en]

# Latest and earliest arrival at every scan enable pin
# The kit's scan flops and clock gates both name their scan enable SCE.
set arrivals [dict create flop {} gate {}]
set worst [dict create]
set faults 0
set count 0
foreach pin [get_pins -hierarchical */SCE] {
    set name [get_full_name $pin]
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    set master [$master getName]
    if {[string match sg13g2_sdf* $master]} {
        set kind flop
    } elseif {[string match sg13g2_slgcp* $master]} {
        set kind gate
    } else {
        puts "scan enable: $name ($master) is neither a scan flop nor a clock gate"
        incr faults
        continue
    }
    set values {}
    foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
        set value [get_property $pin $property]
        if {![string is double -strict $value] || abs($value) > 1e6} {
            puts "scan enable: $name has no $property ($value)"
            incr faults
            set values {}
            break
        }
        lappend values $value
    }
    if {![llength $values]} {
        continue
    }
    lassign $values max_rise max_fall min_rise min_fall
    set late [expr {max($max_rise, $max_fall)}]
    set early [expr {min($min_rise, $min_fall)}]
    dict lappend arrivals $kind [list $early $late $name]
    incr count
}
if {$count == 0} {
    error "scan enable: no scan enable pin found"
}

set report [open $out.part w]
puts $report "Scan enable tree of $def, $corner corner, parasitics $spef"
puts $report "Arrival of scan_en at the SCE pins, from the port (ns): earliest of the early arrivals and"
puts $report "latest of the late ones, with the pin of the latest"
puts $report ""
foreach kind {flop gate} {
    set pins [dict get $arrivals $kind]
    if {![llength $pins]} {
        puts "scan enable: no $kind SCE pin found"
        incr faults
        continue
    }
    set earliest [lindex [lsort -real -index 0 $pins] 0]
    set latest [lindex [lsort -real -index 1 $pins] end]
    set line [format "%-5s %5d pins  early %.3f  late %.3f  latest at %s" $kind [llength $pins] \
        [lindex $earliest 0] [lindex $latest 1] [lindex $latest 2]]
    puts $report $line
    puts "scan enable: $line"
}
close $report
if {$faults} {
    file delete $out.part
    error "scan enable: $faults faults"
}
file rename -force $out.part $out
puts "scan enable: wrote $out"
