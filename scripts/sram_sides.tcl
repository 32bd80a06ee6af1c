# SRAM paths on both sides

# Read the routed layout at one corner with the sign-off parasitics
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(SIDES_CORNER)
set liberty(slow) {
    sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
}
set liberty(fast) {
    sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
}
read_db $::env(SIDES_DB)
foreach file $liberty($corner) {
    read_liberty $kit/$file
}
set ::clock_tree_built 1
read_sdc $::env(SIDES_SDC)
read_spef $::env(SIDES_SPEF)

# Worst slack of a group of paths
proc worst {args} {
    set slack ""
    set ends ""
    foreach path [find_timing_paths {*}$args -group_path_count 100000 -endpoint_path_count 1] {
        set value [get_property $path slack]
        if {$slack eq "" || $value < $slack} {
            set slack $value
            set ends "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
        }
    }
    if {$slack eq ""} {
        puts "sram sides: $corner: no path for $args"
        exit 1
    }
    return [list $slack $ends]
}

# Read data out of each SRAM and every input into it
set srams [get_cells -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist" *]
set outputs [get_pins -of_objects $srams -filter "direction == output"]
set inputs {}
foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
    if {![string match */A_CLK [get_full_name $pin]]} {
        lappend inputs $pin
    }
}
set out [open $::env(SIDES_OUT) w]
foreach {side args} [list \
        "read data, setup" [list -from $outputs -path_delay max] \
        "read data, hold" [list -from $outputs -path_delay min] \
        "inputs, setup" [list -to $inputs -path_delay max] \
        "inputs, hold" [list -to $inputs -path_delay min] \
        "A_MEN, setup" [list -to [get_pins -of_objects $srams -filter "name == A_MEN"] -path_delay max] \
        "A_MEN, hold" [list -to [get_pins -of_objects $srams -filter "name == A_MEN"] -path_delay min]] {
    lassign [worst {*}$args] slack ends
    puts $out [format "%-6s %-18s %8.3f  %s" $corner $side $slack $ends]
    puts [format "sram sides: %s %s %.3f ns, %s" $corner $side $slack $ends]
}
close $out
