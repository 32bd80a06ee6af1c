// Arctangent of release 1.3 against its mutant

module power_arctan_narrow_shift #(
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
    input logic             frame_active,
    input logic [1:0]       handoff_valid,
    input logic [1:0][23:0] handoff_in_phase,
    input logic [1:0][23:0] handoff_quadrature,
    input logic [1:0][15:0] handoff_phase,
    input logic [1:0][9:0]  handoff_position
);

    // Run both copies on the same inputs
    logic        original_step_valid;
    logic [15:0] original_step_value;
    logic [9:0]  original_step_position;
    logic        original_phase_valid;
    logic [15:0] original_phase_value;
    logic        mutant_step_valid;
    logic [15:0] mutant_step_value;
    logic [9:0]  mutant_step_position;
    logic        mutant_phase_valid;
    logic [15:0] mutant_phase_value;

    hdm_arctan original (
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
        .step_valid         (original_step_valid),
        .step_value         (original_step_value),
        .step_position      (original_step_position),
        .phase_valid        (original_phase_valid),
        .phase_value        (original_phase_value)
    );

    hdm_arctan_mutant mutant (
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
        .step_valid         (mutant_step_valid),
        .step_value         (mutant_step_value),
        .step_position      (mutant_step_position),
        .phase_valid        (mutant_phase_valid),
        .phase_value        (mutant_phase_value)
    );

    // Apply the reset rule, which starts in reset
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

    // Give both copies' clock gates the same power-up state
    always_comb begin
        if (first) begin
            assume (original.gate.gate.enable == mutant.gate.gate.enable);
        end
    end

    for (genvar stage = 0; stage <= 9; stage++) begin : same_start
        always_comb begin
            if (first) begin
                assume (original.stage_gate[stage].gate.gate.enable == mutant.stage_gate[stage].gate.gate.enable);
            end
        end
    end

    // Compare the outputs
    always_comb begin
        step_valid_equal: assert (original_step_valid == mutant_step_valid);
        step_value_equal: assert (original_step_value == mutant_step_value);
        step_position_equal: assert (original_step_position == mutant_step_position);
        phase_valid_equal: assert (original_phase_valid == mutant_phase_valid);
        phase_value_equal: assert (original_phase_value == mutant_phase_value);
    end

    // Hold the state of both copies equal, which the induction needs
    if (LEMMAS) begin : lemmas
        always_comb begin
            assert (original.gate.gate.enable == mutant.gate.gate.enable);
            assert (original.stall == mutant.stall);
            assert (original.lane1_waiting == mutant.lane1_waiting);
            assert (original.input_in_phase == mutant.input_in_phase);
            assert (original.input_quadrature == mutant.input_quadrature);
            assert (original.input_shift == mutant.input_shift);
            assert (original.carry_valid == mutant.carry_valid);
            assert (original.carry_phase == mutant.carry_phase);
            assert (original.carry_position == mutant.carry_position);
            assert (original.narrow_in_phase == mutant.narrow_in_phase);
            assert (original.narrow_quadrature == mutant.narrow_quadrature);
            assert (original.rotation == mutant.rotation);
            assert (original.result_valid == mutant.result_valid);
            assert (original.result_phase == mutant.result_phase);
            assert (original.result_step == mutant.result_step);
            assert (original.result_position == mutant.result_position);
        end

        // Compare the gated clocks as well as the gates' latches
        // The solver's model replaces each gate's latch and AND by a flop on the
        // falling clock edge and keeps the latch only as a named signal, so a
        // lemma on the latch alone leaves that flop free in the induction.
        always_comb begin
            assert (original.gated_clock == mutant.gated_clock);
            assert (original.stage_clock == mutant.stage_clock);
        end
    end

endmodule
