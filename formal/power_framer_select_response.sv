// Output framer of release 1.3 against its mutant

module power_framer_select_response #(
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

    // Add the lemmas that the induction needs
    if (LEMMAS) begin : lemmas

        // Hold the state of both copies equal
        always_comb begin
            assert (original.stall == mutant.stall);
            assert (original.core_gate.gate.enable == mutant.core_gate.gate.enable);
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
            assert (original.fifo.words == mutant.fifo.words);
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
            always_comb begin
                assert (original.fifo.memory[index].word_clock == mutant.fifo.memory[index].word_clock);
            end
        end

        // Keep a started response out of a step frame
        // The response's later beats are chosen before the frame's header can be, and
        // a request inside a frame waits at beat 0 for its end.
        always_comb begin
            if (original.response_left && original.response_beat != 2'd0) begin
                assert (!original.frame_open);
            end
        end

    end

endmodule
