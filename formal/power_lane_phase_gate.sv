// Lane of release 1.3 against its mutant, under the schedule

module power_lane_phase_gate #(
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
    input logic [1:0]       block_phase,
    input logic             newer_field,
    input logic             buffer_load,
    input logic [1:0]       buffer_shot,
    input logic             buffer_select,
    input logic [63:0]      trace_read_data,
    input logic             issue_valid,
    input logic [1:0]       issue_shot,
    input logic [8:0]       issue_position,
    input logic [11:0]      cosine,
    input logic [11:0]      negated_sine,
    input logic [13:0]      tap_newer,
    input logic [13:0]      tap_older,
    input logic [1:0][63:0] state_read_data
);

    // Run both copies of lane 1 on the same inputs
    logic [1:0][47:0] original_state_write_data;
    logic             original_handoff_valid;
    logic [23:0]      original_handoff_in_phase;
    logic [23:0]      original_handoff_quadrature;
    logic [15:0]      original_handoff_phase;
    logic [9:0]       original_handoff_position;
    logic [1:0][47:0] mutant_state_write_data;
    logic             mutant_handoff_valid;
    logic [23:0]      mutant_handoff_in_phase;
    logic [23:0]      mutant_handoff_quadrature;
    logic [15:0]      mutant_handoff_phase;
    logic [9:0]       mutant_handoff_position;

    hdm_lane #(
        .LANE (1'b1)
    ) original (
        .core_clk           (core_clk),
        .core_reset_n       (core_reset_n),
        .scan_en            (scan_en),
        .stall_next         (stall_next),
        .block_phase        (block_phase),
        .newer_field        (newer_field),
        .buffer_load        (buffer_load),
        .buffer_shot        (buffer_shot),
        .buffer_select      (buffer_select),
        .trace_read_data    (trace_read_data),
        .issue_valid        (issue_valid),
        .issue_shot         (issue_shot),
        .issue_position     (issue_position),
        .cosine             (cosine),
        .negated_sine       (negated_sine),
        .tap_newer          (tap_newer),
        .tap_older          (tap_older),
        .state_read_data    (state_read_data),
        .state_write_data   (original_state_write_data),
        .handoff_valid      (original_handoff_valid),
        .handoff_in_phase   (original_handoff_in_phase),
        .handoff_quadrature (original_handoff_quadrature),
        .handoff_phase      (original_handoff_phase),
        .handoff_position   (original_handoff_position)
    );

    hdm_lane_mutant #(
        .LANE (1'b1)
    ) mutant (
        .core_clk           (core_clk),
        .core_reset_n       (core_reset_n),
        .scan_en            (scan_en),
        .stall_next         (stall_next),
        .block_phase        (block_phase),
        .newer_field        (newer_field),
        .buffer_load        (buffer_load),
        .buffer_shot        (buffer_shot),
        .buffer_select      (buffer_select),
        .trace_read_data    (trace_read_data),
        .issue_valid        (issue_valid),
        .issue_shot         (issue_shot),
        .issue_position     (issue_position),
        .cosine             (cosine),
        .negated_sine       (negated_sine),
        .tap_newer          (tap_newer),
        .tap_older          (tap_older),
        .state_read_data    (state_read_data),
        .state_write_data   (mutant_state_write_data),
        .handoff_valid      (mutant_handoff_valid),
        .handoff_in_phase   (mutant_handoff_in_phase),
        .handoff_quadrature (mutant_handoff_quadrature),
        .handoff_phase      (mutant_handoff_phase),
        .handoff_position   (mutant_handoff_position)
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

    // Hold scan_en low, as in functional operation
    // With scan_en high every clock gate is open, and the hand-off register
    // takes the previous phase in every cycle, final window or not.
    always_comb begin
        assume (!scan_en);
    end

    // Keep the inputs that the lane took at its last edge
    logic [1:0][63:0] read_data_taken;
    logic [1:0]       block_phase_taken;
    logic             newer_field_taken;

    always_ff @(posedge original.gated_clock) begin
        read_data_taken <= state_read_data;
        block_phase_taken <= block_phase;
        newer_field_taken <= newer_field;
    end

    // Issue whole positions, shots 0 to 3 in consecutive cycles
    always_comb begin
        if (issue_valid) begin
            if (original.stage_valid[0]) begin
                assume (issue_shot == original.stage_shot[0] + 2'd1);
            end else begin
                assume (issue_shot == 2'd0);
            end
        end else if (original.stage_valid[0]) begin
            assume (original.stage_shot[0] == 2'd3);
        end
    end

    // Change the block settings only while no sample is in the lane
    always_comb begin
        if (issue_valid || original.stage_valid != '0) begin
            assume (block_phase == block_phase_taken);
            assume (newer_field == newer_field_taken);
        end
    end

    // Deliver the state words as the state store does
    // The sequencer reads a position's state words with its shot 3, and the
    // store's read register loads two edges later, as that shot enters stage 2
    // and the position's shot 0 enters stage 5. The words therefore hold while
    // stage 5 takes shots 1 to 3.
    always_comb begin
        if (original.stage_valid[5] && original.stage_shot[5] != 2'd0) begin
            assume (state_read_data == read_data_taken);
        end
    end

    // Compare the outputs that the previous phase reaches
    // The mutant changes only the clock of the previous phase, which feeds the
    // hand-off phase alone. The window sums and the hand-off sums take no input
    // from it, and leaving them out keeps the multipliers out of the proof.
    always_comb begin
        handoff_valid_equal: assert (original_handoff_valid == mutant_handoff_valid);
        handoff_phase_equal: assert (original_handoff_phase == mutant_handoff_phase);
        handoff_position_equal: assert (original_handoff_position == mutant_handoff_position);
    end

    // Add the lemmas that the induction needs
    if (LEMMAS) begin : lemmas

        // Hold the schedule of both copies equal
        always_comb begin
            assert (original.stall == mutant.stall);
            assert (original.stage_valid == mutant.stage_valid);
            assert (original.stage_shot == mutant.stage_shot);
            assert (original.stage_position == mutant.stage_position);
            assert (original.handoff_valid == mutant.handoff_valid);
            assert (original.handoff_phase == mutant.handoff_phase);
            assert (original.handoff_position == mutant.handoff_position);
        end

        // Compare the gated clocks but the previous phase's, which the solver's
        // model drives from a flop of its own beside each gate's latch
        always_comb begin
            assert (original.gated_clock == mutant.gated_clock);
            assert (original.handoff_clock == mutant.handoff_clock);
        end

        // Keep the shots of each position together along the stages
        always_comb begin
            for (int stage = 0; stage < 6; stage++) begin
                if (original.stage_valid[stage]) begin
                    if (original.stage_valid[stage+1]) begin
                        assert (original.stage_shot[stage] == original.stage_shot[stage+1] + 2'd1);
                    end else begin
                        assert (original.stage_shot[stage] == 2'd0);
                    end
                end else if (original.stage_valid[stage+1]) begin
                    assert (original.stage_shot[stage+1] == 2'd3);
                end
            end
        end

        // Hold the previous phase of both copies at the state word's phase slot
        // from shot 1 in stage 5 up to the hand-off
        always_comb begin
            if (original.stage_valid[5] && original.stage_shot[5] != 2'd0) begin
                assert (original.phase_previous == read_data_taken[newer_field][63:48]);
                assert (mutant.phase_previous == original.phase_previous);
            end
            if (original.stage_valid[6] && original.stage_shot[6] == 2'd3) begin
                assert (mutant.phase_previous == original.phase_previous);
            end
        end

    end

endmodule
