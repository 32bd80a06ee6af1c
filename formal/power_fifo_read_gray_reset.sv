// Output FIFO of release 1.3 against its mutant

module power_fifo_read_gray_reset #(
    parameter int CORE_EDGES = 12,
    parameter int FABRIC_EDGES = 10,
    parameter bit LEMMAS = 1
) (
    input logic        write_clock,
    input logic        write_reset_n,
    input logic        scan_en,
    input logic        write_enable,
    input logic [32:0] write_data,
    input logic        read_clock,
    input logic        read_reset_n,
    input logic        read_enable
);

    // Run both copies on the same inputs
    logic        original_write_clear;
    logic        original_write_nearly_full;
    logic [32:0] original_read_data;
    logic        original_read_valid;
    logic        original_read_clear;
    logic        mutant_write_clear;
    logic        mutant_write_nearly_full;
    logic [32:0] mutant_read_data;
    logic        mutant_read_valid;
    logic        mutant_read_clear;

    hdm_async_fifo original (
        .write_clock       (write_clock),
        .write_reset_n     (write_reset_n),
        .scan_en           (scan_en),
        .write_enable      (write_enable),
        .write_data        (write_data),
        .write_clear       (original_write_clear),
        .write_nearly_full (original_write_nearly_full),
        .read_clock        (read_clock),
        .read_reset_n      (read_reset_n),
        .read_enable       (read_enable),
        .read_data         (original_read_data),
        .read_valid        (original_read_valid),
        .read_clear        (original_read_clear)
    );

    hdm_async_fifo_mutant mutant (
        .write_clock       (write_clock),
        .write_reset_n     (write_reset_n),
        .scan_en           (scan_en),
        .write_enable      (write_enable),
        .write_data        (write_data),
        .write_clear       (mutant_write_clear),
        .write_nearly_full (mutant_write_nearly_full),
        .read_clock        (read_clock),
        .read_reset_n      (read_reset_n),
        .read_enable       (read_enable),
        .read_data         (mutant_read_data),
        .read_valid        (mutant_read_valid),
        .read_clear        (mutant_read_clear)
    );

    // Apply the reset rule
    logic       first;
    logic [3:0] fabric_edges;
    logic [1:0] core_edges_since_fabric;

    reset_rule #(
        .CORE_EDGES   (CORE_EDGES),
        .FABRIC_EDGES (FABRIC_EDGES)
    ) rule (
        .core_clk                     (write_clock),
        .fabric_clk                   (read_clock),
        .core_reset_n                 (write_reset_n),
        .fabric_reset_n               (read_reset_n),
        .first                        (first),
        .fabric_edges_in_fabric_reset (fabric_edges),
        .core_edges_since_fabric      (core_edges_since_fabric)
    );

    // Give both copies the same power-up contents
    always_comb begin
        if (first) begin
            assume (original.words == mutant.words);
        end
    end

    // Compare the outputs
    always_comb begin
        write_clear_equal: assert (original_write_clear == mutant_write_clear);
        write_nearly_full_equal: assert (original_write_nearly_full == mutant_write_nearly_full);
        read_data_equal: assert (original_read_data == mutant_read_data);
        read_valid_equal: assert (original_read_valid == mutant_read_valid);
        read_clear_equal: assert (original_read_clear == mutant_read_clear);
    end

    // Add the lemmas that the induction needs
    if (LEMMAS) begin : lemmas

        // Hold the state of both copies equal, but for the read pointer
        always_comb begin
            assert (original.words == mutant.words);
            assert (original.write_binary == mutant.write_binary);
            assert (original.write_gray == mutant.write_gray);
            assert (original.clear_delay == mutant.clear_delay);
            assert (original.read_binary == mutant.read_binary);
            assert (original.read_reset_sync.stage[0] == mutant.read_reset_sync.stage[0]);
            assert (original.read_reset_sync.stage[1] == mutant.read_reset_sync.stage[1]);
            assert (original.write_reset_sync.stage[0] == mutant.write_reset_sync.stage[0]);
            assert (original.write_reset_sync.stage[1] == mutant.write_reset_sync.stage[1]);
            for (int i = 0; i < 3; i++) begin
                assert (original.write_pointer_sync.stage[i] == mutant.write_pointer_sync.stage[i]);
            end
        end

        // Compare the word clocks, which the solver's model drives from a flop
        // of its own beside each gate's latch
        for (genvar index = 0; index < 16; index++) begin : word_clocks
            always_comb begin
                assert (original.memory[index].word_clock == mutant.memory[index].word_clock);
            end
        end

        // Bound where the read pointers may differ
        // The mutant's read pointer keeps its old value from the assertion of the
        // read reset up to the first fabric edge inside it, and each stage of the
        // pointer synchronizer holds that value until enough core edges have
        // followed. The stall flag covers every stage that still differs.
        always_comb begin
            if (original.read_gray != mutant.read_gray) begin
                assert (!read_reset_n && fabric_edges == 4'd0);
            end
            for (int i = 0; i < 3; i++) begin
                if (original.read_pointer_sync.stage[i] != mutant.read_pointer_sync.stage[i]) begin
                    assert (!read_reset_n);
                    assert (fabric_edges < 4'(i + 1) ||
                            (fabric_edges == 4'(i + 1) && core_edges_since_fabric == 2'd0));
                end
            end
            if (original.read_pointer_sync.stage[1] != mutant.read_pointer_sync.stage[1]) begin
                assert (original.read_reset_sync.stage[0]);
            end
            if (original.read_pointer_sync.stage[2] != mutant.read_pointer_sync.stage[2]) begin
                assert (original.read_reset_sync.stage[1]);
            end
        end

    end

endmodule
