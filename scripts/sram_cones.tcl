# SRAM input cones seen by scan

read_db build/flow/route.odb
set block [ord::get_db_block]

# Trace a net back through buffers and inverters to the cell that makes it
proc source_of {net} {
    set depth 0
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            if {[llength [$net getBTerms]] > 0} {
                return [list port $depth]
            }
            return [list undriven $depth]
        }
        set master [[$driver getInst] getMaster]
        set name [$master getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $name]} {
            set input ""
            foreach iterm [[$driver getInst] getITerms] {
                if {[$iterm isInputSignal]} {
                    set input $iterm
                }
            }
            set net [$input getNet]
            incr depth
            continue
        }
        if {[regexp {^sg13g2_tie} $name]} {
            return [list constant $depth]
        }
        if {[$master isBlock]} {
            return [list sram $depth]
        }
        if {[regexp {^sg13g2_s?df|^sg13g2_dl} $name]} {
            return [list register $depth]
        }
        return [list logic $depth]
    }
}

# Classify every SRAM input pin
array set count {}
array set pins {}
set srams 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr srams
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        regsub {\[[0-9]+\]$} $pin {} bus
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            set kind unconnected
        } elseif {[$net getSigType] eq "CLOCK" || $bus eq "A_CLK"} {
            set kind clock
        } else {
            set kind [lindex [source_of $net] 0]
        }
        incr count($kind)
        set key "$bus $kind"
        if {![info exists pins($key)]} {
            set pins($key) 0
        }
        incr pins($key)
    }
}

if {$srams != 8} {
    error "sram_cones: $srams SRAMs found, 8 expected"
}
puts "sram_cones: $srams SRAMs"
foreach key [lsort [array names pins]] {
    puts [format "sram_cones: %-14s %-11s %5d" {*}$key $pins($key)]
}
foreach kind [lsort [array names count]] {
    puts [format "sram_cones: total %-11s %5d" $kind $count($kind)]
}
