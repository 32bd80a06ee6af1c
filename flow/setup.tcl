# Design setup

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells $kit/sg13g2_stdcell
set sram $kit/sg13g2_sram

# Read the kit views, slow corner
read_lef $cells/lef/sg13g2_tech.lef
read_lef $cells/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# Read the design from the netlist or from a saved stage
if {[info exists start_def]} {
    puts "setup: reading $start_def"
    read_def $start_def
    hold_spare_clusters
} else {
    puts "setup: reading $netlist"
    read_verilog $netlist
    link_design hdm
}
read_sdc $sdc

# Keep latches, tri-states and special cells out of repair
set_dont_use {sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sdfbbp_1}

# Estimate wires from the kit layers
set_wire_rc -signal -layers {Metal3 Metal2}
set_wire_rc -clock -layers {Metal5 Metal4}
