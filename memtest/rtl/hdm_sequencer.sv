// Block sequencer

module hdm_sequencer (
    input  logic             core_clk,
    input  logic             core_reset_n,
    input  logic             scan_en,
    output logic             stall_next,

    // blocks from the ingest
    input  logic             block_ready,
    input  logic             block_restart,
    output logic             block_taken,

    // configuration write
    input  logic             write_pending,
    input  logic [7:0]       write_type,
    input  logic [7:0]       write_index,
    input  logic [23:0]      write_value,
    input  logic             write_valid,
    output logic             write_done,

    // status read
    input  logic             status_pending,
    input  logic [15:0]      status_tag,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [79:0]      status_snapshot,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic             status_done,
    input  logic             status_restarted,
    input  logic [15:0]      discarded_blocks,
    output logic [10:0]      position_count,

    // memory test
    output logic             test_idle,
    input  logic             test_finished,
    output logic             test_done,
    input  logic [7:0]       test_failed,
    input  logic [16:0]      test_first_failure,

    // framer
    input  logic             fifo_nearly_full,
    output logic             frame_begin,
    output logic [15:0]      frame_block,
    output logic             response_request,
    output logic [3:0][31:0] response_words,
    output logic [1:0]       response_length,
    input  logic             response_busy,
    input  logic [7:0]       cut_frames,

    // broadcast
    output logic             config_write,
    output logic [7:0]       config_type,
    output logic [7:0]       config_index,
    output logic [23:0]      config_value,
    output logic             restart,
    output logic             block_start,

    // block settings
    output logic [1:0]       block_phase,
    output logic             newer_field,
    output logic             frame_active,

    // trace reads
    output logic             trace_read,
    output logic [8:0]       trace_read_address,

    // lane schedule
    output logic             buffer_load,
    output logic [1:0]       buffer_shot,
    output logic             buffer_select,
    output logic             issue_valid,
    output logic [1:0]       issue_shot,
    output logic [8:0]       issue_position,

    // state schedule
    output logic             state_read,
    output logic [8:0]       state_read_address,
    output logic             state_write_slot,
    output logic             state_write,
    output logic [8:0]       state_write_address
);

    localparam logic [7:0] TYPE_STEP = 8'h02;
    localparam logic [7:0] TYPE_TAP = 8'h03;
    localparam logic [7:0] TYPE_COUNT = 8'h04;
    localparam logic [7:0] INTERFACE_REVISION = 8'd2;

    // Start the tick at 10, so that the reads of the first group fall in ticks
    // 10 to 13 as those of every later group do in the round before it.
    localparam logic [11:0] FIRST_TICK = 12'd10;
    localparam logic [11:0] ISSUE_TICK = 12'd16;
    localparam logic [11:0] WRITE_TICK = 12'd26;

    // End the block at tick 2N + 40, the tick of the last phase write-back.
    // The idle stall that follows must not freeze the framer before it has
    // written the frame's last beat, two ticks after the last step at 2N + 35.
    localparam logic [11:0] DRAIN_TICKS = 12'd40;

    // Copy the stall
    logic stall;
    logic gated_clock;

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            stall <= 1'b1;
        end else begin
            stall <= stall_next;
        end
    end

    hdm_clock_gate gate (
        .clock       (core_clk),
        .enable      (~stall),
        .test_enable (scan_en),
        .gated_clock (gated_clock)
    );

    // Track jobs and blocks
    logic        running;
    logic        responding;
    logic        response_status;
    logic        response_test;
    logic [11:0] tick;
    logic [15:0] block_counter;
    logic [15:0] block_number;
    logic [1:0]  completed_windows;
    logic [15:0] processed_blocks;
    logic        taken;

    // Choose the next job
    logic idle;
    logic status_due;
    logic take_block;
    logic apply_write;
    logic apply_test;

    assign idle = ~running & ~responding;
    assign status_due = idle & status_pending & (processed_blocks == status_tag);
    assign take_block = idle & ~status_due & block_ready;
    assign apply_write = idle & ~status_due & ~block_ready & write_pending;
    assign apply_test = idle & ~status_due & ~block_ready & ~write_pending & test_finished;

    // A finished memory test excludes the idle term, as a pending write or
    // status read does, so that its response and restart go through. The
    // term is 0 while the test runs.
    assign stall_next = fifo_nearly_full | (idle & ~block_ready & ~write_pending & ~status_pending & ~test_finished);

    // The memory test may start once the processing side is idle and stalled
    // with no block waiting
    assign test_idle = stall & idle & ~block_ready;

    // Number the new block
    logic [15:0] next_block;
    logic [1:0]  windows_before;
    logic        output_block;

    assign next_block = block_restart ? 16'd0 : block_counter;
    assign windows_before = block_restart ? 2'd0 : completed_windows;
    assign output_block = (next_block[1:0] == 2'd3) & (windows_before == 2'd2);

    // Decode the schedule
    logic [11:0] block_ticks;
    logic [11:0] issue_tick;
    logic [11:0] write_tick;
    logic        round_in_block;
    logic        read_tick;
    logic        issue_now;
    logic        write_now;
    logic        block_end;

    assign block_ticks = {position_count, 1'b0};
    assign issue_tick = tick - ISSUE_TICK;
    assign write_tick = tick - WRITE_TICK;
    assign round_in_block = tick[11:4] < position_count[10:3];
    assign read_tick = (tick[3:0] >= 4'd10) & (tick[3:0] <= 4'd13);
    assign issue_now = running & (issue_tick < block_ticks);
    assign write_now = running & (tick[1:0] == 2'd2) & (write_tick < block_ticks);
    assign block_end = running & (tick == block_ticks + DRAIN_TICKS);

    // Run jobs and count blocks
    always_ff @(posedge gated_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            running <= 1'b0;
            tick <= FIRST_TICK;
            taken <= 1'b0;
            block_start <= 1'b0;
            restart <= 1'b0;
            frame_begin <= 1'b0;
            block_counter <= 16'd0;
            block_number <= 16'd0;
            completed_windows <= 2'd0;
            frame_active <= 1'b0;
            processed_blocks <= 16'd0;
            position_count <= 11'd1024;
            config_write <= 1'b0;
        end else begin
            taken <= take_block;
            block_start <= take_block;
            restart <= (take_block & block_restart) | (apply_write & write_valid) | apply_test;
            frame_begin <= take_block & output_block;
            config_write <= apply_write & write_valid;

            // Take a block
            if (take_block) begin
                running <= 1'b1;
                tick <= FIRST_TICK;
                block_number <= next_block;
                block_counter <= next_block + 16'd1;
                frame_active <= output_block;
                if ((next_block[1:0] == 2'd3) && (windows_before != 2'd2)) begin
                    completed_windows <= windows_before + 2'd1;
                end else begin
                    completed_windows <= windows_before;
                end
            end else if (block_end) begin
                running <= 1'b0;
                processed_blocks <= processed_blocks + 16'd1;
            end else if (running) begin
                tick <= tick + 12'd1;
            end

            // Apply a configuration write, or restart after a memory test
            if ((apply_write && write_valid) || apply_test) begin
                block_counter <= 16'd0;
                completed_windows <= 2'd0;
                if (apply_write && (write_type == TYPE_COUNT)) begin
                    position_count <= write_value[10:0];
                end
            end
        end
    end

    // Request a response and wait for it
    logic response_finished;

    assign response_finished = responding & ~response_request & ~response_busy;

    always_ff @(posedge gated_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            responding <= 1'b0;
            response_status <= 1'b0;
            response_test <= 1'b0;
            response_request <= 1'b0;
        end else begin
            response_request <= status_due | apply_write | apply_test;
            if (status_due || apply_write || apply_test) begin
                responding <= 1'b1;
                response_status <= status_due;
                response_test <= apply_test;
            end else if (response_finished) begin
                responding <= 1'b0;
            end
        end
    end

    // Qualify pulses into the ungated ingest with the stall, so that each
    // counts once
    assign block_taken = taken & ~stall;
    assign write_done = response_finished & ~response_status & ~response_test & ~stall;
    assign test_done = response_finished & response_test & ~stall;
    assign status_done = response_finished & response_status & ~stall;

    // Assemble the response words
    logic [23:0] value_in_force;

    always_comb begin
        case (write_type)
            TYPE_STEP: value_in_force = write_value;
            TYPE_TAP: value_in_force = write_valid ? {{10{write_value[13]}}, write_value[13:0]} : 24'd0;
            TYPE_COUNT: value_in_force = {13'd0, position_count};
            default: value_in_force = 24'd0;
        endcase
    end

    always_comb begin
        if (response_status) begin
            response_words[0] = {8'h03, INTERFACE_REVISION, 15'd0, status_restarted};
            response_words[1] = status_snapshot[79:48];
            response_words[2] = {status_snapshot[47:24], cut_frames};
            response_words[3] = {status_snapshot[15:0], 5'd0, position_count};
            response_length = 2'd3;
        end else if (response_test) begin
            response_words[0] = {8'h04, 16'd0, test_failed};
            response_words[1] = {test_first_failure[16], 4'd0, test_first_failure[15:13], 4'd0,
                                 test_first_failure[12:9], 7'd0, test_first_failure[8:0]};
            response_words[2] = 32'd0;
            response_words[3] = 32'd0;
            response_length = 2'd1;
        end else begin
            response_words[0] = {8'h02, write_type, write_index, 7'd0, write_valid};
            response_words[1] = {8'd0, value_in_force};
            response_words[2] = {16'd0, discarded_blocks};
            response_words[3] = 32'd0;
            response_length = 2'd2;
        end
    end

    // Pass the write to the broadcast unit
    assign config_type = write_type;
    assign config_index = write_index;
    assign config_value = write_value;

    // Send the block settings
    assign frame_block = block_number;
    assign block_phase = block_number[1:0];
    assign newer_field = block_number[2];

    // Register the schedule
    always_ff @(posedge gated_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            trace_read <= 1'b0;
            trace_read_address <= 9'd0;
            buffer_load <= 1'b0;
            buffer_shot <= 2'd0;
            buffer_select <= 1'b0;
            issue_valid <= 1'b0;
            issue_shot <= 2'd0;
            issue_position <= 9'd0;
            state_read <= 1'b0;
            state_read_address <= 9'd0;
            state_write_slot <= 1'b0;
            state_write <= 1'b0;
            state_write_address <= 9'd0;
        end else begin
            // Read the next group in ticks 10 to 13
            trace_read <= running & round_in_block & read_tick;
            trace_read_address <= {tick[1:0] + 2'd2, tick[10:4]};

            // Load the group buffer two ticks later
            buffer_load <= running & round_in_block & (tick[3:2] == 2'b11);
            buffer_shot <= tick[1:0];
            buffer_select <= tick[4];

            // Issue samples to the lanes
            issue_valid <= issue_now;
            issue_shot <= tick[1:0];
            issue_position <= issue_tick[10:2];

            // Read state words with shot 3 and write them on the slot
            state_read <= issue_now & (tick[1:0] == 2'd3);
            state_read_address <= issue_tick[10:2];
            state_write_slot <= running & (tick[1:0] == 2'd2);
            state_write <= write_now;
            state_write_address <= write_tick[10:2];
        end
    end

endmodule
