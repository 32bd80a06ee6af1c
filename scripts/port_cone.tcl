# Output pins of a cell that lie on the paths of a cone

# A cone that fans out from an input ends at the registers that capture it,
# so their outputs are not on its paths. A cone that fans in to an output or
# a register starts at the registers that launch it, and the clock tree
# behind them is left out.
proc port_path_pins {cell side} {
    set master [get_property $cell ref_name]
    set sequential [regexp {^sg13g2_(s?df|dl|slgcp)} $master]
    if {$side eq "input" && $sequential} {
        return {}
    }
    set pins {}
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
        if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
            lappend pins $pin
        }
    }
    return $pins
}
