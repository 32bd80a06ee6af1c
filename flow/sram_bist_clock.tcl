# SRAM BIST clock on the SRAM clock branch

# A_BIST_CLK shares A_CLK's net, but the tree builder takes it for a sink of
# its own and balances it with the registers, which leaves the A_BIST_* pins
# without the SRAM clock advance. Each BIST clock pin is therefore taken off
# the net before the tree is built and joined to its SRAM's A_CLK leaf once
# the leaves are trimmed.
proc detach_sram_bist_clocks {} {
    set block [ord::get_db_block]
    set ::sram_bist_clock_pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
            continue
        }
        set bist_clock [$inst findITerm A_BIST_CLK]
        set net [$bist_clock getNet]
        if {$net eq "NULL" || $net ne [[$inst findITerm A_CLK] getNet]} {
            error "sram bist clock: A_BIST_CLK of [$inst getName] is not on A_CLK's net"
        }
        $bist_clock disconnect
        lappend ::sram_bist_clock_pins [$inst getName]
    }
    puts "sram bist clock: [llength $::sram_bist_clock_pins] BIST clock pins taken off the tree"
}

proc join_sram_bist_clocks {} {
    set block [ord::get_db_block]
    foreach name $::sram_bist_clock_pins {
        set inst [$block findInst $name]
        set net [[$inst findITerm A_CLK] getNet]
        [$inst findITerm A_BIST_CLK] connect $net
        puts "sram bist clock: $name joined to [$net getName]"
    }
    estimate_parasitics -placement
}
