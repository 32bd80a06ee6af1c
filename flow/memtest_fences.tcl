# Self-test fences

# The floorplan sources this after the scan swap, which builds the flops
# anew, and lends it its SRAM slots, pin halo and snapping. The placer keeps
# every other cell out of a fenced box, so rows are left free between the
# pin halo and each collar's box for the SRAM diodes and the functional
# drivers of the pins.
lassign $collar_fence collar_west collar_east collar_free_rows collar_rows

# Access registers of a collar, by their names below the collar
set collar_members {
    gate.gate
    bist_enable bist_access bist_write bist_read
    bist_address[0] bist_address[1] bist_address[2] bist_address[3] bist_address[4]
    bist_address[5] bist_address[6] bist_address[7] bist_address[8]
    bit_even bit_odd mask_bit_even mask_bit_odd
}

# Collar cells by their unescaped names
set collar_cells [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    regsub {\$_DFF_\w+$} $name {} name
    if {[regexp {^(.*)\.collar\.(.*)$} $name -> prefix member]} {
        dict set collar_cells $prefix $member $inst
    }
}

# Fence each collar in front of its SRAM's control pins
# A collar is numbered as its SRAM's bit in the response.
foreach {name row store orientation} $sram_slots {
    set unescaped [string map {\\ {}} $name]
    if {![regexp {^(.*)\.sram\.memory$} $unescaped -> prefix]} {
        error "memtest fences: SRAM $name has no collar"
    }
    regexp {lane_column\[(\d)\]\.\w+_row\[(\d)\]} $prefix -> lane half
    set number [expr {($store eq "state" ? 4 : 0) + 2 * $lane + $half}]

    set box [[$block findInst $name] getBBox]
    set macro_x0 [expr {[$box xMin] / double($dbu)}]
    set x0 [snap_site [expr {$macro_x0 + $collar_west}]]
    set x1 [snap_site [expr {$macro_x0 + $collar_east}]]
    if {$orientation eq "MX"} {
        set edge [expr {[$box yMax] / double($dbu)}]
        set first [expr {$core_y0 + ceil(($edge + $pin_halo - $core_y0) / $row_height - 1e-6) * $row_height}]
        set y0 [expr {$first + $collar_free_rows * $row_height}]
        set y1 [expr {$y0 + $collar_rows * $row_height}]
    } else {
        set edge [expr {[$box yMin] / double($dbu)}]
        set first [expr {$core_y0 + floor(($edge - $pin_halo - $core_y0) / $row_height + 1e-6) * $row_height}]
        set y1 [expr {$first - $collar_free_rows * $row_height}]
        set y0 [expr {$y1 - $collar_rows * $row_height}]
    }

    set region [odb::dbRegion_create $block collar_$number]
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region collar_$number]
    set missing {}
    foreach member $collar_members {
        if {[dict exists $collar_cells $prefix $member]} {
            $group addInst [dict get $collar_cells $prefix $member]
        } else {
            lappend missing $member
        }
    }
    if {[llength $missing]} {
        error "memtest fences: $prefix.collar lacks [join $missing {, }]"
    }
    puts [format "memtest fences: collar %d of %s, %d cells in x %.2f to %.2f um, y %.2f to %.2f um" \
        $number $prefix [llength $collar_members] $x0 $x1 $y0 $y1]
}

# Fence the controller's registers, where the configuration gives a box
if {[info exists controller_fence]} {
    lassign $controller_fence x0 y0 x1 y1
    set x0 [snap_site $x0]
    set y0 [snap_row $y0]
    set x1 [snap_site $x1]
    set y1 [snap_row $y1]
    set region [odb::dbRegion_create $block controller]
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region controller]
    set count 0
    foreach inst [$block getInsts] {
        if {[string match memtest.* [$inst getName]]} {
            $group addInst $inst
            incr count
        }
    }
    if {!$count} {
        error "memtest fences: no controller register found"
    }
    puts [format "memtest fences: %d controller cells in x %.2f to %.2f um, y %.2f to %.2f um" \
        $count $x0 $x1 $y0 $y1]
}
