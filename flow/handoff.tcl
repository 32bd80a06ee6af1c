# Hand-off views at one corner

set out build/handoff
if {[info exists ::env(HANDOFF_OUT)]} {
    set out $::env(HANDOFF_OUT)
}
file mkdir $out
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Take the layout of release 1.0 unless HANDOFF_FROM names another stage folder
set from build/flow
if {[info exists ::env(HANDOFF_FROM)]} {
    set from $::env(HANDOFF_FROM)
}

# Take release 1.0's constraints unless HANDOFF_CONSTRAINTS names another pair
# The value is the path up to the mode, as constraints/hdm-140 for the files
# constraints/hdm-140_func.sdc and constraints/hdm-140_shift.sdc.
set sdc_prefix constraints/hdm
if {[info exists ::env(HANDOFF_CONSTRAINTS)]} {
    set sdc_prefix $::env(HANDOFF_CONSTRAINTS)
}

# Extract the routed layout as sign-off does
# This step runs in the open tools, which sign-off uses for its extraction,
# and reads the DEF with the kit's LEF and rules, so that the nominal SPEF
# equals sign-off's. The layout tool's own extraction gave 3% more
# capacitance, which left the slow views' output hold up to 16 ps better than
# sign-off's.
if {[info exists ::env(HANDOFF_STEP)] && $::env(HANDOFF_STEP) eq "extract"} {
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
    read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
    read_def $from/route.def
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    write_spef $out/hdm_nominal.part.spef
    file rename -force $out/hdm_nominal.part.spef $out/hdm_nominal.spef
    puts "handoff: wrote $out/hdm_nominal.spef"
    exit
}

set corner $::env(HANDOFF_CORNER)
set mode func
if {[info exists ::env(HANDOFF_MODE)]} {
    set mode $::env(HANDOFF_MODE)
}

# Name the view after its mode and corner
# The functional views keep the names hdm_slow and hdm_fast. Every library
# name differs, so that the top can read all four views in one session.
set library [dict get {func hdm shift hdm_shift} $mode]_$corner

# Read the routed layout and the kit views of the corner
# HANDOFF_LIBERTY replaces the kit's files, to measure what the library
# revision moves.
set liberty(slow) [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib]
set liberty(fast) [list \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib]
if {[info exists ::env(HANDOFF_LIBERTY)]} {
    set liberty($corner) $::env(HANDOFF_LIBERTY)
}
puts "handoff: reading $from/route.odb for $library"
read_db $from/route.odb
foreach file $liberty($corner) {
    read_liberty $file
}

# Scale the extracted capacitance to the corner
# The kit's extraction rules are nominal only. Sign-off times the slow corner
# with 12% more capacitance and the fast corner with 12% less, so the SPEF of
# each corner is the nominal extraction scaled by that factor, and the timing
# view is made from it. Both modes share the file of their corner, which is
# written once and renamed into place when complete. HANDOFF_SPEF names a
# SPEF to read as it stands instead.
set nominal $out/hdm_nominal.spef
set spef $out/hdm_$corner.spef
if {[info exists ::env(HANDOFF_SPEF)]} {
    set spef $::env(HANDOFF_SPEF)
    puts "handoff: reading $spef unscaled"
} elseif {![file exists $nominal]} {
    error "handoff: $nominal is missing; run the extract step first"
} elseif {[file exists $spef] && [file mtime $spef] >= [file mtime $nominal]} {
    puts "handoff: reusing $spef"
} else {
    set spread [dict get {slow 1.12 fast 0.88} $corner]
    set source [open $nominal]
    set target [open $out/hdm_$corner.part.spef w]
    set section ""
    set scaled 0
    while {[gets $source line] >= 0} {
        # Leave the extraction time out, so that a rebuild gives the same bytes
        if {[string match {\*DATE *} $line]} {
            puts $target {*DATE ""}
            continue
        }
        if {[string index $line 0] eq "*"} {
            set section [lindex [split $line] 0]
            if {$section ne "*D_NET"} {
                puts $target $line
                continue
            }
        } elseif {$section ne "*CAP" || $line eq ""} {
            puts $target $line
            continue
        }
        set at [string last " " $line]
        set value [expr {[string range $line $at+1 end] * $spread}]
        puts $target "[string range $line 0 $at][format %.6g $value]"
        incr scaled
    }
    close $source
    close $target
    file rename -force $out/hdm_$corner.part.spef $spef
    puts "handoff: wrote $spef, $scaled capacitances times $spread"
}
read_spef $spef

# Drop the input drivers from the constraints of the mode
# The model would count the clock driver into every arc. The lines are kept
# for the port figures below. HANDOFF_SDC names a copy made beforehand.
set drivers {}
set views_sdc $out/${library}_views.sdc
set source [open ${sdc_prefix}_$mode.sdc]
set target [open $views_sdc w]
while {[gets $source line] >= 0} {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        lappend drivers $line
    } else {
        puts $target $line
    }
}
close $source
close $target
if {[info exists ::env(HANDOFF_SDC)]} {
    set views_sdc $::env(HANDOFF_SDC)
}

