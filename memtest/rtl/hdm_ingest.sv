// Ingest parser and corner-turn writer

module hdm_ingest (
    input  logic         core_clk,
    input  logic         core_reset_n,
    input  logic         scan_en,

    // ingest stream
    input  logic [63:0]  in_tdata,
    input  logic         in_tuser,
    input  logic         in_tvalid,
    input  logic         in_tlast,
    output logic         in_tready,

    // trace store
    output logic         trace_write,
    output logic         trace_write_lane,
    output logic [8:0]   trace_write_address,
    output logic [63:0]  trace_write_data,

    // blocks
    output logic         block_ready,
    output logic         block_restart,
    input  logic         block_taken,

    // configuration write
    output logic         write_pending,
    output logic [7:0]   write_type,
    output logic [7:0]   write_index,
    output logic [23:0]  write_value,
    output logic         write_valid,
    input  logic         write_done,

    // status read
    output logic         status_pending,
    output logic [15:0]  status_tag,
    output logic [79:0]  status_snapshot,
    input  logic         status_done,
    output logic         status_restarted,

    // memory test
    output logic         test_pending,
    input  logic         test_done,

    output logic [15:0]  discarded_blocks,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [10:0]  position_count
    /* verilator lint_on UNUSEDSIGNAL */
);

    localparam logic [7:0] TYPE_SHOT = 8'h01;
    localparam logic [7:0] TYPE_STEP = 8'h02;
    localparam logic [7:0] TYPE_TAP = 8'h03;
    localparam logic [7:0] TYPE_COUNT = 8'h04;
    localparam logic [7:0] TYPE_STATUS = 8'h05;
    localparam logic [7:0] TYPE_TEST = 8'h06;

    // Parser state
    logic        in_samples;
    logic [7:0]  beat_index;
    logic [1:0]  shot_index;
    logic [7:0]  last_beat;
    logic        restart_due;
    logic        write_held;
    logic        status_held;
    logic        test_held;

    // Counters
    logic [15:0] malformed_packets;
    logic [15:0] discarded_beats;
    logic [7:0]  invalid_writes;
    logic [15:0] complete_blocks;

    // Decode the beat
    logic        accept;
    logic [7:0]  packet_type;
    logic        header;
    logic        sample;
    logic        final_beat;
    logic        cut;
    logic        shot_header;
    logic        single_type;
    logic        write_type_known;
    logic        write_header;
    logic        status_header;
    logic        test_header;
    logic        malformed;
    logic        dropped_beat;
    logic        value_valid;
    logic [15:0] count_value;
    logic        count_valid;

    assign accept = in_tvalid & in_tready;
    assign packet_type = in_tdata[63:56];
    assign header = accept & in_tuser;
    assign sample = accept & in_samples & ~in_tuser;
    assign final_beat = beat_index == last_beat;
    assign cut = header & in_samples;
    assign dropped_beat = accept & ~in_samples & ~in_tuser;

    assign write_type_known = (packet_type == TYPE_STEP) | (packet_type == TYPE_TAP) | (packet_type == TYPE_COUNT);
    assign single_type = write_type_known | (packet_type == TYPE_STATUS) | (packet_type == TYPE_TEST);
    assign shot_header = header & (packet_type == TYPE_SHOT);
    assign write_header = header & write_type_known & in_tlast;
    assign status_header = header & (packet_type == TYPE_STATUS) & in_tlast;
    assign test_header = header & (packet_type == TYPE_TEST) & in_tlast;
    assign malformed = header & ~(packet_type == TYPE_SHOT) & ~(single_type & in_tlast);

    // Check the written value
    assign count_value = in_tdata[15:0];
    assign count_valid = (count_value[2:0] == 3'd0) & (count_value != 16'd0) & (count_value <= 16'd1024);

    always_comb begin
        case (packet_type)
            TYPE_TAP: value_valid = in_tdata[55:48] < 8'd32;
            TYPE_COUNT: value_valid = count_valid;
            default: value_valid = 1'b1;
        endcase
    end

    // Judge the shot packet
    logic shot_end;
    logic empty_shot;
    logic short_shot;
    logic long_shot;
    logic partial_block;
    logic discard_block;
    logic discard_twice;
    logic block_complete;

    assign shot_end = sample & final_beat & in_tlast;
    assign empty_shot = shot_header & in_tlast;
    assign short_shot = cut | empty_shot | (sample & ~final_beat & in_tlast);
    assign long_shot = sample & final_beat & ~in_tlast;
    assign partial_block = (write_header | test_header) & (shot_index != 2'd0);
    assign discard_block = short_shot | long_shot | partial_block;
    assign discard_twice = cut & empty_shot;
    assign block_complete = shot_end & (shot_index == 2'd3);

    // Update the counters
    logic [15:0] discarded_blocks_next;
    logic [15:0] malformed_packets_next;
    logic [15:0] discarded_beats_next;
    logic [7:0]  invalid_writes_next;
    logic [15:0] complete_blocks_next;

    // A shot header without samples that cuts a shot discards two blocks
    assign discarded_blocks_next = discarded_blocks + {14'd0, discard_twice, discard_block & ~discard_twice};
    assign malformed_packets_next = malformed_packets + {15'd0, malformed};
    assign discarded_beats_next = discarded_beats + {15'd0, dropped_beat};
    assign invalid_writes_next = invalid_writes + {7'd0, write_header & ~value_valid};
    assign complete_blocks_next = complete_blocks + {15'd0, block_complete};

    // Hold pending packets
    logic status_accepted;
    logic status_busy;
    logic block_ready_next;
    logic write_pending_next;
    logic write_held_next;
    logic status_held_next;
    logic status_start;
    logic test_held_next;
    logic test_pending_next;

    assign status_busy = status_pending | status_accepted;
    assign block_ready_next = block_complete | (block_ready & ~block_taken);
    assign write_held_next = (write_held | write_header) & status_busy;
    assign write_pending_next = (write_pending & ~write_done) | ((write_held | write_header) & ~status_busy);
    assign status_held_next = (status_held | status_header) & status_busy;
    assign status_start = (status_held | status_header) & ~status_busy;
    assign test_held_next = (test_held | test_header) & status_busy;
    assign test_pending_next = (test_pending & ~test_done) | ((test_held | test_header) & ~status_busy);

    // Advance the parser
    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            in_tready <= 1'b0;
            in_samples <= 1'b0;
            beat_index <= 8'd0;
            shot_index <= 2'd0;
            last_beat <= 8'd255;
            restart_due <= 1'b0;
        end else begin
            in_tready <= ~(block_ready_next | write_pending_next | write_held_next | status_held_next |
                           test_pending_next | test_held_next);
            last_beat <= 8'(position_count[10:2] - 9'd1);

            // Follow the packet
            if (shot_header & ~in_tlast) begin
                in_samples <= 1'b1;
                beat_index <= 8'd0;
            end else if (header | short_shot | long_shot | shot_end) begin
                in_samples <= 1'b0;
            end else if (sample) begin
                beat_index <= beat_index + 8'd1;
            end

            // Count shots in the block
            if (discard_block) begin
                shot_index <= 2'd0;
            end else if (shot_end) begin
                shot_index <= shot_index + 2'd1;
            end

            // Restart after a discarded block, unless a valid write or a memory
            // test restarts first
            if ((write_header & value_valid) | test_header) begin
                restart_due <= 1'b0;
            end else if (discard_block) begin
                restart_due <= 1'b1;
            end else if (block_complete) begin
                restart_due <= 1'b0;
            end
        end
    end

    // Keep the status counters, each on a clock that runs only when it counts
    logic [4:0] counter_step;
    logic [4:0] counter_clock;

    assign counter_step = {block_complete, write_header & ~value_valid, dropped_beat, malformed,
                           discard_block | discard_twice};

    for (genvar index = 0; index < 5; index++) begin : counter_gate
        hdm_clock_gate gate (
            .clock       (core_clk),
            .enable      (counter_step[index]),
            .test_enable (scan_en),
            .gated_clock (counter_clock[index])
        );
    end

    always_ff @(posedge counter_clock[0] or negedge core_reset_n) begin
        if (!core_reset_n) begin
            discarded_blocks <= 16'd0;
        end else begin
            discarded_blocks <= discarded_blocks_next;
        end
    end

    always_ff @(posedge counter_clock[1] or negedge core_reset_n) begin
        if (!core_reset_n) begin
            malformed_packets <= 16'd0;
        end else begin
            malformed_packets <= malformed_packets_next;
        end
    end

    always_ff @(posedge counter_clock[2] or negedge core_reset_n) begin
        if (!core_reset_n) begin
            discarded_beats <= 16'd0;
        end else begin
            discarded_beats <= discarded_beats_next;
        end
    end

    always_ff @(posedge counter_clock[3] or negedge core_reset_n) begin
        if (!core_reset_n) begin
            invalid_writes <= 8'd0;
        end else begin
            invalid_writes <= invalid_writes_next;
        end
    end

    always_ff @(posedge counter_clock[4] or negedge core_reset_n) begin
        if (!core_reset_n) begin
            complete_blocks <= 16'd0;
        end else begin
            complete_blocks <= complete_blocks_next;
        end
    end

    // Offer the block
    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            block_ready <= 1'b0;
            block_restart <= 1'b0;
        end else begin
            block_ready <= block_ready_next;
            if (block_complete) begin
                block_restart <= restart_due;
            end
        end
    end

    // Hold the configuration write, its fields on a clock that runs only
    // for a write header
    logic write_clock;

    hdm_clock_gate write_gate (
        .clock       (core_clk),
        .enable      (write_header),
        .test_enable (scan_en),
        .gated_clock (write_clock)
    );

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            write_pending <= 1'b0;
            write_held <= 1'b0;
        end else begin
            write_pending <= write_pending_next;
            write_held <= write_held_next;
        end
    end

    // Hold the memory test until its response has entered the FIFO
    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            test_pending <= 1'b0;
            test_held <= 1'b0;
        end else begin
            test_pending <= test_pending_next;
            test_held <= test_held_next;
        end
    end

    always_ff @(posedge write_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            write_type <= 8'd0;
            write_index <= 8'd0;
            write_value <= 24'd0;
            write_valid <= 1'b0;
        end else begin
            write_type <= packet_type;
            write_index <= in_tdata[55:48];
            write_value <= in_tdata[23:0];
            write_valid <= value_valid;
        end
    end

    // Take the status snapshot one cycle after the header. The counters then hold
    // the header beat's own effect and nothing later.
    logic snapshot_clock;

    hdm_clock_gate snapshot_gate (
        .clock       (core_clk),
        .enable      (status_accepted),
        .test_enable (scan_en),
        .gated_clock (snapshot_clock)
    );

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            status_accepted <= 1'b0;
            status_pending <= 1'b0;
            status_held <= 1'b0;
        end else begin
            status_accepted <= status_start;
            status_pending <= (status_pending & ~status_done) | status_accepted;
            status_held <= status_held_next;
        end
    end

    always_ff @(posedge snapshot_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            status_tag <= 16'd0;
            status_snapshot <= 80'd0;
        end else begin
            status_tag <= complete_blocks;
            status_snapshot[79:64] <= discarded_blocks;
            status_snapshot[63:48] <= malformed_packets;
            status_snapshot[47:32] <= discarded_beats;
            status_snapshot[31:24] <= invalid_writes;
            status_snapshot[23:16] <= 8'd0;
            status_snapshot[15:0] <= complete_blocks;
        end
    end

    // Keep the restart flag
    // A restart is a valid write's header, a memory test's header or the last
    // beat of a block that the parser marks as a restart. The core reset sets
    // the flag. The read takes the flag and clears it in the cycle in which
    // the counters are taken, and a restart in that cycle wins and counts for
    // the next read.
    logic restart_event;
    logic restart_live;
    logic restart_snapshot;

    assign restart_event = (write_header & value_valid) | test_header | (block_complete & restart_due);

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            restart_live <= 1'b1;
            restart_snapshot <= 1'b1;
        end else begin
            restart_live <= restart_event | (restart_live & ~status_accepted);
            if (status_accepted) begin
                restart_snapshot <= restart_live;
            end
        end
    end

    assign status_restarted = restart_snapshot;

    // Write beat k of shot s to lane k mod 2 at 128 s + floor(k/2)
    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            trace_write <= 1'b0;
        end else begin
            trace_write <= sample;
        end
    end

    // Clock the beat's address and data only for a sample
    logic sample_clock;

    hdm_clock_gate sample_gate (
        .clock       (core_clk),
        .enable      (sample),
        .test_enable (scan_en),
        .gated_clock (sample_clock)
    );

    always_ff @(posedge sample_clock) begin
        trace_write_lane <= beat_index[0];
        trace_write_address <= {shot_index, beat_index[7:1]};
        trace_write_data <= in_tdata;
    end

endmodule
