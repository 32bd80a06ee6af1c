# Hand-off views at one corner

set corner $::env(HANDOFF_CORNER)
set out build/handoff

# Read the routed layout and the kit views of the corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set liberty(slow) {
    sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
}
set liberty(fast) {
    sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
}
puts "handoff: reading build/flow/route.odb at the $corner corner"
read_db build/flow/route.odb
foreach file $liberty($corner) {
    read_liberty $kit/$file
}

# Scale the extracted capacitance to the corner
# The kit's extraction rules are nominal only. Sign-off times the slow corner
# with 12% more capacitance and the fast corner with 12% less, so the SPEF of
# each corner is the routed extraction scaled by that factor, and the timing
# view is made from it.
set factor [dict get {slow 1.12 fast 0.88} $corner]
set spef $out/hdm_$corner.spef
set source [open build/flow/route.spef]
set target [open $spef w]
set section ""
set scaled 0
while {[gets $source line] >= 0} {
    if {[string index $line 0] eq "*"} {
        set section [lindex [split $line] 0]
        if {$section ne "*D_NET"} {
            puts $target $line
            continue
        }
    } elseif {$section ne "*CAP" || $line eq ""} {
        puts $target $line
        continue
    }
    set at [string last " " $line]
    set value [expr {[string range $line $at+1 end] * $factor}]
    puts $target "[string range $line 0 $at][format %.6g $value]"
    incr scaled
}
close $source
close $target
puts "handoff: wrote $spef, $scaled capacitances times $factor"
read_spef $spef

# Write the timing view
# The constraints are the functional ones without their input drivers. Each
# library is named after its corner, so that the top can read both views in
# one session.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name hdm_$corner -cell_name hdm $out/hdm_$corner.lib
puts "handoff: wrote $out/hdm_$corner.lib"

# Write the abstract and the constraints of both modes once, at the slow corner
# Every layer that the block uses is blocked over the whole die, so the top
# reaches the signal pins only at the edges and the supply straps only from
# TopMetal2. Each mode is read into a mode of its own once the timing view is
# written, and the first of them replaces the constraints of the view. The
# port budgets then name the register nearest the mean clock arrival at the
# slow corner.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/hdm.lef
    puts "handoff: wrote $out/hdm.lef"
    foreach mode {func shift} {
        read_sdc -mode $mode constraints/hdm_$mode.sdc
        write_sdc -mode $mode $out/hdm_$mode.sdc
        puts "handoff: wrote $out/hdm_$mode.sdc"
    }
}
