// Concrete-HDM top

module hdm (
    // clocks, resets, scan (south)
    input  logic         core_clk,
    input  logic         fabric_clk,
    input  logic         core_rst_n,
    input  logic         fabric_rst_n,
    input  logic         scan_en,
    input  logic         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]   scan_out,

    // ingest stream (west, core_clk)
    input  logic [63:0]  in_tdata,
    input  logic         in_tuser,
    input  logic         in_tvalid,
    input  logic         in_tlast,
    output logic         in_tready,

    // raw-trace bus in (west, core_clk)
    input  logic [127:0] raw_in_data,
    input  logic         raw_in_valid,
    input  logic         raw_in_last,

    // raw-trace bus out (east, core_clk)
    output logic [127:0] raw_out_data,
    output logic         raw_out_valid,
    output logic         raw_out_last,

    // output stream (north, fabric_clk)
    output logic [31:0]  out_tdata,
    output logic         out_tvalid,
    output logic         out_tlast,
    output logic         out_tuser,
    input  logic         out_tready
);

    // Release each reset on its own clock
    logic core_reset_n;
    logic fabric_reset_n;

    hdm_reset_sync core_reset_sync (
        .clock       (core_clk),
        .reset_in_n  (core_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (core_reset_n)
    );

    hdm_reset_sync fabric_reset_sync (
        .clock       (fabric_clk),
        .reset_in_n  (fabric_rst_n),
        .test_mode   (test_mode),
        .reset_out_n (fabric_reset_n)
    );

    // Tie off the scan outputs, since chains are stitched after synthesis
    assign scan_out = 8'd0;

    // Connect the ingest to the trace store and sequencer
    logic             trace_write;
    logic             trace_write_lane;
    logic [8:0]       trace_write_address;
    logic [63:0]      trace_write_data;
    logic             block_ready;
    logic             block_restart;
    logic             block_taken;
    logic             write_pending;
    logic [7:0]       write_type;
    logic [7:0]       write_index;
    logic [23:0]      write_value;
    logic             write_valid;
    logic             write_done;
    logic             status_pending;
    logic [15:0]      status_tag;
    logic [79:0]      status_snapshot;
    logic             status_done;
    logic [15:0]      discarded_blocks;
    logic [10:0]      position_count;
    logic             status_restarted;

    // Connect the memory self-test
    logic             test_pending;
    logic             test_idle;
    logic             test_finished;
    logic             test_done;
    logic             test_clock_on;
    logic             test_clear;
    logic [1:0]       test_store_enable;
    logic [1:0]       test_store_access;
    logic             test_write;
    logic             test_read;
    logic [8:0]       test_address;
    logic             test_data_even;
    logic             test_data_odd;
    logic             test_mask_even;
    logic             test_mask_odd;
    logic [7:0]       test_failed;
    logic [7:0]       test_fail_event;
    logic [16:0]      test_first_failure;

    // Connect the sequencer to the processing units
    logic             stall_next;
    logic             config_write;
    logic [7:0]       config_type;
    logic [7:0]       config_index;
    logic [23:0]      config_value;
    logic             restart;
    logic             block_start;
    logic [1:0]       block_phase;
    logic             newer_field;
    logic             frame_active;
    logic             trace_read;
    logic [8:0]       trace_read_address;
    logic             buffer_load;
    logic [1:0]       buffer_shot;
    logic             buffer_select;
    logic             issue_valid;
    logic [1:0]       issue_shot;
    logic [8:0]       issue_position;
    logic             state_read;
    logic [8:0]       state_read_address;
    logic             state_write_slot;
    logic             state_write;
    logic [8:0]       state_write_address;

    // Connect the sequencer and framer
    logic             frame_begin;
    logic [15:0]      frame_block;
    logic             response_request;
    logic [3:0][31:0] response_words;
    logic [1:0]       response_length;
    logic             response_busy;
    logic             fifo_nearly_full;
    logic [7:0]       cut_frames;

    // Connect the datapath
    logic [1:0][63:0]      trace_read_data;
    logic [11:0]           cosine;
    logic [11:0]           negated_sine;
    logic [13:0]           tap_newer;
    logic [13:0]           tap_older;
    logic [1:0][1:0][63:0] state_read_data;
    logic [1:0][1:0][47:0] state_write_data;
    logic [1:0]            handoff_valid;
    logic [1:0][23:0]      handoff_in_phase;
    logic [1:0][23:0]      handoff_quadrature;
    logic [1:0][15:0]      handoff_phase;
    logic [1:0][9:0]       handoff_position;
    logic                  step_valid;
    logic [15:0]           step_value;
    logic [9:0]            step_position;
    logic                  phase_valid;
    logic [15:0]           phase_value;

    hdm_ingest ingest (
        .core_clk            (core_clk),
        .core_reset_n        (core_reset_n),
        .scan_en             (scan_en),
        .in_tdata            (in_tdata),
        .in_tuser            (in_tuser),
        .in_tvalid           (in_tvalid),
        .in_tlast            (in_tlast),
        .in_tready           (in_tready),
        .trace_write         (trace_write),
        .trace_write_lane    (trace_write_lane),
        .trace_write_address (trace_write_address),
        .trace_write_data    (trace_write_data),
        .block_ready         (block_ready),
        .block_restart       (block_restart),
        .block_taken         (block_taken),
        .write_pending       (write_pending),
        .write_type          (write_type),
        .write_index         (write_index),
        .write_value         (write_value),
        .write_valid         (write_valid),
        .write_done          (write_done),
        .status_pending      (status_pending),
        .status_tag          (status_tag),
        .status_snapshot     (status_snapshot),
        .status_done         (status_done),
        .status_restarted    (status_restarted),
        .test_pending        (test_pending),
        .test_done           (test_done),
        .discarded_blocks    (discarded_blocks),
        .position_count      (position_count)
    );

    hdm_trace_store trace_store (
        .core_clk            (core_clk),
        .core_reset_n        (core_reset_n),
        .scan_en             (scan_en),
        .stall_next          (stall_next),
        .trace_write         (trace_write),
        .trace_write_lane    (trace_write_lane),
        .trace_write_address (trace_write_address),
        .trace_write_data    (trace_write_data),
        .block_taken         (block_taken),
        .trace_read          (trace_read),
        .trace_read_address  (trace_read_address),
        .trace_read_data     (trace_read_data),
        .test_mode           (test_mode),
        .test_clock_on       (test_clock_on),
        .test_clear          (test_clear),
        .test_enable         (test_store_enable[0]),
        .test_access         (test_store_access[0]),
        .test_write          (test_write),
        .test_read           (test_read),
        .test_address        (test_address),
        .test_data_even      (test_data_even),
        .test_data_odd       (test_data_odd),
        .test_mask_even      (test_mask_even),
        .test_mask_odd       (test_mask_odd),
        .test_failed         (test_failed[3:0]),
        .test_fail_event     (test_fail_event[3:0])
    );

    hdm_sequencer sequencer (
        .core_clk            (core_clk),
        .core_reset_n        (core_reset_n),
        .scan_en             (scan_en),
        .stall_next          (stall_next),
        .block_ready         (block_ready),
        .block_restart       (block_restart),
        .block_taken         (block_taken),
        .write_pending       (write_pending),
        .write_type          (write_type),
        .write_index         (write_index),
        .write_value         (write_value),
        .write_valid         (write_valid),
        .write_done          (write_done),
        .status_pending      (status_pending),
        .status_tag          (status_tag),
        .status_snapshot     (status_snapshot),
        .status_done         (status_done),
        .status_restarted    (status_restarted),
        .discarded_blocks    (discarded_blocks),
        .position_count      (position_count),
        .test_idle           (test_idle),
        .test_finished       (test_finished),
        .test_done           (test_done),
        .test_failed         (test_failed),
        .test_first_failure  (test_first_failure),
        .fifo_nearly_full    (fifo_nearly_full),
        .frame_begin         (frame_begin),
        .frame_block         (frame_block),
        .response_request    (response_request),
        .response_words      (response_words),
        .response_length     (response_length),
        .response_busy       (response_busy),
        .cut_frames          (cut_frames),
        .config_write        (config_write),
        .config_type         (config_type),
        .config_index        (config_index),
        .config_value        (config_value),
        .restart             (restart),
        .block_start         (block_start),
        .block_phase         (block_phase),
        .newer_field         (newer_field),
        .frame_active        (frame_active),
        .trace_read          (trace_read),
        .trace_read_address  (trace_read_address),
        .buffer_load         (buffer_load),
        .buffer_shot         (buffer_shot),
        .buffer_select       (buffer_select),
        .issue_valid         (issue_valid),
        .issue_shot          (issue_shot),
        .issue_position      (issue_position),
        .state_read          (state_read),
        .state_read_address  (state_read_address),
        .state_write_slot    (state_write_slot),
        .state_write         (state_write),
        .state_write_address (state_write_address)
    );

    hdm_broadcast broadcast (
        .core_clk     (core_clk),
        .core_reset_n (core_reset_n),
        .scan_en      (scan_en),
        .stall_next   (stall_next),
        .config_write (config_write),
        .config_type  (config_type),
        .config_index (config_index),
        .config_value (config_value),
        .restart      (restart),
        .block_start  (block_start),
        .block_phase  (block_phase),
        .issue_shot   (issue_shot),
        .cosine       (cosine),
        .negated_sine (negated_sine),
        .tap_newer    (tap_newer),
        .tap_older    (tap_older)
    );

    for (genvar lane = 0; lane < 2; lane++) begin : lanes
        hdm_lane #(
            .LANE (1'(lane))
        ) lane_unit (
            .core_clk           (core_clk),
            .core_reset_n       (core_reset_n),
            .scan_en            (scan_en),
            .stall_next         (stall_next),
            .block_phase        (block_phase),
            .newer_field        (newer_field),
            .buffer_load        (buffer_load),
            .buffer_shot        (buffer_shot),
            .buffer_select      (buffer_select),
            .trace_read_data    (trace_read_data[lane]),
            .issue_valid        (issue_valid),
            .issue_shot         (issue_shot),
            .issue_position     (issue_position),
            .cosine             (cosine),
            .negated_sine       (negated_sine),
            .tap_newer          (tap_newer),
            .tap_older          (tap_older),
            .state_read_data    (state_read_data[lane]),
            .state_write_data   (state_write_data[lane]),
            .handoff_valid      (handoff_valid[lane]),
            .handoff_in_phase   (handoff_in_phase[lane]),
            .handoff_quadrature (handoff_quadrature[lane]),
            .handoff_phase      (handoff_phase[lane]),
            .handoff_position   (handoff_position[lane])
        );
    end

    hdm_state_store state_store (
        .core_clk            (core_clk),
        .core_reset_n        (core_reset_n),
        .scan_en             (scan_en),
        .stall_next          (stall_next),
        .block_phase         (block_phase),
        .newer_field         (newer_field),
        .state_read          (state_read),
        .state_read_address  (state_read_address),
        .state_write_slot    (state_write_slot),
        .state_write         (state_write),
        .state_write_address (state_write_address),
        .state_write_data    (state_write_data),
        .state_read_data     (state_read_data),
        .phase_valid         (phase_valid),
        .phase_value         (phase_value),
        .phase_position      (step_position),
        .test_mode           (test_mode),
        .test_clock_on       (test_clock_on),
        .test_clear          (test_clear),
        .test_enable         (test_store_enable[1]),
        .test_access         (test_store_access[1]),
        .test_write          (test_write),
        .test_read           (test_read),
        .test_address        (test_address),
        .test_data_even      (test_data_even),
        .test_data_odd       (test_data_odd),
        .test_mask_even      (test_mask_even),
        .test_mask_odd       (test_mask_odd),
        .test_failed         (test_failed[7:4]),
        .test_fail_event     (test_fail_event[7:4])
    );

    // Memory self-test controller, beside the sequencer
    hdm_memtest memtest (
        .core_clk        (core_clk),
        .core_reset_n    (core_reset_n),
        .scan_en         (scan_en),
        .test_pending    (test_pending),
        .test_idle       (test_idle),
        .test_done       (test_done),
        .test_finished   (test_finished),
        .collar_clock_on (test_clock_on),
        .clear           (test_clear),
        .store_enable    (test_store_enable),
        .store_access    (test_store_access),
        .write           (test_write),
        .read            (test_read),
        .address         (test_address),
        .data_even       (test_data_even),
        .data_odd        (test_data_odd),
        .mask_even       (test_mask_even),
        .mask_odd        (test_mask_odd),
        .fail_event      (test_fail_event),
        .first_failure   (test_first_failure)
    );

    hdm_arctan arctan (
        .core_clk           (core_clk),
        .core_reset_n       (core_reset_n),
        .scan_en            (scan_en),
        .stall_next         (stall_next),
        .frame_active       (frame_active),
        .handoff_valid      (handoff_valid),
        .handoff_in_phase   (handoff_in_phase),
        .handoff_quadrature (handoff_quadrature),
        .handoff_phase      (handoff_phase),
        .handoff_position   (handoff_position),
        .step_valid         (step_valid),
        .step_value         (step_value),
        .step_position      (step_position),
        .phase_valid        (phase_valid),
        .phase_value        (phase_value)
    );

    hdm_framer framer (
        .core_clk         (core_clk),
        .core_reset_n     (core_reset_n),
        .fabric_clk       (fabric_clk),
        .fabric_reset_n   (fabric_reset_n),
        .scan_en          (scan_en),
        .stall_next       (stall_next),
        .step_valid       (step_valid),
        .step_value       (step_value),
        .step_position    (step_position),
        .frame_begin      (frame_begin),
        .frame_block      (frame_block),
        .response_request (response_request),
        .response_words   (response_words),
        .response_length  (response_length),
        .response_busy    (response_busy),
        .position_count   (position_count),
        .fifo_nearly_full (fifo_nearly_full),
        .cut_frames       (cut_frames),
        .out_tdata        (out_tdata),
        .out_tvalid       (out_tvalid),
        .out_tlast        (out_tlast),
        .out_tuser        (out_tuser),
        .out_tready       (out_tready)
    );

    hdm_raw_pipe raw_pipe (
        .core_clk      (core_clk),
        .core_reset_n  (core_reset_n),
        .raw_in_data   (raw_in_data),
        .raw_in_valid  (raw_in_valid),
        .raw_in_last   (raw_in_last),
        .raw_out_data  (raw_out_data),
        .raw_out_valid (raw_out_valid),
        .raw_out_last  (raw_out_last)
    );

    // Spare cells
    // Clusters of spare cells lie on a grid over the standard-cell area, in
    // the order of their places in the layout settings. The flops of each
    // group of neighbouring clusters share a spare clock gate, held shut by
    // an enable register. A group takes its clock from core_clk in the
    // ingest, the raw-trace pipe and the never-stalled control, from
    // fabric_clk on the framer's fabric side, and from a spare stall gate in
    // each processing region, so that a spare flop taken into use there
    // stalls with its neighbours.
    localparam int SPARE_CLUSTERS = 57;
    localparam int SPARE_GROUPS = 19;
    localparam int SPARE_REGIONS = 5;

    // Group of each cluster
    localparam int SPARE_GROUP [SPARE_CLUSTERS] = '{
        0, 0, 0,
        1, 1, 1, 1,
        2, 2, 2,
        3, 3, 3,
        4, 4, 4, 4, 4,
        5, 5, 5,
        6, 6, 6,
        7, 7, 7,
        8, 8,
        9, 9, 9,
        10, 10, 10, 10, 10,
        11, 11, 11,
        12, 12,
        13, 13, 13, 13,
        14, 14,
        15, 15, 15, 15,
        16, 16,
        17,
        18, 18
    };

    // Cluster that holds each group's gate
    localparam int SPARE_GATE_CLUSTER [SPARE_GROUPS] = '{
        1, 5, 9, 11, 15, 19, 21, 25, 27, 30, 34, 38, 40, 43, 46, 50, 52, 54, 55
    };

    // Parent clock of each group
    // 0 is core_clk, 1 is fabric_clk and 2 + r the spare stall gate of
    // region r: lane 0, the arctangent, the broadcast unit, lane 1, and the
    // sequencer with the framer's core side.
    localparam int SPARE_PARENT [SPARE_GROUPS] = '{
        2, 2, 2, 2, 3, 3, 3, 4, 4, 5, 5, 5, 5, 6, 0, 0, 0, 0, 1
    };

    // Copy the stall for each processing region's spares
    logic [SPARE_REGIONS-1:0] spare_stall;

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            spare_stall <= '1;
        end else begin
            spare_stall <= {SPARE_REGIONS{stall_next}};
        end
    end

    logic [SPARE_REGIONS-1:0] spare_stalled_clock;

    for (genvar region = 0; region < SPARE_REGIONS; region++) begin : spare_region
        hdm_clock_gate stall_gate (
            .clock       (core_clk),
            .enable      (~spare_stall[region]),
            .test_enable (scan_en),
            .gated_clock (spare_stalled_clock[region])
        );
    end

    // Place the clusters
    logic [SPARE_GROUPS-1:0] spare_group_clock;

    for (genvar cluster = 0; cluster < SPARE_CLUSTERS; cluster++) begin : spare_clusters
        localparam int GROUP = SPARE_GROUP[cluster];
        localparam int PARENT = SPARE_PARENT[GROUP];
        localparam bit GATE = SPARE_GATE_CLUSTER[GROUP] == cluster;

        logic parent_clock;
        logic reset_n;
        logic gated_clock;

        if (PARENT == 0) begin : core_parent
            assign parent_clock = core_clk;
            assign reset_n = core_reset_n;
        end else if (PARENT == 1) begin : fabric_parent
            assign parent_clock = fabric_clk;
            assign reset_n = fabric_reset_n;
        end else begin : stalled_parent
            assign parent_clock = spare_stalled_clock[PARENT - 2];
            assign reset_n = core_reset_n;
        end

        hdm_spare #(
            .GATE (GATE)
        ) cluster_cells (
            .parent_clock (parent_clock),
            .spare_clock  (spare_group_clock[GROUP]),
            .reset_n      (reset_n),
            .scan_enable  (scan_en),
            .gated_clock  (gated_clock)
        );

        if (GATE) begin : group_clock
            assign spare_group_clock[GROUP] = gated_clock;
        end
    end

endmodule
