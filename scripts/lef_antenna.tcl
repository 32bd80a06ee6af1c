# Antenna figures of the abstract

# Read the routed layout
# The abstract is rewritten in place unless HANDOFF_LEF_OUT names another file.
set layout build/flow/route.odb
if {[info exists ::env(HANDOFF_ODB)]} {
    set layout $::env(HANDOFF_ODB)
}
set lef_in build/handoff/hdm.lef
if {[info exists ::env(HANDOFF_LEF)]} {
    set lef_in $::env(HANDOFF_LEF)
}
set lef_out $lef_in
if {[info exists ::env(HANDOFF_LEF_OUT)]} {
    set lef_out $::env(HANDOFF_LEF_OUT)
}
puts "lef antenna: reading $layout"
read_db $layout
set block [ord::get_db_block]
set faults {}

proc fault {message} {
    lappend ::faults $message
    puts "lef antenna: FAULT $message"
}

# Number the routing layers from Metal1 up
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        set level([$layer getName]) [$layer getRoutingLevel]
        set layer_name([$layer getRoutingLevel]) [$layer getName]
    }
}

# Union-find over the shapes of one net
proc find {node} {
    global parent
    while {$parent($node) != $node} {
        set parent($node) $parent($parent($node))
        set node $parent($node)
    }
    return $node
}

proc add_node {owner layer x0 y0 x1 y1} {
    global nodes parent level owned
    set node [llength $nodes]
    lappend nodes [list $level($layer) $x0 $y0 $x1 $y1]
    set parent($node) $node
    lappend owned($owner) $node
    return $node
}

# Find the layer at which each cell pin of a net joins the port
# A cell pin is joined to the port once the shapes from the port to it exist,
# so its layer is the highest one on the best path between them. Shapes of the
# same layer join where they touch, and a via joins its two metal shapes at
# the upper one. The answer is a dict from cell pin to routing level, and a
# pin left out of it is not reached at all.
proc join_levels {bterm} {
    global nodes parent owned level
    set nodes {}
    array unset parent
    array unset owned
    set edges {}
    set net [$bterm getNet]

    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[info exists level($layer)]} {
                add_node port $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    set wire 0
    while {[$shapes next $shape]} {
        if {![$shape isVia]} {
            add_node wire$wire [[$shape getTechLayer] getName] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            incr wire
            continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        set ends {}
        foreach box [$via getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[info exists level($layer)]} {
                lappend ends [add_node wire$wire $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        }
        incr wire
    }
    foreach iterm [$net getITerms] {
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            set layer [$layer getName]
            if {[info exists level($layer)]} {
                add_node $iterm $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
            }
        }
    }

    # Join the shapes of one owner (a via, a cell pin, the port) at its top layer
    foreach owner [array names owned] {
        set first [lindex $owned($owner) 0]
        foreach node [lrange $owned($owner) 1 end] {
            set top [expr {max([lindex $nodes $first 0], [lindex $nodes $node 0])}]
            lappend edges [list $top $first $node]
        }
    }

    # Join touching shapes of each layer, swept along x
    set by_layer [dict create]
    for {set node 0} {$node < [llength $nodes]} {incr node} {
        dict lappend by_layer [lindex $nodes $node 0] [linsert [lrange [lindex $nodes $node] 1 end] 0 $node]
    }
    dict for {layer_level entries} $by_layer {
        set entries [lsort -integer -index 1 $entries]
        set count [llength $entries]
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $entries $i] a ax0 ay0 ax1 ay1
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                lassign [lindex $entries $j] b bx0 by0 bx1 by1
                if {$bx0 > $ax1} {
                    break
                }
                if {$by0 <= $ay1 && $ay0 <= $by1} {
                    lappend edges [list $layer_level $a $b]
                }
            }
        }
    }

    # Add the joins layer by layer and note where each cell pin meets the port
    set joined [dict create]
    if {![info exists owned(port)]} {
        return $joined
    }
    set edges [lsort -integer -index 0 $edges]
    set count [llength $edges]
    set index 0
    while {$index < $count} {
        set layer_level [lindex $edges $index 0]
        while {$index < $count && [lindex $edges $index 0] == $layer_level} {
            lassign [lindex $edges $index] - a b
            set parent([find $a]) [find $b]
            incr index
        }
        set root [find [lindex $owned(port) 0]]
        foreach iterm [$net getITerms] {
            if {![dict exists $joined $iterm] && [info exists owned($iterm)]
                    && [find [lindex $owned($iterm) 0]] == $root} {
                dict set joined $iterm $layer_level
            }
        }
    }
    return $joined
}

