# Timing paths at one corner and mode

set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set sdc constraints/hdm_$mode.sdc
if {[info exists ::env(TIMING_SDC)]} {
    set sdc $::env(TIMING_SDC)
}

# Write one record as it is found
set records [open $::env(TIMING_OUT) w]
proc record {args} {
    puts $::records [join $args " "]
    flush $::records
}
record session $mode $corner

# Read the layout, the views of the corner and the constraints
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set liberty(slow) [list \
    $::env(TIMING_CELL_LIBERTY)/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib]
set liberty(fast) [list \
    $::env(TIMING_CELL_LIBERTY)/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib]
foreach lef {sg13g2_stdcell/lef/sg13g2_tech.lef sg13g2_stdcell/lef/sg13g2_stdcell.lef
             sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef} {
    read_lef $kit/$lef
    record input lef $kit/$lef
}
foreach file $liberty($corner) {
    read_liberty $file
    record input liberty $file
}
puts "timing paths: reading $::env(TIMING_DEF)"
read_def $::env(TIMING_DEF)
record input def $::env(TIMING_DEF)

# Load the wires before the constraints
# The port delays refer to the mean clock arrival, which needs the extracted
# wires. The file is read again after the constraints, because the delay
# calculator keeps the reduced wire models that it built before set_load.
puts "timing paths: reading $::env(TIMING_SPEF)"
read_spef $::env(TIMING_SPEF)
record input spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $sdc
record input sdc $sdc
set_propagated_clock [all_clocks]
read_spef $::env(TIMING_SPEF)

# Report drivers without extracted wires
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [sta::find_pin $name]
    set cell [expr {$pin eq "NULL" ? "unknown" : [get_property [get_cells -of_objects $pin] ref_name]}]
    if {$pin ne "NULL"} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || ([llength [get_pins -quiet -of_objects $net]] == 1
                && [llength [get_ports -quiet -of_objects $net]] == 0)} {
            record unconnected $name $cell
            continue
        }
    }
    record unannotated $name $cell
}

