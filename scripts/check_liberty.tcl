# Timing view at a small top

set view $::env(LIBERTY_VIEW)
set latency_file $::env(LIBERTY_LATENCY)
set sdc $::env(LIBERTY_SDC)
set out $::env(LIBERTY_OUT)
set arcs_out $::env(LIBERTY_ARCS)
set corner $::env(LIBERTY_CORNER)

# Read the cells of the corner, the view and the top
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells(slow) $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cells(fast) $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
puts "check liberty: reading $view at the $corner corner"
if {[info exists ::env(LIBERTY_CELLS)]} {
    set cells($corner) $::env(LIBERTY_CELLS)
}
read_liberty $cells($corner)
read_liberty $view
read_verilog scripts/handoff_top.v
link_design handoff_top

# Check that every block pin is wired to the top
set block [get_cells block]
set unwired {}
foreach pin [get_pins -of_objects $block] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
        lappend unwired [get_full_name $pin]
    }
}
if {[llength $unwired]} {
    error "check liberty: block pins without a top net: $unwired"
}
puts "check liberty: [llength [get_pins -of_objects $block]] block pins wired"

# Read the latencies that the view's session recorded
array set capture_clock {}
set source [open $latency_file]
while {[gets $source line] >= 0} {
    if {[string index $line 0] eq "#" || [string trim $line] eq ""} {
        continue
    }
    lassign $line kind name pin early late
    if {[llength $line] != 5 || $kind ni {reference driver capture capture_clock} || ![string is double -strict $early]
            || ![string is double -strict $late]} {
        error "check liberty: $latency_file: cannot read '$line'"
    }
    set ${kind}($name) [list $early $late]
}
close $source
if {![array exists reference]} {
    error "check liberty: $latency_file gives no reference latency"
}

# Collect the block's constraints in an interpreter of their own
# The block's file sources the helper that picks a reference register. Here
# the reference is the clock pin of the block, so the file is read with
# stand-ins that record what it sets, and every command that is not
# understood stops the check.
set reader [interp create]
set constraints {}
proc record {args} {
    lappend ::constraints $args
}
proc top_ports {args} {
    set names {}
    foreach pattern [lindex $args end] {
        set found [get_ports -quiet $pattern]
        if {$found eq ""} {
            error "check liberty: $pattern names no port of the top"
        }
        foreach port $found {
            lappend names [get_full_name $port]
        }
    }
    return $names
}
foreach command {create_clock set_clock_uncertainty set_case_analysis set_timing_derate set_driving_cell
        set_load set_input_delay set_output_delay set_max_delay set_false_path} {
    $reader alias $command record $command
}
$reader alias get_ports top_ports
$reader eval {
    rename source builtin_source
    proc source {file} {
        if {$file ne "/opt/signoff/sdc.tcl"} {
            error "check liberty: the constraints source $file"
        }
    }
    proc get_clocks {name} { return [list clock $name] }
    proc all_inputs {} { return [list all inputs] }
    proc all_outputs {} { return [list all outputs] }
    proc at_mean_arrival {clock} { return [list -clock $clock -reference_pin mean] }
    proc unknown {args} { error "check liberty: the constraints use [lindex $args 0], which this check does not read" }
}
$reader eval builtin_source $sdc
interp delete $reader
puts "check liberty: [llength $constraints] constraints read from $sdc"

# Expand a recorded object list into port names
proc port_list {objects} {
    if {[lrange $objects 0 1] eq {all inputs}} {
        return [lmap port [all_inputs] { get_full_name $port }]
    }
    if {[lrange $objects 0 1] eq {all outputs}} {
        return [lmap port [all_outputs] { get_full_name $port }]
    }
    return $objects
}

# Split a recorded command into its options and its other words
proc parse {arguments flags} {
    set options [dict create]
    set rest {}
    for {set at 0} {$at < [llength $arguments]} {incr at} {
        set word [lindex $arguments $at]
        if {[string index $word 0] eq "-" && ![string is double $word]} {
            if {$word in $flags} {
                dict set options $word 1
            } else {
                incr at
                dict set options $word [lindex $arguments $at]
            }
        } else {
            lappend rest $word
        }
    }
    return [list $options $rest]
}

