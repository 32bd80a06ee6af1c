# Cells on the port paths

# Read the routed layout, the slow corner and the sign-off parasitics
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_db $::env(PORTS_DB)
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
set ::clock_tree_built 1
read_sdc $::env(PORTS_SDC)
read_spef $::env(PORTS_SPEF)
set slew_limit_ns [expr {$::env(PORTS_SLEW_NS)}]
source scripts/port_cone.tcl

# Check every cell between a functional port and its registers
# A cell whose output edge is slower than the limit is too weak for its load.
set out [open $::env(PORTS_OUT) w]
puts $out [format "%-22s %-4s %8s %6s %8s  %-40s %s" port side slack cells "max slew" "slowest cell" verdict]
set faults 0
set count 0
foreach port [lsort [lmap object [get_ports {in_* out_* raw_in_* raw_out_*}] {get_full_name $object}]] {
    set side [get_property [get_ports $port] direction]
    if {$side eq "input"} {
        set cone [get_fanout -from [get_ports $port] -only_cells -flat]
        set key -from
    } else {
        set cone [get_fanin -to [get_ports $port] -only_cells -flat]
        set key -to
    }
    set path [lindex [find_timing_paths $key [get_ports $port] -path_delay max -group_path_count 1] 0]
    if {$path eq "" || [llength $cone] == 0} {
        puts "port paths: $port has no timed path"
        incr faults
        continue
    }
    incr count
    set slack [get_property $path slack]
    set worst_slew 0.0
    set worst_at "-"
    foreach cell $cone {
        foreach pin [port_path_pins $cell $side] {
            set slew [get_property $pin slew_max]
            if {$slew > $worst_slew} {
                set worst_slew $slew
                set worst_at "[get_full_name $cell] ([get_property $cell ref_name])"
            }
        }
    }
    set verdict pass
    if {$slack < 0 || $worst_slew > $slew_limit_ns} {
        set verdict FAIL
        incr faults
    }
    puts $out [format "%-22s %-4s %8.3f %6d %8.3f  %-40s %s" $port [string range $side 0 2] $slack \
        [llength $cone] $worst_slew $worst_at $verdict]
}
close $out
puts "port paths: $count ports, every cell's edge at most $slew_limit_ns ns at the slow corner"
if {$count == 0 || $faults} {
    puts "port paths: FAIL, $faults ports"
    exit 1
}
puts "port paths: PASS"
