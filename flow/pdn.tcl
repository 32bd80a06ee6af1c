# Power grid

# Join the supply pins
# The SRAM array supply VDDARRAY! runs from the same VDD as its periphery.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid with TopMetal1 straps as the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Tie the rails up with Metal4 straps
# The grid generator joins follow-pins only through a crossing layer, and
# Metal5 runs parallel to the rails, so short Metal4 straps tie the rails up.
# The SRAMs block Metal4, which cuts these straps at every macro.
add_pdn_stripe -grid core -layer Metal4 -width 1.0 -pitch 50.0 -spacing 24.0 -offset 12.0

# Run Metal5 straps across the core
# A VDD and a VSS strap every seven rows land at least one of each on the
# 38.8 um tall VDD! pins at the SRAM pin edge, in either orientation.
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 26.46 -spacing 9.34 -offset 0.89

# Run TopMetal1 straps over the whole block
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 90.0 -spacing 39.0 -offset 20.0

add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Join the SRAM supply pins to the Metal5 straps
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -halo 0
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen

# Check that every shape is joined
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Check that every SRAM supply pin has a via to Metal5
set block [ord::get_db_block]
set landings {}
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            if {[[$via getBottomLayer] getName] eq "Metal4"} {
                lappend landings [$box getBox]
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set open 0
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                set pin [odb::Rect]
                $pin init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                [$inst getTransform] apply $pin
                set reached 0
                foreach via $landings {
                    if {[$via overlaps $pin]} {
                        set reached 1
                        break
                    }
                }
                incr open [expr {!$reached}]
            }
        }
        if {$open} {
            error "pdn: $open shapes of [$inst getName]/[$mterm getName] have no via"
        }
    }
}
puts "pdn: every SRAM supply pin reaches the Metal5 straps"
