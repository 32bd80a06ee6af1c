# Concrete-HDM functional mode, 140 MHz grade

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name core_clk -period 7.142 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Fabric clock
create_clock -name fabric_clk -period 10.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.30 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fabric_clk]

# Test controls
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use in functional operation.
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Ingest stream
set core_io [at_mean_arrival core_clk]
set_input_delay {*}$core_io -max 3.3 [get_ports {in_tdata[*] in_tuser in_tvalid in_tlast}]
set_input_delay {*}$core_io -min 0.0 [get_ports {in_tdata[*] in_tuser in_tvalid in_tlast}]
set_output_delay {*}$core_io -max 3.3 [get_ports in_tready]
set_output_delay {*}$core_io -min 0.0 [get_ports in_tready]

# Raw-trace bus
set_input_delay {*}$core_io -max 4.6 [get_ports {raw_in_data[*] raw_in_valid raw_in_last}]
set_input_delay {*}$core_io -min 0.0 [get_ports {raw_in_data[*] raw_in_valid raw_in_last}]
set_output_delay {*}$core_io -max 4.6 [get_ports {raw_out_data[*] raw_out_valid raw_out_last}]
set_output_delay {*}$core_io -min 0.0 [get_ports {raw_out_data[*] raw_out_valid raw_out_last}]

# Output stream
set fabric_io [at_mean_arrival fabric_clk]
set_input_delay {*}$fabric_io -max 4.5 [get_ports out_tready]
set_input_delay {*}$fabric_io -min 0.0 [get_ports out_tready]
set_output_delay {*}$fabric_io -max 4.5 [get_ports {out_tdata[*] out_tvalid out_tlast out_tuser}]
set_output_delay {*}$fabric_io -min 0.0 [get_ports {out_tdata[*] out_tvalid out_tlast out_tuser}]

# Scan ports
# Chains 0 to 6 shift on the core clock and chain 7 on the fabric clock. The
# chain ends still reach the ports here, so they get a quarter of the period.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_io -max 1.785 $core_scan_in
set_input_delay {*}$core_io -min 0.0 $core_scan_in
set_output_delay {*}$core_io -max 1.785 $core_scan_out
set_output_delay {*}$core_io -min 0.0 $core_scan_out
set_input_delay {*}$fabric_io -max 2.5 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_io -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_io -max 2.5 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_io -min 0.0 [get_ports {scan_out[7]}]

# Resets
# Both resets assert asynchronously and are released through a synchronizer in
# their own domain, so their paths get a bound and no hold check.
set_max_delay -ignore_clock_latency 5.0 -from [get_ports {core_rst_n fabric_rst_n}]
# Release is resynchronized, so removal is not a timing requirement of the pin.
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# Crossings between the clocks
# The clocks are asynchronous. Every crossing goes through a synchronizer or is a
# FIFO word held until its Gray pointer has been synchronized, so each path is
# bounded to one core period to keep the pointer bits in step.
set_max_delay -ignore_clock_latency 7.142 -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Same bound in the other direction for the read pointer and the clears.
set_max_delay -ignore_clock_latency 7.142 -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Synchronizers take care of hold across the crossing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Same for the crossings into the core clock.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
