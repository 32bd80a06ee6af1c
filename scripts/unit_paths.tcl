# Worst paths by unit

source flow/config.tcl
set start_def $flow_dir/place.def
if {[info exists ::env(UNIT_DEF)]} {
    set start_def $::env(UNIT_DEF)
}
source flow/setup.tcl

# Read extracted wires where given, else estimate them from the placement
if {[info exists ::env(UNIT_SPEF)]} {
    set ::clock_tree_built 1
    read_sdc $sdc
    read_spef $::env(UNIT_SPEF)
} else {
    estimate_parasitics -placement
}

# Unit of a pin, from its instance name
# Registers keep their RTL names, so the first part of the name is the unit.
# Ports count as their own group, and the two lanes apart.
proc unit_of {pin} {
    if {[get_property $pin is_port]} {
        return "ports"
    }
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[regexp {^lanes\\?\[(\d)\\?\]} $name -> lane]} {
        return "lane $lane"
    }
    if {[regexp {^([a-z_]+)\.} $name -> unit]} {
        return $unit
    }
    return "top"
}

# Collect the worst path into each endpoint
# Every endpoint under the slack bound counts, so that a unit with many
# failing ends shows its worst and its count.
set bound 3.0
if {[info exists ::env(UNIT_BOUND)]} {
    set bound $::env(UNIT_BOUND)
}
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max $bound]
puts "unit paths: [llength $paths] endpoints under $bound ns"
array set worst {}
array set count {}
foreach path $paths {
    set end [get_property $path endpoint]
    set start [get_property $path startpoint]
    set key "[unit_of $start] -> [unit_of $end]"
    set slack [get_property $path slack]
    incr count($key)
    if {![info exists worst($key)] || $slack < [lindex $worst($key) 0]} {
        set levels [expr {[llength [get_property $path points]] / 2}]
        set worst($key) [list $slack [get_full_name $start] [get_full_name $end] $levels]
    }
}

# Write the groups, worst first
set rows {}
foreach key [array names worst] {
    lappend rows [list $key {*}$worst($key) $count($key)]
}
set out [open $::env(UNIT_PATHS) w]
puts $out [format "%-34s %8s %6s %7s  %s" "start unit -> end unit" "slack" "ends" "points" "worst path"]
foreach row [lsort -real -index 1 $rows] {
    lassign $row key slack start end levels ends
    puts $out [format "%-34s %8.3f %6d %7d  %s -> %s" $key $slack $ends $levels $start $end]
}
close $out
puts "unit paths: wrote [llength $rows] groups to $::env(UNIT_PATHS)"
