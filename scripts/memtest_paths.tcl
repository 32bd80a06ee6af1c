# Memory self-test paths at one corner

# Read the routed layout with the sign-off parasitics
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(TEST_PATHS_CORNER)
set liberty(slow) {
    sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
}
set liberty(fast) {
    sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
}
read_db $::env(TEST_PATHS_DB)
foreach file $liberty($corner) {
    read_liberty $kit/$file
}
set ::clock_tree_built 1
read_sdc $::env(TEST_PATHS_SDC)
if {[info exists ::env(TEST_PATHS_SPEF)]} {
    read_spef $::env(TEST_PATHS_SPEF)
} else {
    estimate_parasitics -placement
}

# Worst slack of a group of paths
# A group without a path fails the script, since a renamed register would
# otherwise pass as an empty row.
proc worst {label args} {
    set slack ""
    set ends ""
    foreach path [find_timing_paths {*}$args -group_path_count 100000 -endpoint_path_count 1] {
        set value [get_property $path slack]
        if {$slack eq "" || $value < $slack} {
            set slack $value
            set ends "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
        }
    }
    if {$slack eq ""} {
        puts "memtest paths: $::corner: no path for $label"
        exit 1
    }
    return [list $slack $ends]
}

proc registers_matching {pattern} {
    set cells {}
    foreach cell [all_registers -cells] {
        if {[string match $pattern [get_full_name $cell]]} {
            lappend cells $cell
        }
    }
    if {[llength $cells] == 0} {
        puts "memtest paths: $::corner: no register matches $pattern"
        exit 1
    }
    return $cells
}

proc clock_pins {cells} {
    return [get_pins -of_objects $cells -filter "is_clock"]
}

proc data_pins {cells} {
    set pins {}
    foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
        set name [get_property $pin lib_pin_name]
        if {$name eq "D"} {
            lappend pins $pin
        }
    }
    return $pins
}

# The test's registers and the SRAM pins
set controller [registers_matching "memtest.*"]
set collars [registers_matching "*.collar.*"]
set read_registers [registers_matching "*_store.lane_column*.read_data*"]
set fail_flags {}
foreach cell $collars {
    if {[string match "*.failed*" [get_full_name $cell]] || [string match "*.fail_event*" [get_full_name $cell]]} {
        lappend fail_flags $cell
    }
}
set srams [get_cells -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist" *]
set bist_pins {}
set function_pins {}
foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
    set name [get_property $pin lib_pin_name]
    if {[string match A_BIST_CLK $name] || [string match A_CLK $name] || [string match A_DLY $name]} {
        continue
    }
    if {[string match A_BIST_* $name]} {
        lappend bist_pins $pin
    } else {
        lappend function_pins $pin
    }
}

# Each group at setup and hold
set out [open $::env(TEST_PATHS_OUT) w]
foreach {label args} [list \
        "controller to collars" [list -from [clock_pins $controller] -to [data_pins $collars]] \
        "collars to A_BIST pins" [list -from [clock_pins $collars] -to $bist_pins] \
        "into functional pins" [list -to $function_pins] \
        "read register to flags" [list -from [clock_pins $read_registers] -to [data_pins $fail_flags]]] {
    foreach {check delay} {setup max hold min} {
        lassign [worst $label {*}$args -path_delay $delay] slack ends
        puts $out [format "%-5s %-24s %-5s %8.3f  %s" $corner $label $check $slack $ends]
        puts [format "memtest paths: %s %s %s %.3f ns, %s" $corner $label $check $slack $ends]
    }
}

# A_BIST pins and functional pins of each SRAM
foreach sram $srams {
    set name [get_full_name $sram]
    set own_bist {}
    set own_function {}
    foreach pin $bist_pins {
        if {[string equal -length [string length $name/] $name/ [get_full_name $pin]]} {
            lappend own_bist $pin
        }
    }
    foreach pin $function_pins {
        if {[string equal -length [string length $name/] $name/ [get_full_name $pin]]} {
            lappend own_function $pin
        }
    }
    set row [list]
    foreach {pins delay} [list $own_bist max $own_bist min $own_function max $own_function min] {
        lassign [worst "$name pins" -to $pins -path_delay $delay] slack ends
        lappend row [format "%8.3f" $slack]
    }
    puts $out [format "%-5s %-44s bist setup %s hold %s  function setup %s hold %s" $corner $name {*}$row]
}
close $out
puts "memtest paths: wrote $::env(TEST_PATHS_OUT)"
