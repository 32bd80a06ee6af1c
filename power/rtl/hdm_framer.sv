// Output framer

module hdm_framer (
    input  logic             core_clk,
    input  logic             core_reset_n,
    input  logic             fabric_clk,
    input  logic             fabric_reset_n,
    input  logic             scan_en,
    input  logic             stall_next,

    // steps from the arctangent
    input  logic             step_valid,
    input  logic [15:0]      step_value,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [9:0]       step_position,
    /* verilator lint_on UNUSEDSIGNAL */

    // frames and responses from the sequencer
    input  logic             frame_begin,
    input  logic [15:0]      frame_block,
    input  logic             response_request,
    input  logic [3:0][31:0] response_words,
    input  logic [1:0]       response_length,
    output logic             response_busy,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [10:0]      position_count,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic             fifo_nearly_full,
    output logic [7:0]       cut_frames,

    // output stream
    output logic [31:0]      out_tdata,
    output logic             out_tvalid,
    output logic             out_tlast,
    output logic             out_tuser,
    input  logic             out_tready
);

    localparam logic [7:0] FRAME_STEPS = 8'h01;
    localparam logic [7:0] FRAME_STATUS = 8'h03;

    // Copy the stall and gate the clock
    logic stall;
    logic gated_clock;

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            stall <= 1'b1;
        end else begin
            stall <= stall_next;
        end
    end

    hdm_clock_gate core_gate (
        .clock       (core_clk),
        .enable      (~stall),
        .test_enable (scan_en),
        .gated_clock (gated_clock)
    );

    // Core side state, on the gated clock
    logic [15:0]      step_slot [8];
    logic [7:0]       slot_full;
    logic [1:0]       pair_index;
    logic [8:0]       data_beat;
    logic [8:0]       last_data_beat;
    logic             frame_open;
    logic             header_pending;
    logic [15:0]      header_block;
    logic             response_left;
    logic [1:0]       response_beat;
    logic [1:0]       response_final;
    logic             response_status;
    logic [3:0][31:0] response_word;
    logic             write_valid;
    logic [31:0]      write_data;
    logic             write_last;
    logic             write_response_end;

    // Core side state, on the ungated clock
    logic frame_written_open;
    logic dropping;
    logic fifo_clear;

    // Choose the next beat. A response never starts inside a step frame.
    logic        pair_ready;
    logic        select_response;
    logic        select_header;
    logic        select_pair;
    logic        pair_final;
    logic        response_end;
    logic [31:0] pair_word;
    logic [31:0] response_data;
    logic [7:0]  emit_mask;
    logic [7:0]  arrive_mask;

    assign pair_ready = slot_full[{pair_index, 1'b0}] & slot_full[{pair_index, 1'b1}];
    assign select_response = response_left & ((response_beat != 2'd0) | ~frame_open);
    assign select_header = ~select_response & ~frame_open & header_pending;
    assign select_pair = ~select_response & frame_open & pair_ready;
    assign pair_final = data_beat == last_data_beat;
    assign response_end = response_beat == response_final;
    assign pair_word = {step_slot[{pair_index, 1'b1}], step_slot[{pair_index, 1'b0}]};
    assign emit_mask = select_pair ? (8'b11 << {pair_index, 1'b0}) : 8'd0;
    assign arrive_mask = step_valid ? (8'b1 << step_position[2:0]) : 8'd0;

    // Fill in the live cut-frame count of a status response, because frames can be
    // cut while the response waits for its turn
    always_comb begin
        response_data = response_word[response_beat];
        if (response_status & (response_beat == 2'd2)) begin
            response_data[7:0] = cut_frames;
        end
    end

    // Collect steps (positions 8r+i and 8r+4+i arrive one cycle apart), each
    // slot on a clock that runs only when its step arrives
    for (genvar slot = 0; slot < 8; slot++) begin : step_word
        logic        slot_clock;
        logic [15:0] step;

        hdm_clock_gate gate (
            .clock       (gated_clock),
            .enable      (arrive_mask[slot]),
            .test_enable (scan_en),
            .gated_clock (slot_clock)
        );

        always_ff @(posedge slot_clock) begin
            step <= step_value;
        end

        assign step_slot[slot] = step;
    end

    always_ff @(posedge gated_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            slot_full <= 8'd0;
            pair_index <= 2'd0;
            data_beat <= 9'd0;
            last_data_beat <= 9'd511;
            frame_open <= 1'b0;
            header_pending <= 1'b0;
        end else begin
            slot_full <= (slot_full & ~emit_mask) | arrive_mask;
            last_data_beat <= 9'(position_count[10:1] - 10'd1);

            // Open a step frame
            if (frame_begin) begin
                header_pending <= 1'b1;
            end else if (select_header) begin
                header_pending <= 1'b0;
            end

            // Count its data beats
            if (select_header) begin
                frame_open <= 1'b1;
                data_beat <= 9'd0;
            end else if (select_pair) begin
                frame_open <= ~pair_final;
                data_beat <= data_beat + 9'd1;
                pair_index <= pair_index + 2'd1;
            end
        end
    end

    // Keep the frame's block number on a clock that runs only at a frame begin
    logic header_clock;

    hdm_clock_gate header_gate (
        .clock       (gated_clock),
        .enable      (frame_begin),
        .test_enable (scan_en),
        .gated_clock (header_clock)
    );

    always_ff @(posedge header_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            header_block <= 16'd0;
        end else begin
            header_block <= frame_block;
        end
    end

    // Take a response
    always_ff @(posedge gated_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            response_busy <= 1'b0;
            response_left <= 1'b0;
            response_beat <= 2'd0;
            response_final <= 2'd0;
            response_status <= 1'b0;
        end else begin
            if (response_request) begin
                response_busy <= 1'b1;
            end else if (write_valid & write_response_end) begin
                response_busy <= 1'b0;
            end

            if (response_request) begin
                response_left <= 1'b1;
                response_beat <= 2'd0;
                response_final <= response_length;
                response_status <= response_words[0][31:24] == FRAME_STATUS;
            end else if (select_response) begin
                response_left <= ~response_end;
                response_beat <= response_beat + 2'd1;
            end
        end
    end

    logic response_clock;

    hdm_clock_gate response_gate (
        .clock       (gated_clock),
        .enable      (response_request),
        .test_enable (scan_en),
        .gated_clock (response_clock)
    );

    always_ff @(posedge response_clock) begin
        response_word <= response_words;
    end

    // Register the beat for the FIFO, its word only when a beat is chosen
    logic beat_chosen;
    logic beat_clock;

    assign beat_chosen = select_response | select_header | select_pair;

    always_ff @(posedge gated_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            write_valid <= 1'b0;
            write_response_end <= 1'b0;
        end else begin
            write_valid <= beat_chosen;
            write_response_end <= select_response & response_end;
        end
    end

    hdm_clock_gate beat_gate (
        .clock       (gated_clock),
        .enable      (beat_chosen),
        .test_enable (scan_en),
        .gated_clock (beat_clock)
    );

    always_ff @(posedge beat_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            write_last <= 1'b0;
            write_data <= 32'd0;
        end else if (select_response) begin
            write_data <= response_data;
            write_last <= response_end;
        end else if (select_header) begin
            write_data <= {FRAME_STEPS, 8'd0, header_block};
            write_last <= 1'b0;
        end else begin
            write_data <= pair_word;
            write_last <= pair_final;
        end
    end

    // Write in unstalled cycles only, and drop the rest of a frame that a fabric
    // reset cut
    logic write_request;
    logic fifo_write;

    assign write_request = write_valid & ~stall;
    assign fifo_write = write_request & ~dropping;

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            frame_written_open <= 1'b0;
            dropping <= 1'b0;
            cut_frames <= 8'd0;
        end else if (fifo_clear & frame_written_open) begin
            frame_written_open <= 1'b0;
            dropping <= 1'b1;
            cut_frames <= cut_frames + 8'd1;
        end else if (write_request & dropping) begin
            dropping <= ~write_last;
        end else if (write_request) begin
            frame_written_open <= ~write_last;
        end
    end

    // Cross to the fabric clock
    logic [32:0] read_data;
    logic        read_valid;
    logic        read_enable;
    logic        read_clear;

    hdm_async_fifo fifo (
        .write_clock       (core_clk),
        .write_reset_n     (core_reset_n),
        .scan_en           (scan_en),
        .write_enable      (fifo_write),
        .write_data        ({write_last, write_data}),
        .write_clear       (fifo_clear),
        .write_nearly_full (fifo_nearly_full),
        .read_clock        (fabric_clk),
        .read_reset_n      (fabric_reset_n),
        .read_enable       (read_enable),
        .read_data         (read_data),
        .read_valid        (read_valid),
        .read_clear        (read_clear)
    );

    // Drive the output register
    logic register_free;
    logic loaded_open;
    logic abort_pending;
    logic abort_needed;
    logic load_abort;

    assign register_free = ~out_tvalid | out_tready;
    assign abort_needed = abort_pending | (read_clear & loaded_open);
    assign load_abort = register_free & abort_needed;
    assign read_enable = register_free & read_valid & ~abort_needed;

    always_ff @(posedge fabric_clk or negedge fabric_reset_n) begin
        if (!fabric_reset_n) begin
            out_tvalid <= 1'b0;
            loaded_open <= 1'b0;
            abort_pending <= 1'b0;
        end else begin
            abort_pending <= abort_needed & ~load_abort;

            // Close a frame that a core reset cut
            if (load_abort) begin
                out_tvalid <= 1'b1;
                loaded_open <= 1'b0;
            end else if (read_enable) begin
                out_tvalid <= 1'b1;
                loaded_open <= ~read_data[32];
            end else if (out_tready) begin
                out_tvalid <= 1'b0;
            end
        end
    end

    // Load the output beat on a clock that runs only when a beat is loaded
    logic output_load;
    logic output_clock;

    assign output_load = load_abort | read_enable;

    hdm_clock_gate output_gate (
        .clock       (fabric_clk),
        .enable      (output_load),
        .test_enable (scan_en),
        .gated_clock (output_clock)
    );

    always_ff @(posedge output_clock or negedge fabric_reset_n) begin
        if (!fabric_reset_n) begin
            out_tdata <= 32'd0;
            out_tlast <= 1'b0;
            out_tuser <= 1'b0;
        end else if (load_abort) begin
            out_tdata <= 32'd0;
            out_tlast <= 1'b1;
            out_tuser <= 1'b1;
        end else begin
            out_tdata <= read_data[31:0];
            out_tlast <= read_data[32];
            out_tuser <= 1'b0;
        end
    end

endmodule
