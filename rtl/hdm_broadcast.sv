// Carrier and tap broadcast

module hdm_broadcast (
    input  logic        core_clk,
    input  logic        core_reset_n,
    input  logic        scan_en,
    input  logic        stall_next,

    // configuration and block control
    input  logic        config_write,
    input  logic [7:0]  config_type,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  config_index,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [23:0] config_value,
    input  logic        restart,
    input  logic        block_start,
    input  logic [1:0]  block_phase,

    // operands of the next lane cycle
    input  logic [1:0]  issue_shot,
    output logic [11:0] cosine,
    output logic [11:0] negated_sine,
    output logic [13:0] tap_newer,
    output logic [13:0] tap_older
);

    localparam logic [7:0] TYPE_STEP = 8'h02;
    localparam logic [7:0] TYPE_TAP = 8'h03;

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

    // Load the NCO step and taps
    logic [23:0]       nco_step;
    logic [31:0][13:0] taps;

    always_ff @(posedge gated_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            nco_step <= 24'd0;
            taps <= '0;
        end else if (config_write) begin
            if (config_type == TYPE_STEP) begin
                nco_step <= config_value;
            end
            if (config_type == TYPE_TAP) begin
                taps[config_index[4:0]] <= config_value[13:0];
            end
        end
    end

    // Look up one shot's carrier per cycle
    logic [23:0] shot_phase;
    logic [8:0]  angle;
    logic [1:0]  cosine_quadrant;
    logic [1:0]  negated_quadrant;
    logic [6:0]  cosine_index;
    logic [6:0]  negated_index;
    logic [10:0] cosine_magnitude;
    logic [10:0] negated_magnitude;
    logic [11:0] cosine_value;
    logic [11:0] negated_value;

    // Take the cosine a quarter turn on and the negated sine half a turn on
    assign angle = shot_phase[23:15];
    assign cosine_quadrant = angle[8:7] + 2'd1;
    assign negated_quadrant = angle[8:7] + 2'd2;
    assign cosine_index = cosine_quadrant[0] ? ~angle[6:0] : angle[6:0];
    assign negated_index = negated_quadrant[0] ? ~angle[6:0] : angle[6:0];

    hdm_sine_table cosine_table (
        .index (cosine_index),
        .value (cosine_magnitude)
    );

    hdm_sine_table negated_sine_table (
        .index (negated_index),
        .value (negated_magnitude)
    );

    assign cosine_value = cosine_quadrant[1] ? -{1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};
    assign negated_value = negated_quadrant[1] ? -{1'b0, negated_magnitude} : {1'b0, negated_magnitude};

    // Step the NCO through the block's shots
    logic [23:0]       nco_phase;
    logic              lookup_active;
    logic [1:0]        lookup_shot;
    logic [3:0][11:0]  shot_cosine;
    logic [3:0][11:0]  shot_negated_sine;
    logic [23:0]       following_phase;

    assign following_phase = shot_phase + nco_step;

    always_ff @(posedge gated_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            nco_phase <= 24'd0;
            shot_phase <= 24'd0;
            lookup_active <= 1'b0;
            lookup_shot <= 2'd0;
            shot_cosine <= '0;
            shot_negated_sine <= '0;
        end else begin
            // Start the block from the NCO, or from zero on a restart
            if (block_start) begin
                shot_phase <= restart ? 24'd0 : nco_phase;
                lookup_active <= 1'b1;
                lookup_shot <= 2'd0;
            end else if (lookup_active) begin
                shot_cosine[lookup_shot] <= cosine_value;
                shot_negated_sine[lookup_shot] <= negated_value;
                shot_phase <= following_phase;
                lookup_shot <= lookup_shot + 2'd1;
                if (lookup_shot == 2'd3) begin
                    lookup_active <= 1'b0;
                end
            end

            // Keep the phase of the next block's shot 0
            if (lookup_active && lookup_shot == 2'd3) begin
                nco_phase <= following_phase;
            end else if (restart) begin
                nco_phase <= 24'd0;
            end
        end
    end

    // Select the operands of the lanes' next shot
    always_ff @(posedge gated_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            cosine <= 12'd0;
            negated_sine <= 12'd0;
            tap_newer <= 14'd0;
            tap_older <= 14'd0;
        end else begin
            cosine <= shot_cosine[issue_shot];
            negated_sine <= shot_negated_sine[issue_shot];
            tap_newer <= taps[{1'b0, block_phase, issue_shot}];
            tap_older <= taps[{1'b1, block_phase, issue_shot}];
        end
    end

endmodule
