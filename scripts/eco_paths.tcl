# Timing through the ECO's new cells at one corner and mode

set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set out $::env(ECO_OUT)
set sdc_prefix constraints/hdm
if {[info exists ::env(ECO_CONSTRAINTS)]} {
    set sdc_prefix $::env(ECO_CONSTRAINTS)
}

# Read the layout, the views of the corner and the constraints
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set liberty(slow) [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib]
set liberty(fast) [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib]
foreach lef {sg13g2_stdcell/lef/sg13g2_tech.lef sg13g2_stdcell/lef/sg13g2_stdcell.lef
             sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef} {
    read_lef $kit/$lef
}
foreach file $liberty($corner) {
    read_liberty $file
}
read_def build/eco/flow/route.def

# Load the wires before and after the constraints, as the timing record does
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc ${sdc_prefix}_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)

# Collect the new cells and the registers that the new registers shift into
set added {}
set links {}
set report [open build/eco/flow/eco_cells.txt]
foreach line [split [read $report] "\n"] {
    set words [split $line " "]
    switch -- [lindex $words 0] {
        added { lappend added [lindex $words 1] }
        link { lappend links [lindex $words 1] [lindex $words 2] }
    }
}
close $report
if {![llength $added]} {
    error "eco paths: no added cells listed"
}
set pins {}
foreach name $added {
    set cell [get_cells -quiet $name]
    if {$cell eq ""} {
        error "eco paths: added cell $name is not in the layout"
    }
    lappend pins {*}[get_pins -of_objects $cell -filter "direction == output"]
}
set scan_pins {}
foreach name $links {
    lappend scan_pins [get_pins $name/SCD]
}
puts "eco paths: $mode $corner, [llength $added] new cells, [llength $scan_pins] scan inputs at the new links"

# Report the worst paths through the new cells and into the new links
set file [open $out w]
set failed 0
foreach {label delay selection} [list \
        "setup through new cells" max [list -through $pins] \
        "hold through new cells" min [list -through $pins] \
        "hold into new scan links" min [list -to $scan_pins]] {
    if {$mode eq "shift" && [string match "*through*" $label]} {
        continue
    }
    if {$mode eq "func" && [string match "*scan*" $label]} {
        continue
    }
    set paths [find_timing_paths -path_delay $delay {*}$selection -group_path_count 5 -endpoint_path_count 1]
    if {![llength $paths]} {
        error "eco paths: no path found for $label"
    }
    foreach path $paths {
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts $file [format "%s|%s|%s|%.3f|%s|%s" $mode $corner $label $slack $start $end]
        if {$slack < 0} {
            incr failed
        }
    }
    set worst [get_property [lindex $paths 0] slack]
    foreach path $paths {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    puts [format "eco paths: %s %s %s, worst %.3f ns" $mode $corner $label $worst]
}
close $file
puts "eco paths: [expr {$failed ? "FAIL, $failed paths miss" : "PASS"}]"
if {$failed} {
    exit 1
}
