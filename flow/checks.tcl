# Placement checks

# Every check runs and prints its result, and the stage stops at the end if
# any of them found a fault.
set check_faults 0

proc check_result {name faults {detail ""}} {
    global check_faults
    if {$faults == 0} {
        puts "checks: $name: pass"
        return
    }
    incr check_faults $faults
    puts "checks: $name: FAIL, $faults found"
    foreach line [lrange [split [string trim $detail] "\n"] 0 19] {
        puts "checks:     $line"
    }
}

set block [ord::get_db_block]

# Count timer warnings from reading the views and constraints
# A constraint whose object query finds nothing is only a warning to the
# timer, so the messages of the setup are kept and counted here.
if {![info exists setup_messages]} {
    check_result "constraints read without warnings" 1 "the messages of the setup were not kept"
} else {
    set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $setup_messages]
    check_result "constraints read without warnings" [llength $warnings] [join $warnings "\n"]
}

# Look for unconstrained endpoints and unclocked registers
# Missing input delays are left out, because both reset ports are bounded by
# set_max_delay alone.
set clean [tee -variable timing_setup \
    "check_setup -verbose -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks"]
set gaps [regexp -all -line {^Warning:} $timing_setup]
if {$clean != 1 && $gaps == 0} {
    set gaps 1
}
check_result "every endpoint constrained and clocked" $gaps $timing_setup

# Check the placement of the cells
set placement_report ""
set legal [catch {tee -variable placement_report "check_placement -verbose"} message]
check_result "legal cell placement" $legal "$placement_report\n$message"

# Check every macro: fixed, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set macro_faults {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [[$inst getBBox] getBox]
    lassign [$inst getOrigin] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend macro_faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend macro_faults "$name reaches outside the core"
    }
    if {$x % $grid || $y % $grid} {
        lappend macro_faults "$name origin ($x, $y) is off the manufacturing grid"
    }
    set orientation [$inst getOrient]
    if {$orientation ni {R0 MX MY R180}
            && !($orientation in {R90 R270 MXR90 MYR90} && [$master getSymmetryR90])} {
        lappend macro_faults "$name orientation $orientation is not allowed by its master"
    }
    foreach other $macros {
        set other_box [[$other getBBox] getBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend macro_faults "$name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
if {[llength $macros] == 0} {
    lappend macro_faults "no macro found"
}
check_result "[llength $macros] macros legal" [llength $macro_faults] [join $macro_faults "\n"]

# Check that every supply pin is on its net
set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
check_result "every supply pin connected" [llength $open_supplies] [join $open_supplies "\n"]

# Check that every supply grid is joined up
foreach net {VDD VSS} {
    set grid_report ""
    set joined [catch {tee -variable grid_report "check_power_grid -net $net"} message]
    check_result "$net grid joined" $joined "$grid_report\n$message"
}

# Find every spare flop among the registers of its clock
# A spare flop whose clock the timer does not see would be left out of the
# chains and the tree.
if {[info exists spare_places]} {
    set spare_flops {}
    foreach inst [$block getInsts] {
        if {[spare_cell $inst] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend spare_flops [$inst getName]
        }
    }
    set clocked [dict create]
    foreach clock {core_clk fabric_clk} {
        set count 0
        foreach register [all_registers -clock [get_clocks $clock] -edge_triggered] {
            set inst [sta::sta_to_db_inst $register]
            if {[spare_cell $inst]} {
                dict set clocked [$inst getName] $clock
                incr count
            }
        }
        puts "checks: $count spare flops clocked by $clock"
    }
    set unclocked {}
    foreach name $spare_flops {
        if {![dict exists $clocked $name]} {
            lappend unclocked "$name has no clock"
        }
    }
    check_result "[llength $spare_flops] spare flops clocked" \
        [expr {[llength $unclocked] + ([llength $spare_flops] == 0)}] [join $unclocked "\n"]
}

if {$check_faults} {
    error "checks: $check_faults faults, see above"
}
puts "checks: all passed"
