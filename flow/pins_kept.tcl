# Pin placement kept from another layout

# Read the signal pins of the layout's DEF
# Each pin is one rectangle on one layer, placed without rotation, as
# flow/pins.tcl writes them. Supply pins come from the power grid.
set source [open $pins_from]
set text [read $source]
close $source
if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> def_units]} {
    error "pins: $pins_from has no distance units"
}
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
    error "pins: $pins_from has no PINS section"
}

# Place each pin at the same spot with the same size
set count 0
foreach entry [regexp -all -inline {\- [^;]+;} $section] {
    if {![regexp {USE SIGNAL} $entry]} {
        continue
    }
    if {![regexp {^- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;$} \
            $entry -> name layer x0 y0 x1 y1 x y]} {
        error "pins: cannot read the entry of [lindex $entry 1] in $pins_from"
    }
    set name [string map {\\ {}} $name]
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {double($x) / $def_units}] [expr {double($y) / $def_units}]] \
        -pin_size [list [expr {double($x1 - $x0) / $def_units}] [expr {double($y1 - $y0) / $def_units}]]
    incr count
}
set ports [llength [get_ports *]]
if {$count != $ports} {
    error "pins: placed $count signal pins from $pins_from, the design has $ports"
}
puts "pins: placed $count signal pins as in $pins_from"