# Add the steps of one cell pin to a port's figure
# A kit pin gives its area per layer, each entry being the whole area seen
# from that layer up, so each entry adds its growth over the one below, at
# the later of its own layer and the layer where the pin joins the port.
proc add_steps {steps_name entries join_level} {
    global level
    upvar $steps_name steps
    set below 0.0
    foreach entry [lsort -real -index 0 [lmap entry $entries {
            list [expr {[lindex $entry 1] eq "NULL" ? 1 : $level([[lindex $entry 1] getName])}] [lindex $entry 0]}]] {
        lassign $entry entry_level area
        set at [expr {max($entry_level, $join_level)}]
        if {![dict exists $steps $at]} {
            dict set steps $at 0.0
        }
        dict set steps $at [expr {[dict get $steps $at] + $area - $below}]
        set below $area
    }
}

# Turn steps into LEF entries, each the total from its layer up
proc figure_entries {steps} {
    global layer_name
    set entries {}
    set total 0.0
    foreach at [lsort -integer [dict keys $steps]] {
        set total [expr {$total + [dict get $steps $at]}]
        if {abs([dict get $steps $at]) > 5e-7} {
            lappend entries [list [format %.6f $total] $layer_name($at)]
        }
    }
    return $entries
}

proc figure_total {entries} {
    if {[llength $entries] == 0} {
        return 0.0
    }
    return [lindex $entries end 0]
}

# Work out the figures of every signal port
set gate_figure [dict create]
set diff_figure [dict create]
set port_direction [dict create]
set many_gates {}
set with_diode {}
set drivers [dict create]
set libraries [dict create]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set direction [$bterm getIoType]
    dict set port_direction $name $direction
    if {$net eq "NULL"} {
        fault "$name has no net"
        continue
    }
    if {[llength [$net getBTerms]] > 1} {
        fault "$name shares net [$net getName] with another port"
        continue
    }
    if {[$net getWire] eq "NULL"} {
        fault "$name: net [$net getName] is not routed"
        continue
    }
    set joined [join_levels $bterm]
    set gate_steps [dict create]
    set diff_steps [dict create]
    set gates 0
    set diodes 0
    set cells {}
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        set master [[$iterm getInst] getMaster]
        set cell_pin "[[$iterm getInst] getName]/[$mterm getName] ([$master getName])"
        dict set libraries [[$master getLib] getName] 1
        if {![dict exists $joined $iterm]} {
            fault "$name: $cell_pin is not reached by the routing of [$net getName]"
            continue
        }
        set join_level [dict get $joined $iterm]
        lappend cells "[$master getName]/[$mterm getName] at $layer_name($join_level)"
        set gate_entries {}
        if {[$mterm hasDefaultAntennaModel]} {
            set gate_entries [[$mterm getDefaultAntennaModel] getGateArea]
        }
        set diff_entries [$mterm getDiffArea]
        if {[llength $gate_entries] == 0 && [llength $diff_entries] == 0} {
            fault "$name: $cell_pin has no gate or diffusion area in its LEF"
            continue
        }
        if {[$mterm getIoType] eq "OUTPUT" && [llength $diff_entries] == 0} {
            fault "$name: $cell_pin is an output without diffusion area"
            continue
        }
        if {[llength $gate_entries] > 0} {
            add_steps gate_steps $gate_entries $join_level
            incr gates
        }
        if {[llength $diff_entries] > 0} {
            add_steps diff_steps $diff_entries $join_level
            if {[$mterm getIoType] eq "OUTPUT"} {
                dict lappend drivers [$master getName] $name
            } else {
                incr diodes
            }
        }
    }
    set gate [figure_entries $gate_steps]
    set diff [figure_entries $diff_steps]
    if {$direction eq "INPUT" && [figure_total $gate] <= 0} {
        fault "$name: input reaches no gate"
        continue
    }
    if {$direction eq "OUTPUT" && [figure_total $diff] <= 0} {
        fault "$name: output reaches no driver"
        continue
    }
    if {$direction ni {INPUT OUTPUT} && [figure_total $gate] <= 0 && [figure_total $diff] <= 0} {
        fault "$name: $direction port reaches neither gate nor diffusion"
        continue
    }
    if {$gates > 1 && $direction eq "INPUT"} {
        lappend many_gates "$name ($gates gates)"
    }
    if {$diodes > 0} {
        lappend with_diode "$name ($diodes diodes)"
    }
    dict set gate_figure $name $gate
    dict set diff_figure $name $diff
    puts "lef antenna: [format %-7s $direction] $name gate {$gate} diff {$diff}, [join $cells {, }]"
}
puts "lef antenna: cell views from [join [dict keys $libraries] {, }]"
if {[llength $faults] > 0} {
    error "lef antenna: [llength $faults] faults in the figures, $lef_out not written"
}

