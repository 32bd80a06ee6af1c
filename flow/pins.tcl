# Pin placement

set middle_y0 [expr {$row_y(2) + $sram_height}]
set middle_y1 $row_y(3)
set channel_x0 [expr {$trace_x + $sram_width}]
set channel_x1 $state_x
set channel_centre [expr {($channel_x0 + $channel_x1) / 2}]
set east_centre [expr {($east_x + $core_x1) / 2}]

# Put the ingest stream and raw-trace input on the west edge
set_io_pin_constraint -pin_names {in_tdata* in_tuser in_tvalid in_tlast in_tready raw_in_*} \
    -region left:$middle_y0-$middle_y1

# Put the raw-trace output on the east edge
set_io_pin_constraint -pin_names {raw_out_*} -region right:$middle_y0-$middle_y1

# Put the output stream on the north edge above the east column
set_io_pin_constraint -pin_names {out_*} -region top:$east_x-$core_x1

# Put the core clock, reset and scan under the vertical channel
set_io_pin_constraint -pin_names {core_clk} \
    -region bottom:[expr {$channel_centre - 2}]-[expr {$channel_centre + 2}]
set core_test_pins {core_rst_n scan_en test_mode}
for {set chain 0} {$chain < 7} {incr chain} {
    lappend core_test_pins scan_in\[$chain\] scan_out\[$chain\]
}
set_io_pin_constraint -pin_names $core_test_pins -region bottom:$channel_x0-$channel_x1

# Put the fabric clock, reset and scan under the east column
set_io_pin_constraint -pin_names {fabric_clk} \
    -region bottom:[expr {$east_centre - 2}]-[expr {$east_centre + 2}]
set_io_pin_constraint -pin_names {fabric_rst_n scan_in[7] scan_out[7]} \
    -region bottom:[expr {$east_centre - 40}]-[expr {$east_centre + 40}]

place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4}
