# Two-corner setup

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells $kit/sg13g2_stdcell
set sram $kit/sg13g2_sram

# Read the kit views at the slow and fast corners
define_corners slow fast
read_lef $cells/lef/sg13g2_tech.lef
read_lef $cells/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_liberty -corner slow $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner fast $cells/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib

puts "corners: reading $start_def"
read_def $start_def
hold_port_buffers
hold_spare_clusters

# Join the supply pins of every cell that a stage adds
# The rules do not travel in DEF, so each stage that reads one sets them again.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}

# Read the functional constraints
# A stage behind the tree sets ::clock_tree_built first, so that the port
# budgets count from the mean clock arrival of the registers.
read_sdc $sdc

# Keep latches, tri-states and special cells out of repair
set_dont_use {sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sdfbbp_1}

# Estimate wires from the kit layers
set_wire_rc -signal -layers {Metal3 Metal2}
set_wire_rc -clock -layers {Metal5 Metal4}

# Estimate wires as the extraction will, where the build names a hook for it
if {[info exists ::env(ESTIMATE_RULES)]} {
    source $::env(ESTIMATE_RULES)
}

# Report setup and hold by corner
proc report_corners {stage} {
    foreach corner {slow fast} {
        foreach {check delay} {setup max hold min} {
            set worst 1e9
            set total 0.0
            set failing 0
            foreach path [find_timing_paths -path_delay $delay -scenes $corner \
                    -group_path_count 100000 -slack_max 0] {
                set slack [get_property $path slack]
                set total [expr {$total + $slack}]
                set worst [expr {min($worst, $slack)}]
                incr failing
            }
            foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
                set worst [expr {min($worst, [get_property $path slack])}]
            }
            puts [format "%s: %s %s worst %.3f ns, total %.3f ns over %d ends" \
                $stage $corner $check $worst $total $failing]
        }
    }
}
