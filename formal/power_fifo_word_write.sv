// Output framer of release 1.3 against its FIFO's mutant

module power_fifo_word_write #(
    parameter int CORE_EDGES = 12,
    parameter int FABRIC_EDGES = 10,
    parameter bit LEMMAS = 1
) (
    input logic             core_clk,
    input logic             core_reset_n,
    input logic             fabric_clk,
    input logic             fabric_reset_n,
    input logic             scan_en,
    input logic             stall_next,
    input logic             step_valid,
    input logic [15:0]      step_value,
    input logic [9:0]       step_position,
    input logic             frame_begin,
    input logic [15:0]      frame_block,
    input logic             response_request,
    input logic [3:0][31:0] response_words,
    input logic [1:0]       response_length,
    input logic [10:0]      position_count,
    input logic             out_tready
);

    // Run both copies on the same inputs
    logic        original_response_busy;
    logic        original_fifo_nearly_full;
    logic [7:0]  original_cut_frames;
    logic [31:0] original_out_tdata;
    logic        original_out_tvalid;
    logic        original_out_tlast;
    logic        original_out_tuser;
    logic        mutant_response_busy;
    logic        mutant_fifo_nearly_full;
    logic [7:0]  mutant_cut_frames;
    logic [31:0] mutant_out_tdata;
    logic        mutant_out_tvalid;
    logic        mutant_out_tlast;
    logic        mutant_out_tuser;

    hdm_framer original (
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
        .response_busy    (original_response_busy),
        .position_count   (position_count),
        .fifo_nearly_full (original_fifo_nearly_full),
        .cut_frames       (original_cut_frames),
        .out_tdata        (original_out_tdata),
        .out_tvalid       (original_out_tvalid),
        .out_tlast        (original_out_tlast),
        .out_tuser        (original_out_tuser),
        .out_tready       (out_tready)
    );

    hdm_framer_mutant mutant (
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
        .response_busy    (mutant_response_busy),
        .position_count   (position_count),
        .fifo_nearly_full (mutant_fifo_nearly_full),
        .cut_frames       (mutant_cut_frames),
        .out_tdata        (mutant_out_tdata),
        .out_tvalid       (mutant_out_tvalid),
        .out_tlast        (mutant_out_tlast),
        .out_tuser        (mutant_out_tuser),
        .out_tready       (out_tready)
    );

    // Apply the reset rule
    logic       first;
    logic [3:0] fabric_edges;
    logic [1:0] core_edges_since_fabric;

    reset_rule #(
        .CORE_EDGES   (CORE_EDGES),
        .FABRIC_EDGES (FABRIC_EDGES)
    ) rule (
        .core_clk                     (core_clk),
        .fabric_clk                   (fabric_clk),
        .core_reset_n                 (core_reset_n),
        .fabric_reset_n               (fabric_reset_n),
        .first                        (first),
        .fabric_edges_in_fabric_reset (fabric_edges),
        .core_edges_since_fabric      (core_edges_since_fabric)
    );

    // Give both copies the same power-up contents
    always_comb begin
        if (first) begin
            for (int i = 0; i < 8; i++) begin
                assume (original.step_slot[i] == mutant.step_slot[i]);
            end
            assume (original.response_word == mutant.response_word);
            assume (original.fifo.words == mutant.fifo.words);
        end
    end

    // Stall whenever the FIFO is nearly full, as the sequencer does
    // Without the stall the framer can fill all 16 words, and word 4 then
    // holds an unread word while the write pointer rests on it.
    always_comb begin
        if (original_fifo_nearly_full) begin
            assume (stall_next);
        end
    end

    // Hold scan_en low, as in functional operation
    // With scan_en high every clock gate is open, and the output register takes
    // the FIFO's read data in every fabric cycle, read or not.
    always_comb begin
        assume (!scan_en);
    end

    // Compare the outputs
    always_comb begin
        response_busy_equal: assert (original_response_busy == mutant_response_busy);
        fifo_nearly_full_equal: assert (original_fifo_nearly_full == mutant_fifo_nearly_full);
        cut_frames_equal: assert (original_cut_frames == mutant_cut_frames);
        out_tdata_equal: assert (original_out_tdata == mutant_out_tdata);
        out_tvalid_equal: assert (original_out_tvalid == mutant_out_tvalid);
        out_tlast_equal: assert (original_out_tlast == mutant_out_tlast);
        out_tuser_equal: assert (original_out_tuser == mutant_out_tuser);
    end

    // Read the pointers as the FIFO codes them
    function automatic logic [4:0] to_gray(input logic [4:0] binary);
        return binary ^ (binary >> 1);
    endfunction

    function automatic logic [4:0] from_gray(input logic [4:0] gray);
        logic [4:0] binary;
        binary[4] = gray[4];
        for (int i = 3; i >= 0; i--) begin
            binary[i] = binary[i+1] ^ gray[i];
        end
        return binary;
    endfunction

    // Add the lemmas that the induction needs
    if (LEMMAS) begin : lemmas

        // Hold the state of both copies equal, but for memory word 4
        always_comb begin
            assert (original.stall == mutant.stall);
            for (int i = 0; i < 8; i++) begin
                assert (original.step_slot[i] == mutant.step_slot[i]);
            end
            assert (original.slot_full == mutant.slot_full);
            assert (original.pair_index == mutant.pair_index);
            assert (original.data_beat == mutant.data_beat);
            assert (original.last_data_beat == mutant.last_data_beat);
            assert (original.frame_open == mutant.frame_open);
            assert (original.header_pending == mutant.header_pending);
            assert (original.header_block == mutant.header_block);
            assert (original.response_left == mutant.response_left);
            assert (original.response_beat == mutant.response_beat);
            assert (original.response_final == mutant.response_final);
            assert (original.response_status == mutant.response_status);
            assert (original.response_word == mutant.response_word);
            assert (original.write_valid == mutant.write_valid);
            assert (original.write_data == mutant.write_data);
            assert (original.write_last == mutant.write_last);
            assert (original.write_response_end == mutant.write_response_end);
            assert (original.frame_written_open == mutant.frame_written_open);
            assert (original.dropping == mutant.dropping);
            assert (original.loaded_open == mutant.loaded_open);
            assert (original.abort_pending == mutant.abort_pending);
            for (int i = 0; i < 16; i++) begin
                if (i != 4) begin
                    assert (original.fifo.words[i] == mutant.fifo.words[i]);
                end
            end
            assert (original.fifo.write_binary == mutant.fifo.write_binary);
            assert (original.fifo.write_gray == mutant.fifo.write_gray);
            assert (original.fifo.clear_delay == mutant.fifo.clear_delay);
            assert (original.fifo.read_binary == mutant.fifo.read_binary);
            assert (original.fifo.read_gray == mutant.fifo.read_gray);
            for (int i = 0; i < 2; i++) begin
                assert (original.fifo.read_reset_sync.stage[i] == mutant.fifo.read_reset_sync.stage[i]);
                assert (original.fifo.write_reset_sync.stage[i] == mutant.fifo.write_reset_sync.stage[i]);
            end
            for (int i = 0; i < 3; i++) begin
                assert (original.fifo.read_pointer_sync.stage[i] == mutant.fifo.read_pointer_sync.stage[i]);
                assert (original.fifo.write_pointer_sync.stage[i] == mutant.fifo.write_pointer_sync.stage[i]);
            end
        end

        // Compare the gated clocks, which the solver's model drives from a flop
        // of its own beside each gate's latch
        always_comb begin
            assert (original.gated_clock == mutant.gated_clock);
            assert (original.header_clock == mutant.header_clock);
            assert (original.response_clock == mutant.response_clock);
            assert (original.beat_clock == mutant.beat_clock);
            assert (original.output_clock == mutant.output_clock);
        end

        for (genvar slot = 0; slot < 8; slot++) begin : slot_clocks
            always_comb begin
                assert (original.step_word[slot].slot_clock == mutant.step_word[slot].slot_clock);
            end
        end

        for (genvar index = 0; index < 16; index++) begin : word_clocks
            if (index != 4) begin : other
                always_comb begin
                    assert (original.fifo.memory[index].word_clock == mutant.fifo.memory[index].word_clock);
                end
            end
        end

        // Name the pointers and the phases of the resets
        // A reset's first edges leave old and new pointer values side by side.
        // The read side has cleared its pointers three fabric edges into a core
        // reset, and the write side five core edges into a fabric reset.
        logic [4:0]      write_pointer;
        logic [4:0]      read_pointer;
        logic [2:0][4:0] write_seen;
        logic [2:0][4:0] read_seen;
        logic [3:0]      core_reset_edges;
        logic [3:0]      fabric_reset_edges;
        logic            core_reset_early;
        logic            fabric_reset_early;
        logic            word_differs;
        logic [4:0]      word_distance;

        function automatic logic [6:0] distance(input logic [4:0] from, input logic [4:0] to);
            return {2'd0, 5'(to - from)};
        endfunction

        always_comb begin
            write_pointer = original.fifo.write_binary;
            read_pointer = original.fifo.read_binary;
            for (int i = 0; i < 3; i++) begin
                write_seen[i] = from_gray(original.fifo.write_pointer_sync.stage[i]);
                read_seen[i] = from_gray(original.fifo.read_pointer_sync.stage[i]);
            end
            core_reset_edges = rule.fabric_in_core_now;
            fabric_reset_edges = rule.core_in_fabric_now;
            core_reset_early = !core_reset_n && core_reset_edges < 4'd3;
            fabric_reset_early = !fabric_reset_n && fabric_reset_edges < 4'd5;
            word_differs = original.fifo.words[4] != mutant.fifo.words[4];
            word_distance = {1'b0, 4'(4'd4 - read_pointer[3:0])};
        end

        // Follow each reset through the synchronizers
        always_comb begin
            assert (original.fifo.write_gray == to_gray(write_pointer));
            assert (original.fifo.read_gray == to_gray(read_pointer));
            if (!core_reset_n) begin
                assert (write_pointer == 5'd0);
                assert (read_seen == '0);
                assert (original.fifo.read_reset_sync.stage[0] && original.fifo.read_reset_sync.stage[1]);
                assert (original.fifo.clear_delay == 2'b11);
                assert (original.fifo.write_nearly_full && original.stall);
                if (core_reset_edges >= 4'd1) begin
                    assert (original.fifo.write_reset_sync.stage[0] && write_seen[0] == 5'd0);
                end
                if (core_reset_edges >= 4'd2) begin
                    assert (original.fifo.write_reset_sync.stage[1] && write_seen[1] == 5'd0);
                end
                if (core_reset_edges >= 4'd3) begin
                    assert (read_pointer == 5'd0 && write_seen[2] == 5'd0);
                end
            end
            if (original.fifo.write_reset_sync.stage[0] && core_reset_edges == 4'd0) begin
                assert (read_pointer == 5'd0 && write_seen == '0);
            end
            if (original.fifo.write_reset_sync.stage[1] && core_reset_edges <= 4'd1) begin
                assert (read_pointer == 5'd0 && write_seen[2] == 5'd0 && write_seen[1] == 5'd0);
            end
            if (original.fifo.write_clear && !fabric_reset_early) begin
                assert (write_pointer == 5'd0);
            end
            if ((original.fifo.read_reset_sync.stage[0] || original.fifo.read_reset_sync.stage[1]) && !fabric_reset_early) begin
                assert (original.fifo.clear_delay == 2'b11 && write_pointer == 5'd0);
                assert (original.fifo.write_nearly_full && original.stall);
            end
            if (original.fifo.read_reset_sync.stage[0] && !original.fifo.read_reset_sync.stage[1]) begin
                assert (!fabric_reset_n && fabric_reset_edges == 4'd1);
            end
            if (!fabric_reset_n) begin
                assert (read_pointer == 5'd0);
                assert (write_seen == '0);
                assert (original.fifo.write_reset_sync.stage[0] && original.fifo.write_reset_sync.stage[1]);
                if (fabric_reset_edges >= 4'd1) begin
                    assert (original.fifo.read_reset_sync.stage[0] && read_seen[0] == 5'd0);
                end
                if (fabric_reset_edges >= 4'd2) begin
                    assert (original.fifo.read_reset_sync.stage[1] && read_seen[1] == 5'd0);
                end
                if (fabric_reset_edges >= 4'd3) begin
                    assert (original.fifo.write_nearly_full && original.fifo.clear_delay[0] && read_seen[2] == 5'd0);
                end
                if (fabric_reset_edges >= 4'd4) begin
                    assert (original.fifo.clear_delay[1] && original.stall);
                end
                if (fabric_reset_edges >= 4'd5) begin
                    assert (write_pointer == 5'd0);
                end
            end
        end

        // Keep the pointers in order round the ring
        // Outside a reset's first edges the write side's copies of the read
        // pointer, the read pointer, the read side's copies of the write pointer
        // and the write pointer follow each other less than 16 apart, and the
        // stall keeps the span below the nearly-full level.
        logic [6:0] read_steps;
        logic [6:0] write_steps;
        logic [6:0] span;

        always_comb begin
            read_steps = distance(read_pointer, write_seen[2]) + distance(write_seen[2], write_seen[1])
                + distance(write_seen[1], write_seen[0]) + distance(write_seen[0], write_pointer);
            write_steps = distance(read_seen[2], read_seen[1]) + distance(read_seen[1], read_seen[0])
                + distance(read_seen[0], read_pointer) + distance(read_pointer, write_pointer);
            span = distance(read_seen[2], write_pointer);
            if (!core_reset_early && !fabric_reset_early) begin
                assert (read_steps == distance(read_pointer, write_pointer));
                assert (write_steps == span);
                assert (span <= 7'd13);
                if (!original.fifo.write_nearly_full) begin
                    assert (span <= 7'd11);
                end
                if (!original.stall) begin
                    assert (span <= 7'd12);
                end
            end
            if (core_reset_early) begin
                case (core_reset_edges)
                    4'd0: assert (distance(read_pointer, write_seen[2]) + distance(write_seen[2], write_seen[1])
                        + distance(write_seen[1], write_seen[0]) <= 7'd13);
                    4'd1: assert (distance(read_pointer, write_seen[2]) + distance(write_seen[2], write_seen[1])
                        <= 7'd13);
                    default: assert (distance(read_pointer, write_seen[2]) <= 7'd13);
                endcase
            end
        end

        // Bound where memory word 4 may differ
        // The mutant loads word 4 while the write pointer rests on it, and the
        // next write there loads it again in both copies. Until then the word lies
        // at or beyond every write pointer that the read side can still see.
        always_comb begin
            if (word_differs && !core_reset_early && !fabric_reset_early) begin
                assert (distance(read_pointer, write_pointer) <= {2'd0, word_distance});
            end
            if (word_differs && core_reset_early) begin
                for (int i = 0; i < 3; i++) begin
                    if (i >= 32'(core_reset_edges)) begin
                        assert (distance(read_pointer, write_seen[i]) <= {2'd0, word_distance});
                    end
                end
            end
        end

    end

endmodule
