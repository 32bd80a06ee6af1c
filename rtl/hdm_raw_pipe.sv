// Raw-trace pipe

module hdm_raw_pipe (
    input  logic         core_clk,
    input  logic         core_reset_n,

    input  logic [127:0] raw_in_data,
    input  logic         raw_in_valid,
    input  logic         raw_in_last,

    output logic [127:0] raw_out_data,
    output logic         raw_out_valid,
    output logic         raw_out_last
);

    logic [127:0] stage1_data;
    logic         stage1_valid;
    logic         stage1_last;
    logic [127:0] stage2_data;
    logic         stage2_valid;
    logic         stage2_last;

    // Capture at the west edge
    always_ff @(posedge core_clk) begin
        stage1_data <= raw_in_data;
    end

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            stage1_valid <= 1'b0;
            stage1_last <= 1'b0;
        end else begin
            stage1_valid <= raw_in_valid;
            stage1_last <= raw_in_last;
        end
    end

    // Repeat at the east edge
    always_ff @(posedge core_clk) begin
        stage2_data <= stage1_data;
    end

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            stage2_valid <= 1'b0;
            stage2_last <= 1'b0;
        end else begin
            stage2_valid <= stage1_valid;
            stage2_last <= stage1_last;
        end
    end

    assign raw_out_data = stage2_data;
    assign raw_out_valid = stage2_valid;
    assign raw_out_last = stage2_last;

endmodule
