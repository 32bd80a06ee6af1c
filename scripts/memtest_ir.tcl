# Static drop of the supply nets

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(IR_OUT)
set supply $::env(IR_SUPPLY)
set source_layer $::env(IR_SOURCE_LAYER)
file mkdir $out
set started [clock milliseconds]
proc elapsed {} {
    return [format "%.0f s" [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

# Kit views and layout
# Read no Liberty, because with it the solver adds the timer's own power of
# every instance at default activity to the powers set below (a drop of
# 2.28 mV with every power set to 0 on release 1.5's layout).
foreach lef {sg13g2_stdcell/lef/sg13g2_tech.lef sg13g2_stdcell/lef/sg13g2_stdcell.lef
             sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef} {
    read_lef $kit/$lef
}
puts "ir: reading $::env(IR_DEF)"
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Layer resistances
# The solver takes each layer's resistance from the technology LEF, which
# holds the kit's values, so the log records them for comparison with the
# sign-off's.
set resistances {}
foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getResistance] > 0} {
        lappend resistances "[$layer getName] [$layer getResistance]"
    }
}
puts "ir: layer resistances (ohm per square or per cut): [join $resistances {, }]"

# Supply pins
# Each supply net is fed over its block pins, the straps on the source
# layer, and a pin on any other layer would feed it where the chip's grid
# does not.
set nets {}
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ni {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set shapes 0
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ne $source_layer} {
                    puts "ir: $name has a pin shape on $layer, not on $source_layer"
                    exit 1
                }
                incr shapes
            }
        }
    }
    if {$shapes == 0} {
        puts "ir: $name has no pin shapes"
        exit 1
    }
    puts "ir: $name ([string tolower $type]) fed over $shapes pin shapes on $source_layer"
    lappend nets $name $type
    if {$type eq "POWER"} {
        set_pdnsim_net_voltage -net $name -voltage $supply
    } else {
        set_pdnsim_net_voltage -net $name -voltage 0
    }
}

# Instance power tables
proc read_powers {path} {
    set powers [dict create]
    set stream [open $path]
    gets $stream header
    set columns [split $header \t]
    set name_column [lsearch $columns instance]
    set power_column [lsearch $columns total_w]
    if {$name_column < 0 || $power_column < 0} {
        error "ir: $path has no instance and total_w columns"
    }
    while {[gets $stream line] >= 0} {
        set fields [split $line \t]
        dict set powers [lindex $fields $name_column] [lindex $fields $power_column]
    }
    close $stream
    return $powers
}

# Worst node of a voltage file
proc worst_node {path net_type supply} {
    set stream [open $path]
    gets $stream header
    set worst -1.0
    set place ""
    while {[gets $stream line] >= 0} {
        lassign [split $line ,] instance terminal layer x y voltage
        if {$net_type eq "POWER"} {
            set drop [expr {$supply - $voltage}]
        } else {
            set drop $voltage
        }
        if {$drop > $worst} {
            set worst $drop
            set place [list $instance $layer $x $y]
        }
    }
    close $stream
    return [list $worst {*}$place]
}

set summary [open $out/drops.tsv w]
puts $summary [join {activity net power_w instances_without_power worst_drop_mv worst_drop_pct instance layer x_um y_um} \t]
foreach {label path} $::env(IR_TABLES) {
    set powers [read_powers $path]

    # Every instance takes its table power, or none
    set total 0.0
    set missing 0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        set power 0.0
        if {[dict exists $powers $name]} {
            set power [expr {max(0.0, [dict get $powers $name])}]
        } elseif {![[$inst getMaster] isFiller]} {
            incr missing
        }
        set_pdnsim_inst_power -inst [$inst getName] -power $power
        set total [expr {$total + $power}]
    }
    puts [format "ir: %s: %.3f mW over the instances of %s, %d instances other than fill without a power, %s" \
        $label [expr {$total * 1e3}] $path $missing [elapsed]]

    foreach {net type} $nets {
        set voltages $out/$label.$net.voltage.csv
        analyze_power_grid -net $net -voltage_file $voltages
        lassign [worst_node $voltages $type $supply] worst instance layer x y
        puts $summary [join [list $label $net $total $missing [format %.3f [expr {$worst * 1e3}]] \
            [format %.4f [expr {100.0 * $worst / $supply}]] $instance $layer $x $y] \t]
        flush $summary
        puts [format "ir: %s: %s worst drop %.3f mV (%.4f %%) at %s, %s" $label $net [expr {$worst * 1e3}] \
            [expr {100.0 * $worst / $supply}] $instance [elapsed]]
    }
}
close $summary
