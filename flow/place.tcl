# Placement

source flow/config.tcl
set start_def $flow_dir/floorplan.def

# Read the design and keep the messages for the checks
tee -variable setup_messages {source flow/setup.tcl}
source flow/scan.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
hold_scan_nets 1

# Place globally
global_placement {*}$placement_options
write_def $flow_dir/global_place.def

# Stitch the chains and buffer the shift enable
release_spare_cells all
stitch_scan_chains
buffer_scan_enable
hold_spare_clusters

# Buffer every port
# Ports under case analysis are passed over by buffer_ports, so test_mode gets
# its buffer by hand. The scan_en port already drives only its tree.
buffer_ports -buffer_cell sg13g2_buf_4
insert_buffer -net test_mode -buffer_cell sg13g2_buf_4 \
    -buffer_name test_mode_buffer -net_name test_mode_buffered
hold_port_buffers

# Join the supply pins of the new cells
# The connection rules of the floorplan do not travel in DEF, and the scan
# enable buffers are made in the database, where no rule reaches them.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Repair slew, load and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# Time the placement at the slow corner
# The clocks are still ideal, so the SRAM clock advance of the tree is not
# counted yet.
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
    > $flow_dir/place_setup.rpt
foreach clock {core_clk fabric_clk} {
    set path [find_timing_paths -path_group $clock -path_delay max -group_path_count 1]
    puts [format "place: %s worst setup slack %.3f ns" $clock [get_property $path slack]]
}
report_tns -digits 3

# Save the stage
write_def $flow_dir/place.def
write_db $flow_dir/place.odb
write_verilog $flow_dir/place.v
puts "place: wrote $flow_dir/place.def"

source flow/checks.tcl
