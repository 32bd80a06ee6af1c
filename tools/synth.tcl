# Synthesis of hdm

lassign $argv netlist threads
set rtl [lrange $argv 2 end]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells $kit/sg13g2_stdcell
set sram $kit/sg13g2_sram

set_thread_count $threads

# Read the slow corner, macros last
read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $cells/lef/sg13g2_tech.lef
read_lef $cells/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# Leave scan flops, latches, tri-states and layout cells out
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_ebufn_* sg13g2_einvn_*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep every register as written
# The stall copies of the regions are equal by design and must stay apart, and
# the equal registers must match the RTL register for register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_slang -top hdm {*}$rtl
# Release 1.0's constraints, or those that SYNTH_SDC names
set sdc constraints/hdm_func.sdc
if {[info exists ::env(SYNTH_SDC)]} {
    set sdc $::env(SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff $sdc

# Keep the inner stages beside the netlist as hints for the equivalence check
synthesize -stages [file dirname $netlist]/stages
report_results
report_cell_usage
write_netlist $netlist
