// Schedule checker binds

bind hdm hdm_schedule_rules schedule_rules (
    .core_clk            (core_clk),
    .core_reset_n        (core_reset_n),
    .fabric_reset_n      (fabric_reset_n),
    .stall_next          (stall_next),
    .trace_write         (trace_write),
    .trace_write_lane    (trace_write_lane),
    .trace_write_address (trace_write_address),
    .block_taken         (block_taken),
    .trace_read          (trace_read),
    .trace_read_address  (trace_read_address),
    .state_read          (state_read),
    .state_read_address  (state_read_address),
    .state_write_slot    (state_write_slot),
    .state_write         (state_write),
    .block_phase         (block_phase),
    .newer_field         (newer_field)
);

bind sg13g2_slgcp_1 hdm_gate_rules gate_rules (
    .clock         (CLK),
    .enable        (GATE),
    .test_enable   (SCE),
    .gated_clock   (GCLK),
    .block_scan_en (hdm.scan_en)
);

bind hdm hdm_schedule_mutants schedule_mutants ();