# Measure the unloaded delay of the input buffer
# A driving cell adds only the load-dependent part of its delay to the port
# it drives. The top's buffers add all of it, so their delay at no load is
# taken off the input budgets to keep the figures of the block.
make_instance unloaded_probe [get_lib_cells */sg13g2_buf_4]
connect_pin [get_nets [get_full_name [lindex [all_inputs -no_clocks] 0]]] unloaded_probe/A
set edge [get_timing_edges -from unloaded_probe/A -to unloaded_probe/X]
set unloaded(rise) [get_property $edge delay_max_rise]
set unloaded(fall) [get_property $edge delay_max_fall]
delete_instance unloaded_probe
puts [format "check liberty: buffer delay at no load %.4f ns rising, %.4f ns falling" $unloaded(rise) $unloaded(fall)]

# Read the block's derates
# They go on the top's buffers alone, since the view already carries the
# block's, and they scale the buffer delay taken off the input budgets.
set derate(early) 1.0
set derate(late) 1.0
foreach entry $constraints {
    if {[lindex $entry 0] ne "set_timing_derate"} {
        continue
    }
    lassign [parse [lrange $entry 1 end] {-early -late -cell_delay -net_delay}] options rest
    if {[llength $rest] != 1 || [dict exists $options -early] == [dict exists $options -late]} {
        error "check liberty: cannot apply set_timing_derate [lrange $entry 1 end] at the top"
    }
    if {[dict exists $options -cell_delay]} {
        set derate([expr {[dict exists $options -early] ? "early" : "late"}]) [lindex $rest 0]
    }
}
set buffers [get_cells drive_*]
set_timing_derate -early -cell_delay $derate(early) $buffers
set_timing_derate -late -cell_delay $derate(late) $buffers

