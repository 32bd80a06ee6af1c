// Mixer and filter lane

module hdm_lane #(
    parameter logic LANE = 1'b0
) (
    input  logic             core_clk,
    input  logic             core_reset_n,
    input  logic             scan_en,
    input  logic             stall_next,

    // block settings
    input  logic [1:0]       block_phase,
    input  logic             newer_field,

    // group buffer
    input  logic             buffer_load,
    input  logic [1:0]       buffer_shot,
    input  logic             buffer_select,
    input  logic [63:0]      trace_read_data,

    // schedule and operands
    input  logic             issue_valid,
    input  logic [1:0]       issue_shot,
    input  logic [8:0]       issue_position,
    input  logic [11:0]      cosine,
    input  logic [11:0]      negated_sine,
    input  logic [13:0]      tap_newer,
    input  logic [13:0]      tap_older,

    // state words by field
    input  logic [1:0][63:0] state_read_data,
    output logic [1:0][47:0] state_write_data,

    // completed window to the arctangent
    output logic             handoff_valid,
    output logic [23:0]      handoff_in_phase,
    output logic [23:0]      handoff_quadrature,
    output logic [15:0]      handoff_phase,
    output logic [9:0]       handoff_position
);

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

    // Round and saturate
    function automatic logic signed [15:0] mixer_result(input logic signed [21:0] high, input logic signed [21:0] low);
        logic signed [18:0] rounded;
        rounded = 19'(((29'(high) <<< 6) + 29'(low) + 29'sd512) >>> 10);
        if (rounded > 19'sd32767) begin
            return 16'sh7fff;
        end
        if (rounded < -19'sd32768) begin
            return 16'sh8000;
        end
        return rounded[15:0];
    endfunction

    function automatic logic signed [19:0] filter_result(input logic signed [22:0] high, input logic signed [22:0] low);
        logic signed [22:0] rounded;
        rounded = 23'(((31'(high) <<< 7) + 31'(low) + 31'sd128) >>> 8);
        if (rounded > 23'sd524287) begin
            return 20'sh7ffff;
        end
        if (rounded < -23'sd524288) begin
            return 20'sh80000;
        end
        return rounded[19:0];
    endfunction

    function automatic logic signed [23:0] accumulate(input logic signed [23:0] sum, input logic signed [19:0] term);
        logic signed [24:0] total;
        total = 25'(sum) + 25'(term);
        if (total > 25'sd8388607) begin
            return 24'sh7fffff;
        end
        if (total < -25'sd8388608) begin
            return 24'sh800000;
        end
        return total[23:0];
    endfunction

    // Pipe the schedule along the stages
    logic [6:0]      stage_valid;
    logic [6:0][1:0] stage_shot;
    logic [6:0][8:0] stage_position;

    always_ff @(posedge gated_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            stage_valid <= '0;
            stage_shot <= '0;
            stage_position <= '0;
        end else begin
            stage_valid <= {stage_valid[5:0], issue_valid};
            stage_shot <= {stage_shot[5:0], issue_shot};
            stage_position <= {stage_position[5:0], issue_position};
        end
    end

    // Buffer two groups of four shots by four positions
    logic                        load_valid;
    logic [1:0]                  load_shot;
    logic                        load_select;
    logic [1:0][3:0][3:0][15:0]  group_buffer;

    always_ff @(posedge gated_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            load_valid <= 1'b0;
            load_shot <= 2'd0;
            load_select <= 1'b0;
        end else begin
            load_valid <= buffer_load;
            load_shot <= buffer_shot;
            load_select <= buffer_select;
        end
    end

    // Clock each buffer word only when it loads, once in 16 cycles
    for (genvar group = 0; group < 2; group++) begin : buffer_group
        for (genvar shot = 0; shot < 4; shot++) begin : buffer_word
            logic        word_load;
            logic        word_clock;
            logic [63:0] word;

            assign word_load = load_valid & (load_select == 1'(group)) & (load_shot == 2'(shot));

            hdm_clock_gate gate (
                .clock       (gated_clock),
                .enable      (word_load),
                .test_enable (scan_en),
                .gated_clock (word_clock)
            );

            always_ff @(posedge word_clock or negedge core_reset_n) begin
                if (!core_reset_n) begin
                    word <= 64'd0;
                end else begin
                    word <= trace_read_data;
                end
            end

            assign group_buffer[group][shot] = word;
        end
    end

    // Select the sample and copy the operands (L0)
    logic signed [15:0] sample;
    logic signed [11:0] cosine_operand;
    logic signed [11:0] sine_operand;
    logic signed [13:0] tap_newer_operand;
    logic signed [13:0] tap_older_operand;

    always_ff @(posedge gated_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            sample <= '0;
            cosine_operand <= '0;
            sine_operand <= '0;
            tap_newer_operand <= '0;
            tap_older_operand <= '0;
        end else begin
            sample <= group_buffer[stage_position[0][2]][stage_shot[0]][stage_position[0][1:0]];
            cosine_operand <= cosine;
            sine_operand <= negated_sine;
            tap_newer_operand <= tap_newer;
            tap_older_operand <= tap_older;
        end
    end

    // Multiply by the carrier in two halves (L1)
    logic signed [21:0] cosine_high;
    logic signed [21:0] cosine_low;
    logic signed [21:0] sine_high;
    logic signed [21:0] sine_low;
    logic signed [13:0] tap_newer_mixer;
    logic signed [13:0] tap_older_mixer;

    always_ff @(posedge gated_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            cosine_high <= '0;
            cosine_low <= '0;
            sine_high <= '0;
            sine_low <= '0;
            tap_newer_mixer <= '0;
            tap_older_mixer <= '0;
        end else begin
            cosine_high <= sample * $signed(cosine_operand[11:6]);
            cosine_low <= sample * $signed({1'b0, cosine_operand[5:0]});
            sine_high <= sample * $signed(sine_operand[11:6]);
            sine_low <= sample * $signed({1'b0, sine_operand[5:0]});
            tap_newer_mixer <= tap_newer_operand;
            tap_older_mixer <= tap_older_operand;
        end
    end

    // Round I and Q to 16 bits (L2)
    logic signed [15:0] in_phase;
    logic signed [15:0] quadrature;
    logic signed [13:0] tap_newer_filter;
    logic signed [13:0] tap_older_filter;

    always_ff @(posedge gated_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            in_phase <= '0;
            quadrature <= '0;
            tap_newer_filter <= '0;
            tap_older_filter <= '0;
        end else begin
            in_phase <= mixer_result(cosine_high, cosine_low);
            quadrature <= mixer_result(sine_high, sine_low);
            tap_newer_filter <= tap_newer_mixer;
            tap_older_filter <= tap_older_mixer;
        end
    end

    // Multiply by both taps in two halves (L3), in the order newer I,
    // newer Q, older I, older Q
    logic signed [3:0][15:0] filter_input;
    logic signed [3:0][13:0] filter_tap;
    logic signed [3:0][22:0] filter_high;
    logic signed [3:0][22:0] filter_low;

    assign filter_input = {quadrature, in_phase, quadrature, in_phase};
    assign filter_tap = {tap_older_filter, tap_older_filter, tap_newer_filter, tap_newer_filter};

    always_ff @(posedge gated_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            filter_high <= '0;
            filter_low <= '0;
        end else begin
            for (int k = 0; k < 4; k++) begin
                filter_high[k] <= $signed(filter_input[k]) * $signed(filter_tap[k][13:7]);
                filter_low[k] <= $signed(filter_input[k]) * $signed({1'b0, filter_tap[k][6:0]});
            end
        end
    end

    // Round the filter products to 20 bits (L4)
    logic signed [3:0][19:0] filtered;

    always_ff @(posedge gated_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            filtered <= '0;
        end else begin
            for (int k = 0; k < 4; k++) begin
                filtered[k] <= filter_result(filter_high[k], filter_low[k]);
            end
        end
    end

    // Add to the window sums (L5)
    logic [63:0]             newer_word;
    logic [47:0]             older_sums;
    logic signed [3:0][23:0] seed;
    logic signed [3:0][23:0] sums;
    logic [15:0]             phase_previous;

    assign newer_word = state_read_data[newer_field];
    assign older_sums = state_read_data[~newer_field][47:0];

    // Seed the newer window with zero on shot 0 of a p = 0 block. After a
    // restart its state word holds whatever the SRAM held.
    always_comb begin
        seed[0] = newer_word[23:0];
        seed[1] = newer_word[47:24];
        seed[2] = older_sums[23:0];
        seed[3] = older_sums[47:24];
        if (block_phase == 2'd0) begin
            seed[0] = '0;
            seed[1] = '0;
        end
    end

    // Clock the sums only on valid stages, and the previous phase only on shot 0
    logic sums_load;
    logic sums_clock;
    logic phase_load;
    logic phase_clock;

    assign sums_load = stage_valid[5];
    assign phase_load = stage_valid[5] & (stage_shot[5] == 2'd0);

    hdm_clock_gate sums_gate (
        .clock       (gated_clock),
        .enable      (sums_load),
        .test_enable (scan_en),
        .gated_clock (sums_clock)
    );

    hdm_clock_gate phase_gate (
        .clock       (gated_clock),
        .enable      (phase_load),
        .test_enable (scan_en),
        .gated_clock (phase_clock)
    );

    always_ff @(posedge sums_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            sums <= '0;
        end else begin
            for (int k = 0; k < 4; k++) begin
                sums[k] <= accumulate((stage_shot[5] == 2'd0) ? seed[k] : sums[k], filtered[k]);
            end
        end
    end

    always_ff @(posedge phase_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            phase_previous <= 16'd0;
        end else begin
            phase_previous <= newer_word[63:48];
        end
    end

    // Map the sums back to their fields
    always_comb begin
        if (newer_field) begin
            state_write_data[1] = {sums[1], sums[0]};
            state_write_data[0] = {sums[3], sums[2]};
        end else begin
            state_write_data[0] = {sums[1], sums[0]};
            state_write_data[1] = {sums[3], sums[2]};
        end
    end

    // Hand the older window to the arctangent after shot 3 of a p = 3 block
    logic window_final;

    assign window_final = stage_valid[6] & (stage_shot[6] == 2'd3) & (block_phase == 2'd3);

    always_ff @(posedge gated_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            handoff_valid <= 1'b0;
        end else begin
            handoff_valid <= window_final;
        end
    end

    // Clock the hand-off words only for a final window
    logic handoff_clock;

    hdm_clock_gate handoff_gate (
        .clock       (gated_clock),
        .enable      (window_final),
        .test_enable (scan_en),
        .gated_clock (handoff_clock)
    );

    always_ff @(posedge handoff_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            handoff_in_phase <= 24'd0;
            handoff_quadrature <= 24'd0;
            handoff_phase <= 16'd0;
            handoff_position <= 10'd0;
        end else begin
            handoff_in_phase <= sums[2];
            handoff_quadrature <= sums[3];
            handoff_phase <= phase_previous;
            handoff_position <= {stage_position[6][8:2], LANE, stage_position[6][1:0]};
        end
    end

endmodule
