# Release 1.6 settings

# Folders and constraints
set memtest_dir build/memtest
if {[info exists ::env(MEMTEST_DIR)]} {
    set memtest_dir $::env(MEMTEST_DIR)
}
set flow_dir $memtest_dir/flow
set netlist $memtest_dir/synth/hdm.v
set sdc constraints/hdm_func.sdc

# Release 1.0's outline and pins
set outline_rows 399
set outline_sites 5039
set pins_from build/flow/route.def

# Release 1.4's floorplan
# The middle channel's entrances are capped and the middle band is taller,
# as for releases 1.3 and 1.4, where the clock gates overflowed the global
# routes by one track there without them.
set entrance_density 35
set entrance_depth 40.0
set band_shares {230 220}
set keep_port_buffers 1

# Spare clusters, in release 1.4's places
# Centre of each cluster in microns, in the order of the RTL's clusters and
# grouped by spare clock gate. The grid has a pitch of 200 um along the
# middle of each band, with columns beside the SRAM rows where logic lies,
# and more clusters where the logic is dense or changes are likeliest.
# Cells fill rows of up to 60 um from the cluster's south-west corner.
set spare_places {
    300 349   500 349   700 349
    900 349   1000 290  1136 349  1136 137
    1220 420  1300 349  1400 420
    1500 349  1700 349  1900 349
    2100 349  2320 349  2215 450  2110 560  2320 560
    1700 766  1820 690  1900 766
    2215 870  2110 972  2320 972
    300 766   500 766   600 690
    700 766   900 766
    300 1184  400 1250  500 1184
    1136 766  1250 720  1300 766  1400 840  1500 766
    1260 1120 1500 1184 1600 1120
    1700 1184 1900 1184
    1000 1250 1136 1184 1300 1184 1400 1250
    110 766   150 900
    700 1184  780 1245  880 1120  900 1184
    2000 1130 2100 1184
    2100 766
    2110 1395 2230 1460
}
set spare_row_width 60.0

# Self-test collars beside the SRAM control pins
# Each collar's clock gate and access registers are fenced into a box that
# runs from 344 to 440 um along the pin edge, around the control pins at 376
# to 408 um, and takes six rows after the first two in front of the pins.
# Without the fence the placer drew the gates to the controller and spread
# the registers over 300 to 600 um of the edge.
set collar_fence {344.0 440.0 2 6}

# Controller beside the sequencer
# The controller has no fence: the placer puts it beside the sequencer, in
# lane 1's band above the trace store's west half. Fenced into the middle
# channel at x 760 to 920 um, y 700 to 780 um (layouts K2 to K5), it took the
# place where release 1.4's placement has the broadcast unit, which moved
# 350 um west and spread, and the workload took 0.29 mW more (K3 against
# K6).

# Metal1 at the SRAM corners
# Global routing leaves Metal1 alone within 8 um of each SRAM corner. The
# routing stage's first trial stopped on one track of Metal1 overflow at two
# corners after hold repair.
set sram_corner_keepout 8.0

# Core clock root buffer
# The core clock's port lies on the south edge at x 1138 um. The tree's
# centre lies about 1,050 um from it, too far for the port's driver, so the
# builder put its own root buffer beside the port, one level above the tree
# (layout K2): every path was a level deeper, the SRAM clocks hung five
# buffers below the root and the registers came 0.18 ns later than in
# release 1.4. A root buffer held 420 um north of the port, within the reach
# that release 1.4's port drove, gives paths 4 to 12 buffers deep and the
# SRAM clocks at 0.81 to 0.84 ns (layout K3).
set clock_root_cell sg13g2_buf_16
set clock_root_place {1138.0 420.0}

# Hold repair
# Every hold repair pads only the ends that miss its margin. Padding ends
# that met it cost 767 hold cells in the timing ECO of layout K6, for two
# ends that missed, and 620 in the recovery of layout K2, for three.
# Recovery also mends hold only below the worst hold slack that routing
# left, where that lies inside its margin.
set hold_missed_only 1
set recover_hold_from_start 1

# Shift enable buffers
# Recovery leaves the shift enable's buffer tree as built. Taken down to the
# smallest drive, its third level's buffer missed the slew limit of its
# eight loads by up to 0.28 ns at the slow corner (layout K8).
set recover_hold_scan_enable 1

# Power recovery on the routed layout, as for releases 1.3 and 1.4
set recover_dir $memtest_dir/recover
set recover_setup_margin 0.25
set recover_hold_margin 0.05
set recover_downsize_slack 0.2
set recover_slew_ns 0.5
set recover_remove_slack 0.5
set recover_remove_hold 0.15

# Timing ECO on the recovered layout
set eco_start $recover_dir/route.odb
set eco_dir $memtest_dir/eco
set eco_setup_margin 0.05
set eco_hold_margin 0.05
set eco_port_slew_ns 0.3
set eco_hold_misses_only 1

# SRAM clock advance
# The window is release 1.0's, 0.9 to 1.04 ns at the slow corner. With the
# tree's skew bounded to 0.15 ns, the advance that the builder gives lies
# within about 0.16 ns around the latency asked, centred 0.02 ns below it:
# over five tree stages of two placements it came out 0.09 ns short to
# 0.07 ns long. The builder is therefore asked for 0.99 ns (0.92 ns and the
# 0.07 ns that the tree stage adds), 0.02 ns above the window's centre.
set sram_advance 0.92
set sram_advance_range {0.9 1.04}

# BIST clock on the SRAM clock branch
# A_BIST_CLK shares A_CLK's net, but the tree builder gave each BIST clock
# pin a leaf of its own, balanced with the registers, so that the A_BIST_*
# pins missed hold by up to 0.76 ns at the slow corner until repair padded
# them. The tree stage takes the pins off the net before the tree is built
# and joins them to their SRAM's A_CLK leaf after the leaves are trimmed.
set sram_bist_clock_joined 1