# Write the timing view
set ::clock_tree_built 1
read_sdc $views_sdc
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name $library -cell_name hdm $out/$library.part.lib

# Read the derates of the constraints
set derate [dict create early {cell_delay 1.0 net_delay 1.0} late {cell_delay 1.0 net_delay 1.0}]
set source [open $views_sdc]
while {[gets $source line] >= 0} {
    if {![regexp {^\s*set_timing_derate\s} $line]} {
        continue
    }
    if {![regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell_delay|net_delay)\s*$} $line -> side value kind]} {
        error "handoff: cannot fold '$line' into the view"
    }
    dict set derate $side $kind $value
}
close $source
foreach side {early late} {
    set factor($side) [dict get $derate $side cell_delay]
    if {$factor($side) != [dict get $derate $side net_delay]} {
        error "handoff: the $side cell and net derates differ and cannot be folded into the view"
    }
}

# Fold the derates into the view's delays
# The model takes the derates into its setup and hold tables but writes its
# clock-to-output arcs and clock tree paths without them, which left every
# output 5% fast at the top. With equal cell and net derates each such delay
# is a sum of derated steps, so its table is scaled whole: the early groups
# (those with an sdf_cond, and min_clock_tree_path) by the early derate and
# the others by the late one. Transition tables stay as they are.
set source [open $out/$library.part.lib]
set target [open $out/$library.lib w]
set side late
set scale ""
set tables 0
while {[gets $source line] >= 0} {
    if {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
        set side late
    } elseif {[regexp {^\s*(sdf_cond\s*:|timing_type\s*:\s*min_clock_tree_path)} $line]} {
        set side early
    } elseif {[regexp {^\s*cell_(rise|fall)\s*\(} $line]} {
        set scale $factor($side)
        incr tables
    } elseif {$scale ne "" && [regexp {^\s*\}} $line]} {
        set scale ""
    } elseif {$scale ne ""} {
        set parts [split $line \"]
        for {set at 1} {$at < [llength $parts]} {incr at 2} {
            lset parts $at [join [lmap value [split [lindex $parts $at] ,] {
                format %.6g [expr {[string trim $value] * $scale}]
            }] ,]
        }
        set line [join $parts \"]
    }
    puts $target $line
}
close $source
close $target
file delete $out/$library.part.lib
puts "handoff: wrote $out/$library.lib, $tables delay tables times $factor(early) or $factor(late)"

# Find the register that each clock's port budgets count from
set constraints $out/${library}_constraints.sdc
write_sdc $constraints
set reference [dict create]
set source [open $constraints]
while {[gets $source line] >= 0} {
    if {![regexp {_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{(\S+)\}\]} $line -> clock pin]} {
        continue
    }
    if {[dict exists $reference $clock] && [dict get $reference $clock] ne $pin} {
        error "handoff: $clock counts from [dict get $reference $clock] and from $pin"
    }
    dict set reference $clock $pin
}
close $source
file delete $constraints
if {![dict size $reference]} {
    error "handoff: no port budget of $mode has a reference pin"
}

# Restore the input drivers
# The latency and the port figures below are taken as sign-off takes them,
# with every input driven by the cell that the constraints name.
foreach line $drivers {
    uplevel #0 $line
}

# Read the delay of each clock's driving cell to its port
# A budget's reference arrival includes this delay, which the top replaces by
# its own clock driver. The timer prints it on the port's line of a path, the
# launch side of a setup path giving the late and the capture side the early
# delay.
dict for {clock pin} $reference {
    with_output_to_variable text {
        report_checks -path_delay max -path_group $clock -group_path_count 1 -format full_clock_expanded -digits 6
    }
    set pattern [format {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+\^\s+%s \(in\)} $clock]
    set lines [regexp -all -inline -line $pattern $text]
    if {[llength $lines] != 4} {
        error "handoff: cannot find the driver delay of $clock in its worst setup path"
    }
    set driver($clock) [list [lindex $lines 3] [lindex $lines 1]]
}

# Record the latencies that the top needs from the block's clock pin
# A port budget of the block counts from the clock's arrival at its reference
# register. The view keeps only the earliest and latest register, so the top
# needs this figure to place the budgets at the block's clock pin. Each line
# gives kind, name, pin and the early and late time in ns, counted from the
# clock port after its driving cell: reference for the register of a clock's
# budgets, and capture for the register that ends the worst path of an input
# without a clock, whose bound ignores clock latency while the view's check
# counts from the clock pin. A capture_clock line, named port:clock, gives the
# register from which such a bound counts on one clock alone. A driver line
# gives the driving cell's delay.
set latency [open $out/$library.latency w]
puts $latency "# kind name pin early_ns late_ns"
dict for {clock pin} $reference {
    lassign $driver($clock) driver_early driver_late
    set register [get_pins $pin]
    set early [expr {[get_property $register arrival_min_rise] - $driver_early}]
    set late [expr {[get_property $register arrival_max_rise] - $driver_late}]
    puts $latency [format "reference %s %s %.6f %.6f" $clock $pin $early $late]
    puts $latency [format "driver %s %s %.6f %.6f" $clock $clock $driver_early $driver_late]
    puts [format "handoff: %s counts from %s, %.3f to %.3f ns after the clock pin" $clock $pin $early $late]
}

# Find the capture registers of each bound that ignores clock latency
# The timer lists a port's paths group by group and not by slack, so the first
# path is not always the worst. The worst path of every capture clock is
# taken, and the capture line names the end of the worst among them. The view
# counts each clock's own latency into that clock's arc, so a top that
# shortens the bound by the capture register's latency leaves the arc of a
# clock with an earlier register pessimistic by the difference. Where that arc
# would then fall below the port's worst slack, a capture_clock line names
# the clock's own register, and the top bounds the port's paths to that clock
# by it.
foreach port [lsort [lmap object [all_inputs -no_clocks] {get_full_name $object}]] {
    set ends [dict create]
    foreach path [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1] {
        if {[get_property $path startpoint_clock] ne "" || [get_property $path endpoint_clock] eq ""} {
            continue
        }
        set clock [get_name [get_property $path endpoint_clock]]
        set slack [get_property $path slack]
        if {[dict exists $ends $clock] && [lindex [dict get $ends $clock] 0] <= $slack} {
            continue
        }
        lassign $driver($clock) driver_early driver_late
        set pin [get_property $path endpoint_clock_pin]
        set early [expr {[get_property $pin arrival_min_rise] - $driver_early}]
        set late [expr {[get_property $pin arrival_max_rise] - $driver_late}]
        dict set ends $clock [list $slack [get_full_name $pin] $early $late]
    }
    if {![dict size $ends]} {
        continue
    }
    set worst ""
    dict for {clock end} $ends {
        if {$worst eq "" || [lindex $end 0] < [lindex [dict get $ends $worst] 0]} {
            set worst $clock
        }
    }
    lassign [dict get $ends $worst] worst_slack pin early late
    puts $latency [format "capture %s %s %.6f %.6f" $port $pin $early $late]
    foreach clock [lsort [dict keys $ends]] {
        if {$clock eq $worst} {
            continue
        }
        lassign [dict get $ends $clock] slack clock_pin clock_early clock_late
        set counted [expr {$slack - ($early - $clock_early)}]
        puts [format "handoff: %s to %s has %.3f ns of slack, %.3f ns if counted from %s, the worst being %.3f ns on %s" \
            $port $clock $slack $counted $pin $worst_slack $worst]
        if {$counted < $worst_slack} {
            puts $latency [format "capture_clock %s:%s %s %.6f %.6f" $port $clock $clock_pin $clock_early $clock_late]
            puts "handoff: $port bounds its paths to $clock from $clock_pin"
        }
    }
}
close $latency

# Record the worst slack of every port
# Each line gives port, direction, side, slack and the far end of the worst
# path, for the check of the view at a top.
proc worst_path {figures port direction side} {
    set key [expr {$direction eq "input" ? "-from" : "-to"}]
    set end [expr {$direction eq "input" ? "endpoint" : "startpoint"}]
    set worst ""
    foreach path [find_timing_paths $key [get_ports $port] -path_delay $side -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set far [get_full_name [get_property $path $end]]
        }
    }
    if {$worst eq ""} {
        return 0
    }
    puts $figures [format "%s %s %s %.6f %s" $port $direction $side $worst $far]
    return 1
}
set figures [open $out/$library.ports w]
puts $figures "# port direction side slack_ns far_end"
set paths 0
foreach {direction ports} [list input [all_inputs -no_clocks] output [all_outputs]] {
    foreach port [lsort [lmap object $ports {get_full_name $object}]] {
        incr paths [worst_path $figures $port $direction max]
        incr paths [worst_path $figures $port $direction min]
    }
}
close $figures
puts "handoff: wrote $out/$library.ports, $paths port paths"

# Write the abstract and the constraints of both modes once, at the slow corner
# Every layer that the block uses is blocked over the whole die, so the top
# reaches the signal pins only at the edges and the supply straps only from
# TopMetal2. Each mode is read into a mode of its own once the timing view is
# written, and the first of them replaces the constraints of the view. The
# port budgets then name the register nearest the mean clock arrival at the
# slow corner.
if {$corner eq "slow" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $out/hdm.lef
    puts "handoff: wrote $out/hdm.lef"
    foreach mode {func shift} {
        read_sdc -mode $mode ${sdc_prefix}_$mode.sdc
        write_sdc -mode $mode $out/hdm_$mode.sdc
        puts "handoff: wrote $out/hdm_$mode.sdc"
    }
}