# Name the buffer and inverter cells
foreach cell [get_lib_cells */*] {
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        record buffer_cell [get_name $cell]
    }
}

# Worst slack of the whole block
foreach side {max min} {
    sta::redirect_string_begin
    report_worst_slack -$side -digits 6
    record [string trim [sta::redirect_string_end]]
}

# Copy a report of the timer into the records, line by line
proc capture {tag args} {
    sta::redirect_string_begin
    {*}$args
    set text [sta::redirect_string_end]
    record report begin {*}$tag
    foreach line [split [string trimright $text \n] \n] {
        puts $::records "| $line"
    }
    record report end
}

proc paths {tag args} {
    capture $tag report_checks {*}$args -format full -fields {input_pin} -digits 6
}

set path_delay [expr {$corner eq "slow" ? "max" : "min"}]

# Worst paths of each clock
# Each path group of a clock gives its five worst endpoints, so the five worst
# of the clock are among them.
foreach clock {core_clk fabric_clk} {
    puts "timing paths: $mode $corner worst $path_delay paths to $clock"
    paths [list worst $clock] -path_delay $path_delay -to [get_clocks $clock] \
        -group_path_count 5 -sort_by_slack
}

proc pin {instance name} {
    set found [sta::find_pin [get_full_name $instance]/$name]
    if {$found eq "NULL"} {
        error "no pin $name on [get_full_name $instance]"
    }
    return $found
}

proc is_buffer {instance} {
    set cell [get_lib_cells -of_objects $instance]
    expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}

proc is_diode {instance} {
    expr {[[[sta::sta_to_db_inst $instance] getMaster] getType] eq "CORE_ANTENNACELL"}
}

proc loads {pin} {
    get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"
}

# Routed length of a net in um
proc net_length {pin} {
    set wire [[sta::sta_to_db_net [get_nets -of_objects $pin]] getWire]
    if {$wire eq "NULL"} {
        return 0.0
    }
    expr {double([$wire getLength]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Distance between two instances in um, centre to centre
proc distance {first second} {
    set boxes [lmap instance [list $first $second] { [sta::sta_to_db_inst $instance] getBBox }]
    lassign $boxes one two
    set dx [expr {abs(([$one xMin] + [$one xMax]) - ([$two xMin] + [$two xMax])) / 2.0}]
    set dy [expr {abs(([$one yMin] + [$one yMax]) - ([$two yMin] + [$two yMax])) / 2.0}]
    expr {($dx + $dy) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Count the sinks behind a clock gate output, through buffers and inverters
proc clock_sinks {pin} {
    set count [dict create registers 0 srams 0 gates 0 diodes 0 other 0]
    foreach load [loads $pin] {
        set instance [get_cells -of_objects $load]
        if {[is_diode $instance]} {
            dict incr count diodes
        } elseif {[is_buffer $instance]} {
            foreach output [get_pins -of_objects $instance -filter "direction == output"] {
                dict for {key value} [clock_sinks $output] {
                    dict incr count $key $value
                }
            }
        } elseif {[get_property $instance ref_name] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
            dict incr count srams
        } elseif {[get_property $instance ref_name] eq "sg13g2_slgcp_1"} {
            dict incr count gates
        } elseif {[get_property $load is_register_clock]} {
            dict incr count registers
        } else {
            dict incr count other
            puts "timing paths: clock sink [get_full_name $load] is no register"
        }
    }
    return $count
}

# Follow a net through buffers and inverters
# Fills the tree's buffer count and wire length, and its final loads.
proc buffer_tree {pin buffers_name length_name sinks_name} {
    upvar 1 $buffers_name buffers $length_name length $sinks_name sinks
    set length [expr {$length + [net_length $pin]}]
    foreach load [loads $pin] {
        set instance [get_cells -of_objects $load]
        if {[is_diode $instance]} {
            continue
        } elseif {[is_buffer $instance]} {
            incr buffers
            foreach output [get_pins -of_objects $instance -filter "direction == output"] {
                buffer_tree $output buffers length sinks
            }
        } else {
            lappend sinks $load
        }
    }
}

# Stall copies
# Every copy is described at both corners, so that the two sessions can be
# compared. Paths into the copy and from it to its enables are reported at
# the corner's own check, setup at slow and hold at fast.
if {$mode eq "func"} {
    set copies [get_cells {*stall$_DFF_PP1_}]
    record stall_copies [llength $copies]
    foreach copy $copies {
        set name [get_full_name $copy]
        set output [pin $copy Q]
        puts "timing paths: $mode $corner stall copy $name"

        # Direct loads and the buffered tree
        set direct 0
        set diodes 0
        foreach load [loads $output] {
            if {[is_diode [get_cells -of_objects $load]]} {
                incr diodes
            } else {
                incr direct
            }
        }
        set buffers 0
        set length 0.0
        set sinks {}
        buffer_tree $output buffers length sinks
        record stall $name direct $direct
        record stall $name diodes $diodes
        record stall $name buffers $buffers
        record stall $name net_um [format %.1f [net_length $output]]
        record stall $name tree_um [format %.1f $length]
        record stall $name tree_sinks [llength $sinks]
        set on_tree {}
        foreach sink $sinks {
            if {[get_property $sink lib_pin_name] in {GATE A_MEN}} {
                lappend on_tree [get_full_name $sink]
            }
        }

        # Endpoints in the fanout, through any logic
        set gates {}
        set enables {}
        foreach end [get_fanout -from $output -endpoints_only -flat] {
            set instance [get_cells -of_objects $end]
            set reference [get_property $instance ref_name]
            set port [get_property $end lib_pin_name]
            if {[is_diode $instance]} {
                continue
            } elseif {$reference eq "sg13g2_slgcp_1" && $port eq "GATE"} {
                lappend gates $end
                set sinks [clock_sinks [pin $instance GCLK]]
                set distance [format %.1f [distance $copy $instance]]
                set reached [expr {[get_full_name $end] in $on_tree ? "tree" : "logic"}]
                record stall $name gate [get_full_name $instance] $reached distance_um $distance {*}$sinks
            } elseif {$reference eq "RM_IHPSG13_1P_512x64_c2_bm_bist" && $port eq "A_MEN"} {
                lappend enables $end
                record stall $name enable [get_full_name $end] [expr {[get_full_name $end] in $on_tree ? "tree" : "logic"}]
            } else {
                record stall $name endpoint [get_full_name $end] $reference
            }
        }

        # Worst paths into the copy and out to its enables
        paths [list stall $name into] -path_delay $path_delay -to [pin $copy D]
        if {[llength $gates]} {
            paths [list stall $name gates] -path_delay $path_delay -from [pin $copy CLK] -to $gates
        }
        if {[llength $enables]} {
            paths [list stall $name enables] -path_delay $path_delay -from [pin $copy CLK] -to $enables
        }
    }
}

# Leakage of the block and of each SRAM
# The activity is the default one, which leakage does not depend on.
if {$mode eq "func" && $corner eq "slow"} {
    puts "timing paths: $mode $corner power"
    capture power report_power -digits 6
    set srams [get_cells -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist" *]
    capture srams report_power -instances $srams -digits 6
}

record complete
close $records
