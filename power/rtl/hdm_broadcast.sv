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

    // Load the NCO step and taps, each word on a clock of its own that runs
    // only in its write cycle
    logic              step_write;
    logic              step_clock;
    logic [23:0]       nco_step;
    logic [31:0][13:0] taps;

    assign step_write = config_write & (config_type == TYPE_STEP);

    hdm_clock_gate step_gate (
        .clock       (gated_clock),
        .enable      (step_write),
        .test_enable (scan_en),
        .gated_clock (step_clock)
    );

    always_ff @(posedge step_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            nco_step <= 24'd0;
        end else begin
            nco_step <= config_value;
        end
    end

    for (genvar index = 0; index < 32; index++) begin : tap_word
        logic        tap_write;
        logic        tap_clock;
        logic [13:0] tap;

        assign tap_write = config_write & (config_type == TYPE_TAP) & (config_index[4:0] == 5'(index));

        hdm_clock_gate gate (
            .clock       (gated_clock),
            .enable      (tap_write),
            .test_enable (scan_en),
            .gated_clock (tap_clock)
        );

        always_ff @(posedge tap_clock or negedge core_reset_n) begin
            if (!core_reset_n) begin
                tap <= 14'd0;
            end else begin
                tap <= config_value[13:0];
            end
        end

        assign taps[index] = tap;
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
        end else begin
            // Start the block from the NCO, or from zero on a restart
            if (block_start) begin
                shot_phase <= restart ? 24'd0 : nco_phase;
                lookup_active <= 1'b1;
                lookup_shot <= 2'd0;
            end else if (lookup_active) begin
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

    // Keep each shot's carrier on a clock that runs only in its lookup cycle
    for (genvar shot = 0; shot < 4; shot++) begin : carrier_word
        logic        carrier_load;
        logic        carrier_clock;
        logic [11:0] cosine_word;
        logic [11:0] negated_word;

        assign carrier_load = ~block_start & lookup_active & (lookup_shot == 2'(shot));

        hdm_clock_gate gate (
            .clock       (gated_clock),
            .enable      (carrier_load),
            .test_enable (scan_en),
            .gated_clock (carrier_clock)
        );

        always_ff @(posedge carrier_clock or negedge core_reset_n) begin
            if (!core_reset_n) begin
                cosine_word <= 12'd0;
                negated_word <= 12'd0;
            end else begin
                cosine_word <= cosine_value;
                negated_word <= negated_value;
            end
        end

        assign shot_cosine[shot] = cosine_word;
        assign shot_negated_sine[shot] = negated_word;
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