# Rewrite the signal pins of the abstract
# The router's own antenna lines stay, except the gate and diffusion areas,
# which are replaced. LEF wants the diffusion area ahead of the oxide model
# and the gate area and maximum ratios after it.
set order {
    ANTENNAPARTIALMETALAREA ANTENNAPARTIALMETALSIDEAREA ANTENNAPARTIALCUTAREA
    ANTENNADIFFAREA ANTENNAMODEL ANTENNAGATEAREA
    ANTENNAMAXAREACAR ANTENNAMAXSIDEAREACAR ANTENNAMAXCUTCAR
}
proc entry_lines {keyword entries} {
    lmap entry $entries {format "    %s %s LAYER %s ;" $keyword {*}$entry}
}
proc old_entries {lines keyword} {
    set entries {}
    foreach line $lines {
        if {[lindex $line 0] eq $keyword} {
            lappend entries [list [format %.6f [lindex $line 1]] [lindex $line 3]]
        }
    }
    return $entries
}

set source [open $lef_in]
set text [split [read $source] "\n"]
close $source
set output {}
set written [dict create]
set kept 0
set changed {}
set pin ""
foreach line $text {
    if {$pin eq "" && [regexp {^  PIN (\S+)$} $line - name]} {
        set pin $name
        set header {}
        lappend output $line
        continue
    }
    if {$pin ne "" && [string trim $line] ne "PORT"} {
        lappend header $line
        continue
    }
    if {$pin eq ""} {
        lappend output $line
        continue
    }

    # Sort the pin's header lines, which end at its first port
    set plain {}
    array unset antenna
    set use ""
    foreach header_line $header {
        set keyword [lindex $header_line 0]
        if {$keyword in {DIRECTION SHAPE}} {
            lappend plain $header_line
        } elseif {$keyword eq "USE"} {
            lappend plain $header_line
            set use [lindex $header_line 1]
        } elseif {$keyword in $order} {
            lappend antenna($keyword) $header_line
        } else {
            fault "$pin: unexpected line in the abstract: [string trim $header_line]"
        }
    }
    if {$use ne "SIGNAL"} {
        lappend output {*}$header $line
        set pin ""
        continue
    }
    if {![dict exists $gate_figure $pin]} {
        fault "$pin: signal pin of the abstract is no port of the layout"
        lappend output {*}$header $line
        set pin ""
        continue
    }

    set gate [dict get $gate_figure $pin]
    set diff [dict get $diff_figure $pin]
    set old_lines [concat {*}[lmap keyword {ANTENNAGATEAREA ANTENNADIFFAREA} {
        expr {[info exists antenna($keyword)] ? $antenna($keyword) : {}}}]]
    set old [list [old_entries $old_lines ANTENNAGATEAREA] [old_entries $old_lines ANTENNADIFFAREA]]
    if {$old eq [list $gate $diff]} {
        incr kept
    } else {
        lappend changed "$pin: gate {[lindex $old 0]} diff {[lindex $old 1]} became gate {$gate} diff {$diff}"
    }
    set antenna(ANTENNADIFFAREA) [entry_lines ANTENNADIFFAREA $diff]
    set antenna(ANTENNAGATEAREA) [entry_lines ANTENNAGATEAREA $gate]
    set oxide_lines 0
    foreach keyword {ANTENNAGATEAREA ANTENNAMAXAREACAR ANTENNAMAXSIDEAREACAR ANTENNAMAXCUTCAR} {
        if {[info exists antenna($keyword)]} {
            incr oxide_lines [llength $antenna($keyword)]
        }
    }
    set antenna(ANTENNAMODEL) [expr {$oxide_lines > 0 ? [list "    ANTENNAMODEL OXIDE1 ;"] : {}}]
    lappend output {*}$plain
    foreach keyword $order {
        if {[info exists antenna($keyword)]} {
            lappend output {*}$antenna($keyword)
        }
    }
    lappend output $line
    dict set written $pin 1
    set pin ""
}
foreach name [dict keys $gate_figure] {
    if {![dict exists $written $name]} {
        fault "$name: port of the layout has no signal pin in $lef_in"
    }
}
puts "lef antenna: $kept pins carried these figures already, [llength $changed] carried other figures or none"
foreach change $changed {
    puts "lef antenna:     $change"
}
if {[llength $faults] > 0} {
    error "lef antenna: [llength $faults] faults, $lef_out not written"
}
set target [open $lef_out.new w]
puts -nonewline $target [join $output "\n"]
close $target
file rename -force $lef_out.new $lef_out
puts "lef antenna: wrote $lef_out"

