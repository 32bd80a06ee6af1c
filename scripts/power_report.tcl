# Power of a layout by instance

set def $::env(POWER_DEF)
set out $::env(POWER_OUT)
set spef ""
if {[info exists ::env(POWER_SPEF)]} {
    set spef $::env(POWER_SPEF)
}
file mkdir $out
set started [clock milliseconds]
proc elapsed {} {
    return [format "%.0f s" [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

# SRAM view for power
# Read a copy of the SRAM view whose read data arc is combinational, because
# the timer carries no activity along the kit's clock-to-output arc and would
# leave the annotated read data pins without one.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_view $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
set stream [open $sram_view]
set text [read $stream]
close $stream
set start [string first "bus(A_DOUT)" $text]
set arc [string first "rising_edge" $text $start]
if {$start < 0 || $arc < 0} {
    error "power: no read data arc in $sram_view"
}
set text [string replace $text $arc [expr {$arc + 10}] combinational]
set sram_copy $out/[file tail $sram_view]
set stream [open $sram_copy w]
puts -nonewline $stream $text
close $stream

# Kit views and layout
foreach lef {sg13g2_stdcell/lef/sg13g2_tech.lef sg13g2_stdcell/lef/sg13g2_stdcell.lef
             sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef} {
    read_lef $kit/$lef
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram_copy
puts "power: reading $def"
read_def $def
set_cmd_units -time ns -capacitance pF -resistance kOhm

# Netlist for simulation only
if {[info exists ::env(POWER_NETLIST)]} {
    write_verilog $::env(POWER_NETLIST)
    puts "power: wrote $::env(POWER_NETLIST)"
    exit
}
set activity_file $::env(POWER_ACTIVITY)

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X -input_transition_rise 0 -input_transition_fall 0 [all_inputs]
set_load -pin_load 0.020 [all_outputs]

# Extracted or estimated wires
# Set the clocks only for the estimate, which then gives clock nets the clock
# layers. Power is found without clocks, because the timer replaces the
# activity of every clock pin by that of its clock.
if {$spef ne ""} {
    puts "power: reading $spef"
    read_spef $spef
    set wires "extracted, [file tail $spef]"
} else {
    create_clock -name core_clk -period 8.333 [get_ports core_clk]
    create_clock -name fabric_clk -period 10.0 [get_ports fabric_clk]
    set_propagated_clock [all_clocks]
    set_wire_rc -signal -layers {Metal3 Metal2}
    set_wire_rc -clock -layers {Metal5 Metal4}
    estimate_parasitics -placement
    delete_clock [all_clocks]
    set wires "estimated from the placement"
}
report_parasitic_annotation

# Workload activity by pin
set stream [open $activity_file]
set window 0.0
while {[gets $stream line] >= 0} {
    if {[string match "# window_ns*" $line]} {
        set window [expr {[lindex [split $line \t] 2] - [lindex [split $line \t] 1]}]
        continue
    }
    if {[string match "#*" $line] || [string match "pin\t*" $line]} {
        continue
    }
    lassign [split $line \t] name transitions rising high
    set activity($name) [list $transitions $rising $high]
}
close $stream
if {$window <= 0.0} {
    error "power: $activity_file has no window"
}
puts "power: [array size activity] pins over $window ns in $activity_file, [elapsed]"

proc plain {object} {
    return [string map {\\ {}} [get_full_name $object]]
}

proc pin_key {instance_name pin} {
    return "$instance_name/[get_property $pin lib_pin_name]"
}

# Annotate every pin
set pins_total 0
set pins_annotated 0
set unannotated [open $out/unannotated.txt w]
set instances {}
set annotated_pins {}
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} {
        continue
    }
    lappend instances $inst
    set name [plain $inst]
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        set key [pin_key $name $pin]
        lappend annotated_pins $pin $key
        if {[info exists activity($key)]} {
            lassign $activity($key) transitions rising high
            set_power_activity -pins $pin -density [expr {$transitions / $window}] -duty [expr {$high / $window}]
        }
    }
}
foreach port [all_inputs] {
    set name [plain $port]
    if {[info exists activity($name)]} {
        lassign $activity($name) transitions rising high
        set_power_activity -input_ports $port -density [expr {$transitions / $window}] -duty [expr {$high / $window}]
    }
}

# Count annotated pins
foreach {pin key} $annotated_pins {
    incr pins_total
    if {[lindex [get_property $pin activity] 2] eq "user"} {
        incr pins_annotated
    } else {
        puts $unannotated $key
    }
}
close $unannotated
puts "power: $pins_annotated of $pins_total pins take the workload's activity, [elapsed]"

# Registers, clock pins and outputs
set registers [all_registers -cells]
foreach inst $registers {
    set is_register([plain $inst]) 1
}
foreach pin [all_registers -clock_pins] {
    set clock_pin([plain [$pin instance]]) $pin
}
foreach pin [all_registers -output_pins] {
    set name [plain [$pin instance]]
    if {[get_property $pin lib_pin_name] in {Q Q_N}} {
        lappend output_pins($name) $pin
    }
}

proc count {key column} {
    if {![info exists ::activity($key)]} {
        return ""
    }
    return [lindex $::activity($key) $column]
}

# Instance power
proc instance_power {inst} {
    return [sta::instance_power $inst [sta::cmd_scene]]
}
foreach inst $instances {
    set power([plain $inst]) [instance_power $inst]
}
puts "power: instance power done, [elapsed]"

# SRAM enable split
# Hold the enable high and then low, since its duty enters the
# state-dependent energy linearly and the two results split the power into
# enabled and idle cycles.
set srams [open $out/srams.tsv w]
puts $srams [join {instance enable_transitions enable_duty total_w enabled_full_w idle_full_w} \t]
foreach inst $instances {
    set enable [get_pins -quiet -of_objects $inst -filter "lib_pin_name == A_MEN"]
    if {$enable eq ""} {
        continue
    }
    set name [plain $inst]
    set key [pin_key $name $enable]
    if {![info exists activity($key)]} {
        puts "power: $key has no activity, no split for $name"
        continue
    }
    lassign $activity($key) transitions rising high
    set density [expr {$transitions / $window}]
    set_power_activity -pins $enable -density $density -duty 1.0
    set enabled [lindex [instance_power $inst] 3]
    set_power_activity -pins $enable -density $density -duty 0.0
    set idle [lindex [instance_power $inst] 3]
    set_power_activity -pins $enable -density $density -duty [expr {$high / $window}]
    puts $srams [join [list $name $transitions [expr {$high / $window}] [lindex $power($name) 3] $enabled $idle] \t]
}
close $srams

# Clock-only register power
# Clear the transitions of every other pin but keep its duty, so that the
# state-dependent clock energy stays that of the workload.
foreach inst $registers {
    set name [plain $inst]
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        if {[info exists clock_pin($name)] && $pin eq $clock_pin($name)} {
            continue
        }
        set key [pin_key $name $pin]
        set duty 0.5
        if {[info exists activity($key)]} {
            set duty [expr {[lindex $activity($key) 2] / $window}]
        }
        set_power_activity -pins $pin -density 0 -duty $duty
    }
}
foreach inst $registers {
    set clock_only([plain $inst]) [lindex [instance_power $inst] 0]
}
puts "power: clock-only register power done, [elapsed]"

