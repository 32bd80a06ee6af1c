# Picture of the routed block

source flow/config.tcl
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# Draw the timing ECO's layout where the configuration has one
set layout $flow_dir/route.def
if {[info exists eco_dir]} {
    set layout $eco_dir/route.def
}
read_def $layout

# Draw the signal wires over the cells, without the power grid and fill
save_image -width 900 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    [file dirname $layout]/routed.png