# Read the abstract back and compare the figures
read_lef $lef_out
set macro [[ord::get_db] findMaster [$block getName]]
if {$macro eq "NULL"} {
    error "lef antenna: no macro [$block getName] read back from $lef_out"
}
set read_faults 0
dict for {name gate} $gate_figure {
    set mterm [$macro findMTerm $name]
    if {$mterm eq "NULL"} {
        fault "$name: missing from the macro read back"
        continue
    }
    set read_gate {}
    if {[$mterm hasDefaultAntennaModel]} {
        set read_gate [[$mterm getDefaultAntennaModel] getGateArea]
    }
    set read [list {*}[lmap kind [list $read_gate [$mterm getDiffArea]] {
        lmap entry $kind {list [format %.6f [lindex $entry 0]] [[lindex $entry 1] getName]}
    }]]
    if {$read ne [list $gate [dict get $diff_figure $name]]} {
        fault "$name: read back as gate {[lindex $read 0]} diff {[lindex $read 1]}"
    }
}
if {[llength $faults] > 0} {
    error "lef antenna: [llength $faults] pins read back wrong from $lef_out"
}
puts "lef antenna: read back [dict size $gate_figure] signal pins of [$macro getName], figures equal"

# Summarize the figures
proc spread {label figures} {
    set totals {}
    dict for {name entries} $figures {
        if {[llength $entries] > 0} {
            lappend totals [figure_total $entries]
        }
    }
    if {[llength $totals] == 0} {
        puts "lef antenna: $label: none"
        return
    }
    set totals [lsort -real $totals]
    puts [format "lef antenna: %s: %d pins, min %.6f, max %.6f, total %.6f um2" $label [llength $totals] \
        [lindex $totals 0] [lindex $totals end] [tcl::mathop::+ {*}$totals]]
}
foreach direction {INPUT OUTPUT INOUT} {
    set names [dict keys [dict filter $port_direction value $direction]]
    if {[llength $names] == 0} {
        continue
    }
    puts "lef antenna: $direction: [llength $names] pins annotated"
    spread "  gate area of $direction pins" [dict filter $gate_figure script {name -} {expr {$name in $names}}]
    spread "  diffusion area of $direction pins" [dict filter $diff_figure script {name -} {expr {$name in $names}}]
}
puts "lef antenna: inputs reaching more than one gate: [join [linsert $many_gates 0 [llength $many_gates]] {, }]"
puts "lef antenna: ports reaching an antenna diode: [join [linsert $with_diode 0 [llength $with_diode]] {, }]"
dict for {master names} $drivers {
    puts "lef antenna: outputs driven by $master: [llength $names]"
}