# Instance table
set table [open $out/instances.tsv w]
puts $table [join {instance cell class internal_w switching_w leakage_w total_w clock_internal_w
    clock_transitions clock_rising q_transitions} \t]
set total {0.0 0.0 0.0 0.0}
foreach inst $instances {
    set name [plain $inst]
    set cell [get_property $inst ref_name]
    set class cell
    if {[info exists is_register($name)]} {
        set class register
    } elseif {[[[sta::sta_to_db_inst $inst] getMaster] getType] eq "BLOCK"} {
        set class macro
    }
    set row [list $name $cell $class {*}$power($name)]
    set sums {}
    foreach value $power($name) sum $total {
        lappend sums [expr {$sum + $value}]
    }
    set total $sums
    if {$class eq "register"} {
        set clock_key ""
        if {[info exists clock_pin($name)]} {
            set clock_key [pin_key $name $clock_pin($name)]
        }
        set q_transitions ""
        if {[info exists output_pins($name)]} {
            set q_transitions [count [pin_key $name [lindex $output_pins($name) 0]] 0]
        }
        lappend row $clock_only($name) [count $clock_key 0] [count $clock_key 1] $q_transitions
    } else {
        lappend row "" "" "" ""
    }
    puts $table [join $row \t]
}
close $table

# Connectivity by net
set block [ord::get_db_block]
set nets [open $out/nets.tsv w]
puts $nets [join {net drivers loads} \t]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
        set pin "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
        if {[$iterm getIoType] eq "OUTPUT"} {
            lappend drivers $pin
        } else {
            lappend loads $pin
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend drivers [$bterm getName]
        } else {
            lappend loads [$bterm getName]
        }
    }
    puts $nets [join [list [string map {\\ {}} [$net getName]] [join $drivers " "] [join $loads " "]] \t]
}
close $nets

# Summary
set summary [open $out/summary.tsv w]
foreach {key value} [list def $def wires $wires activity $activity_file window_ns $window \
        pins $pins_total pins_annotated $pins_annotated \
        internal_w [lindex $total 0] switching_w [lindex $total 1] leakage_w [lindex $total 2] \
        total_w [lindex $total 3] seconds [expr {([clock milliseconds] - $started) / 1000.0}]] {
    puts $summary "$key\t$value"
}
close $summary
puts [format "power: total %.3f mW (internal %.3f, switching %.3f, leakage %.4f), %s" \
    [expr {[lindex $total 3] * 1e3}] [expr {[lindex $total 0] * 1e3}] [expr {[lindex $total 1] * 1e3}] \
    [expr {[lindex $total 2] * 1e3}] [elapsed]]
