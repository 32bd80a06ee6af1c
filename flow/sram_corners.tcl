# Metal1 at the SRAM corners

# Take Metal1 away from global routing in a square around each SRAM corner
# The gcells there lie partly over the macro's obstruction, and after hold
# repair a single Metal1 route could take them one track over their
# adjusted capacity, which stops the routing stage. Without Metal1 there the
# routes pass the corners on Metal3.
proc keep_metal1_off_sram_corners {half} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
            continue
        }
        set box [$inst getBBox]
        foreach corner_x [list [$box xMin] [$box xMax]] {
            foreach corner_y [list [$box yMin] [$box yMax]] {
                set x [expr {$corner_x / double($dbu)}]
                set y [expr {$corner_y / double($dbu)}]
                set_global_routing_region_adjustment \
                    [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]] \
                    -layer Metal1 -adjustment 1.0
                incr count
            }
        }
    }
    puts "sram corners: Metal1 kept off $count SRAM corners"
}