# Apply the block's constraints at the top
# Budgets move from the reference register to the block's clock pin by the
# register's latency, late for -max and early for -min, as the timer takes
# the reference arrival. A bound that ignores clock latency is shortened by
# the latency of its capture register, which the view's check counts from
# the clock pin. Where a capture_clock line names a register of its own for
# one clock, the port's paths to that clock get a bound shortened by that
# register's latency instead.
set clock_pin [dict create]
set bounded_clocks {}
set applied 0
foreach entry $constraints {
    set command [lindex $entry 0]
    set arguments [lrange $entry 1 end]
    switch -- $command {
        create_clock {
            lassign [parse $arguments {}] options rest
            set port [lindex [port_list [lindex $rest 0]] 0]
            create_clock -name [dict get $options -name] -period [dict get $options -period] [get_ports $port]
            dict set clock_pin [dict get $options -name] block/$port
        }
        set_clock_uncertainty {
            lassign [parse $arguments {-setup -hold}] options rest
            set side [expr {[dict exists $options -setup] ? "-setup" : "-hold"}]
            set_clock_uncertainty $side [lindex $rest 0] [get_clocks [lindex $rest 1 1]]
        }
        set_case_analysis {
            set_case_analysis [lindex $arguments 0] [get_ports [port_list [lindex $arguments 1]]]
        }
        set_timing_derate {
            # Applied to the buffers above
        }
        set_driving_cell {
            lassign [parse $arguments {}] options rest
            if {[dict get $options -lib_cell] ne "sg13g2_buf_4"} {
                error "check liberty: the block's inputs are driven by [dict get $options -lib_cell], the top's by sg13g2_buf_4"
            }
        }
        set_load {
            set_load [lindex $arguments 0] [get_ports [port_list [lindex $arguments 1]]]
        }
        set_input_delay - set_output_delay {
            lassign [parse $arguments {-max -min -add_delay}] options rest
            lassign $rest value objects
            set clock [dict get $options -clock]
            if {![dict exists $options -reference_pin] || ![info exists reference($clock)]} {
                error "check liberty: $command on $objects does not count from the mean arrival of $clock"
            }
            lassign $reference($clock) early late
            set side [expr {[dict exists $options -max] ? "-max" : "-min"}]
            set shift [expr {$side eq "-max" ? $late : $early}]
            set factor [expr {$side eq "-max" ? $derate(late) : $derate(early)}]
            set ports [get_ports [port_list $objects]]
            set from [get_pins [dict get $clock_pin $clock]]
            if {$command eq "set_input_delay"} {
                foreach edge {rise fall} {
                    set_input_delay -clock $clock -reference_pin $from $side -$edge -add_delay \
                        [expr {$value + $shift - $unloaded($edge) * $factor}] $ports
                }
            } else {
                set_output_delay -clock $clock -reference_pin $from $side -add_delay [expr {$value - $shift}] $ports
            }
        }
        set_max_delay - set_false_path {
            lassign [parse $arguments {-ignore_clock_latency -hold -setup}] options rest
            set words {}
            foreach flag {-ignore_clock_latency -hold -setup} {
                if {[dict exists $options $flag]} {
                    lappend words $flag
                }
            }
            if {[dict exists $options -to]} {
                set objects [dict get $options -to]
                if {[lindex $objects 0] ne "clock"} {
                    error "check liberty: $command to $objects: the view has no internal pins"
                }
                lappend words -to [get_clocks [lindex $objects 1]]
            }
            set objects [dict get $options -from]
            if {[lindex $objects 0] eq "clock"} {
                $command {*}$words -from [get_clocks [lindex $objects 1]] {*}$rest
            } elseif {$command eq "set_max_delay" && [dict exists $options -ignore_clock_latency]} {
                foreach port [port_list $objects] {
                    if {![info exists capture($port)]} {
                        error "check liberty: no capture latency for $port, which has a bound without clock latency"
                    }
                    set bound [expr {[lindex $rest 0] - [lindex $capture($port) 0] + $unloaded(rise) * $derate(late)}]
                    $command {*}$words -from [get_ports $port] $bound
                    foreach name [lsort [array names capture_clock]] {
                        lassign [split $name :] bounded clock
                        if {$bounded ne $port} {
                            continue
                        }
                        if {[dict exists $options -to]} {
                            error "check liberty: $port has a bound to [dict get $options -to] and a capture latency for $clock"
                        }
                        set bound [expr {[lindex $rest 0] - [lindex $capture_clock($name) 0] + $unloaded(rise) * $derate(late)}]
                        $command {*}$words -from [get_ports $port] -to [get_clocks $clock] $bound
                        lappend bounded_clocks $port $clock
                    }
                }
            } else {
                $command {*}$words -from [get_ports [port_list $objects]] {*}$rest
            }
        }
        default {
            error "check liberty: cannot apply $command at the top"
        }
    }
    incr applied
}
set_propagated_clock [all_clocks]
puts "check liberty: $applied constraints applied at the top"

# Record the worst slack of every port at the top
set figures [open $out w]
puts $figures "# port direction side slack_ns far_end"
set paths 0
foreach direction {input output} {
    set ports [expr {$direction eq "input" ? [all_inputs -no_clocks] : [all_outputs]}]
    set key [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach port [lsort [lmap object $ports { get_full_name $object }]] {
        foreach side {max min} {
            set worst ""
            foreach path [find_timing_paths $key [get_ports $port] -path_delay $side -group_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                    set far [get_full_name [get_property $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]]
                }
            }
            if {$worst ne ""} {
                puts $figures [format "%s %s %s %.6f %s" $port $direction $side $worst $far]
                incr paths
            }
        }
    }
}
close $figures
puts "check liberty: wrote $out, $paths port paths"

# Record the worst slack of each port on each clock with a bound of its own
set figures [open $arcs_out w]
puts $figures "# port clock slack_ns far_end"
foreach {port clock} $bounded_clocks {
    set worst ""
    foreach path [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay max -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set far [get_full_name [get_property $path endpoint]]
        }
    }
    if {$worst ne ""} {
        puts $figures [format "%s %s %.6f %s" $port $clock $worst $far]
    }
}
close $figures
puts "check liberty: wrote $arcs_out, [expr {[llength $bounded_clocks] / 2}] bounds of one clock"
