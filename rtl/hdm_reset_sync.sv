// Reset synchronizer

module hdm_reset_sync (
    input  logic clock,
    input  logic reset_in_n,
    input  logic test_mode,
    output logic reset_out_n
);

    logic [1:0] stage;

    // assert at once, release after two edges
    always_ff @(posedge clock or negedge reset_in_n) begin
        if (!reset_in_n) begin
            stage <= 2'b00;
        end else begin
            stage <= {stage[0], 1'b1};
        end
    end

    // test mode hands the pin straight to the registers, so scan controls reset
    assign reset_out_n = test_mode ? reset_in_n : stage[1];

endmodule
