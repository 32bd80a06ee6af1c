# Paths of the metal-only change at one corner

# Read the routed layout, the corner and the sign-off parasitics
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(CHANGE_CORNER)
set liberty [dict get {
    slow {sg13g2_stdcell_slow_1p08V_125C.lib RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib}
    fast {sg13g2_stdcell_fast_1p32V_m40C.lib RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib}
} $corner]
read_db $::env(CHANGE_DB)
read_liberty $kit/sg13g2_stdcell/lib/[lindex $liberty 0]
read_liberty $kit/sg13g2_sram/lib/[lindex $liberty 1]
set ::clock_tree_built 1
read_sdc $::env(CHANGE_SDC)
read_spef $::env(CHANGE_SPEF)

# Name the change's cells from its pin table
set cells {}
set file [open $::env(CHANGE_SPARES)]
foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set name [lindex $line 0]
    if {[regexp {^spare_clusters} $name] && $name ni $cells} {
        lappend cells $name
    }
}
close $file

# Report the worst setup and hold path through each spare taken
# The flag's own paths are the restart event into flop 0, the snapshot into
# flop 1 and the snapshot into the status header's bit 0, and the revision
# into bit 16.
set out [open $::env(CHANGE_OUT) w]
puts $out "Paths through the spares of the change, $corner corner, sign-off parasitics"
puts $out ""
puts $out [format "%-52s %-5s %9s  %-44s %s" cell check "slack ns" startpoint endpoint]
set worst_setup ""
set worst_hold ""
foreach name $cells {
    # The opened group's gate drives a clock, whose arrivals the clock-gate
    # report gives
    if {[get_property [get_cells $name] ref_name] eq "sg13g2_slgcp_1"} {
        set pin [get_pins $name/GCLK]
        puts $out [format "%-52s %-5s %9s  %s" $name clock "" \
            [format "gated clock arrives %.3f to %.3f ns" [get_property $pin arrival_min_rise] \
            [get_property $pin arrival_max_rise]]]
        continue
    }
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    foreach {check delay} {setup max hold min} {
        set path [lindex [find_timing_paths -through $outputs -path_delay $delay -group_path_count 1] 0]
        if {$path eq ""} {
            error "change paths: no $check path through $name"
        }
        set slack [get_property $path slack]
        set from [get_full_name [get_property $path startpoint]]
        set to [get_full_name [get_property $path endpoint]]
        puts $out [format "%-52s %-5s %9.3f  %-44s %s" $name $check $slack $from $to]
        if {$check eq "setup" && ($worst_setup eq "" || $slack < $worst_setup)} {
            set worst_setup $slack
        }
        if {$check eq "hold" && ($worst_hold eq "" || $slack < $worst_hold)} {
            set worst_hold $slack
        }
    }
}
puts $out ""
puts $out [format "worst setup %.3f ns, worst hold %.3f ns through the spares taken" $worst_setup $worst_hold]
close $out

# Full reports of the two worst paths each way
set through [get_pins -of_objects [get_cells $cells -filter "ref_name != sg13g2_slgcp_1"] -filter "direction == output"]
report_checks -through $through -path_delay max -group_path_count 2 -fields {slew capacitance fanout} \
    -digits 3 > [file rootname $::env(CHANGE_OUT)]_setup.rpt
report_checks -through $through -path_delay min -group_path_count 2 -fields {slew capacitance fanout} \
    -digits 3 > [file rootname $::env(CHANGE_OUT)]_hold.rpt
puts [format "change paths: %s worst setup %.3f ns, worst hold %.3f ns" $corner $worst_setup $worst_hold]
if {$worst_setup < 0 || $worst_hold < 0} {
    error "change paths: a path of the change fails at the $corner corner"
}
