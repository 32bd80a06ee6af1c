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

    // Reduce sample times carrier to a sum and a carry vector, from radix-4
    // Booth rows, as for the filter below. The constant row holds the sign
    // extension of all rows and the rounding half of the 10 bits that the
    // mixer drops. Sum plus carry modulo 2**28 is the product plus 512.
    function automatic logic [1:0][27:0] mixer_vectors(input logic signed [15:0] value, input logic signed [11:0] carrier);
        logic [12:0]      digits;
        logic [6:0][27:0] rows;
        logic [16:0]      multiple;
        logic [16:0]      term;
        logic             one;
        logic             two;
        logic             negative;
        logic             negative_before;
        logic [27:0]      sum;
        logic [27:0]      carry;
        int               count;

        // Booth rows, each with the increment of the row before
        digits = {carrier, 1'b0};
        negative_before = 1'b0;
        for (int i = 0; i < 6; i++) begin
            one = digits[2 * i + 1] ^ digits[2 * i];
            two = (digits[2 * i + 2] & ~digits[2 * i + 1] & ~digits[2 * i]) | (~digits[2 * i + 2] & digits[2 * i + 1] & digits[2 * i]);
            negative = digits[2 * i + 2];
            multiple = one ? {value[15], value} : (two ? {value, 1'b0} : 17'd0);
            term = negative ? ~multiple : multiple;
            rows[i] = (28'({~term[16], term[15:0]}) << (2 * i)) | ((28'(negative_before) << (2 * i)) >> 2);
            negative_before = negative;
        end
        // The constant is 512 less the sum of 2**(16 + 2i) over the six
        // rows, modulo 2**28. The last row's increment fills its bit 10.
        rows[6] = 28'haab0200 | (28'(negative_before) << 10);

        // Three rows into two, level by level
        count = 7;
        for (int level = 0; level < 4; level++) begin
            for (int i = 0; i < 2; i++) begin
                if (3 * i + 2 < count) begin
                    sum = rows[3 * i] ^ rows[3 * i + 1] ^ rows[3 * i + 2];
                    carry = ((rows[3 * i] & rows[3 * i + 1]) | (rows[3 * i] & rows[3 * i + 2]) | (rows[3 * i + 1] & rows[3 * i + 2])) << 1;
                    rows[2 * i] = sum;
                    rows[2 * i + 1] = carry;
                end
            end
            for (int i = 0; i < 2; i++) begin
                if (3 * (count / 3) + i < count) begin
                    rows[2 * (count / 3) + i] = rows[3 * (count / 3) + i];
                end
            end
            count = 2 * (count / 3) + count % 3;
        end

        return {rows[1], rows[0]};
    endfunction

    // Add the vectors above the 10 bits that the mixer drops, with the carry
    // out of those bits, and saturate
    function automatic logic signed [15:0] mixer_result(input logic [17:0] sum, input logic [17:0] carry, input logic low_carry);
        logic [17:0] rounded;
        rounded = sum + carry + 18'(low_carry);
        if (rounded[17:15] != {3{rounded[17]}}) begin
            return rounded[17] ? 16'sh8000 : 16'sh7fff;
        end
        return rounded[15:0];
    endfunction

    // Reduce sample times tap to a sum and a carry vector, from radix-4 Booth
    // rows. Each row holds its sign bit inverted, so the sign extension of all
    // rows and the rounding half of the 8 bits that the filter drops fold into
    // one constant row. Sum plus carry modulo 2**30 is the product plus 128.
    function automatic logic [1:0][29:0] filter_vectors(input logic signed [15:0] value, input logic signed [13:0] tap);
        logic [14:0]      digits;
        logic [7:0][29:0] rows;
        logic [16:0]      multiple;
        logic [16:0]      term;
        logic             one;
        logic             two;
        logic             negative;
        logic             negative_before;
        logic [29:0]      sum;
        logic [29:0]      carry;
        int               count;

        // Booth rows, each with the increment of the row before
        digits = {tap, 1'b0};
        negative_before = 1'b0;
        for (int i = 0; i < 7; i++) begin
            one = digits[2 * i + 1] ^ digits[2 * i];
            two = (digits[2 * i + 2] & ~digits[2 * i + 1] & ~digits[2 * i]) | (~digits[2 * i + 2] & digits[2 * i + 1] & digits[2 * i]);
            negative = digits[2 * i + 2];
            multiple = one ? {value[15], value} : (two ? {value, 1'b0} : 17'd0);
            term = negative ? ~multiple : multiple;
            rows[i] = (30'({~term[16], term[15:0]}) << (2 * i)) | ((30'(negative_before) << (2 * i)) >> 2);
            negative_before = negative;
        end
        // The constant is 128 less the sum of 2**(16 + 2i) over the seven
        // rows, modulo 2**30. The last row's increment fills its bit 12.
        rows[7] = 30'h2aab0080 | (30'(negative_before) << 12);

        // Three rows into two, level by level
        count = 8;
        for (int level = 0; level < 4; level++) begin
            for (int i = 0; i < 2; i++) begin
                if (3 * i + 2 < count) begin
                    sum = rows[3 * i] ^ rows[3 * i + 1] ^ rows[3 * i + 2];
                    carry = ((rows[3 * i] & rows[3 * i + 1]) | (rows[3 * i] & rows[3 * i + 2]) | (rows[3 * i + 1] & rows[3 * i + 2])) << 1;
                    rows[2 * i] = sum;
                    rows[2 * i + 1] = carry;
                end
            end
            for (int i = 0; i < 2; i++) begin
                if (3 * (count / 3) + i < count) begin
                    rows[2 * (count / 3) + i] = rows[3 * (count / 3) + i];
                end
            end
            count = 2 * (count / 3) + count % 3;
        end

        return {rows[1], rows[0]};
    endfunction

    // Add the vectors above the 8 bits that the filter drops, with the carry
    // out of those bits, and saturate
    function automatic logic signed [19:0] filter_result(input logic [21:0] sum, input logic [21:0] carry, input logic low_carry);
        logic [21:0] rounded;
        rounded = sum + carry + 22'(low_carry);
        if (rounded[21:19] != {3{rounded[21]}}) begin
            return rounded[21] ? 20'sh80000 : 20'sh7ffff;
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
            group_buffer <= '0;
        end else begin
            load_valid <= buffer_load;
            load_shot <= buffer_shot;
            load_select <= buffer_select;
            if (load_valid) begin
                group_buffer[load_select][load_shot] <= trace_read_data;
            end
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

    // Multiply by the carrier in carry-save form (L1). The low 10 bits of the
    // two vectors are added here already, and only their carry goes on to L2.
    logic [1:0][27:0]   cosine_vectors;
    logic [1:0][27:0]   sine_vectors;
    logic               cosine_low_next;
    logic               sine_low_next;
    logic [17:0]        cosine_sum;
    logic [17:0]        cosine_carry;
    logic               cosine_low_carry;
    logic [17:0]        sine_sum;
    logic [17:0]        sine_carry;
    logic               sine_low_carry;
    logic signed [13:0] tap_newer_mixer;
    logic signed [13:0] tap_older_mixer;

    assign cosine_vectors = mixer_vectors(sample, cosine_operand);
    assign sine_vectors = mixer_vectors(sample, sine_operand);
    assign cosine_low_next = 1'((11'(cosine_vectors[0][9:0]) + 11'(cosine_vectors[1][9:0])) >> 10);
    assign sine_low_next = 1'((11'(sine_vectors[0][9:0]) + 11'(sine_vectors[1][9:0])) >> 10);

    always_ff @(posedge gated_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            cosine_sum <= '0;
            cosine_carry <= '0;
            cosine_low_carry <= 1'b0;
            sine_sum <= '0;
            sine_carry <= '0;
            sine_low_carry <= 1'b0;
            tap_newer_mixer <= '0;
            tap_older_mixer <= '0;
        end else begin
            cosine_sum <= cosine_vectors[0][27:10];
            cosine_carry <= cosine_vectors[1][27:10];
            cosine_low_carry <= cosine_low_next;
            sine_sum <= sine_vectors[0][27:10];
            sine_carry <= sine_vectors[1][27:10];
            sine_low_carry <= sine_low_next;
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
            in_phase <= mixer_result(cosine_sum, cosine_carry, cosine_low_carry);
            quadrature <= mixer_result(sine_sum, sine_carry, sine_low_carry);
            tap_newer_filter <= tap_newer_mixer;
            tap_older_filter <= tap_older_mixer;
        end
    end

    // Multiply by both taps in carry-save form (L3), in the order newer I,
    // newer Q, older I, older Q. The low 8 bits of the two vectors are added
    // here already, since their columns are reduced early, and only their
    // carry goes on to L4.
    logic signed [3:0][15:0] filter_input;
    logic signed [3:0][13:0] filter_tap;
    logic [3:0][1:0][29:0]   product_vectors;
    logic [3:0][8:0]         product_low;
    logic [3:0][21:0]        filter_sum;
    logic [3:0][21:0]        filter_carry;
    logic [3:0]              filter_low_carry;

    assign filter_input = {quadrature, in_phase, quadrature, in_phase};
    assign filter_tap = {tap_older_filter, tap_older_filter, tap_newer_filter, tap_newer_filter};

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            product_vectors[k] = filter_vectors(filter_input[k], filter_tap[k]);
            product_low[k] = 9'(product_vectors[k][0][7:0]) + 9'(product_vectors[k][1][7:0]);
        end
    end

    always_ff @(posedge gated_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            filter_sum <= '0;
            filter_carry <= '0;
            filter_low_carry <= '0;
        end else begin
            for (int k = 0; k < 4; k++) begin
                filter_sum[k] <= product_vectors[k][0][29:8];
                filter_carry[k] <= product_vectors[k][1][29:8];
                filter_low_carry[k] <= product_low[k][8];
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
                filtered[k] <= filter_result(filter_sum[k], filter_carry[k], filter_low_carry[k]);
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

    always_ff @(posedge gated_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            sums <= '0;
            phase_previous <= 16'd0;
        end else if (stage_valid[5]) begin
            for (int k = 0; k < 4; k++) begin
                sums[k] <= accumulate((stage_shot[5] == 2'd0) ? seed[k] : sums[k], filtered[k]);
            end
            if (stage_shot[5] == 2'd0) begin
                phase_previous <= newer_word[63:48];
            end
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
            handoff_in_phase <= 24'd0;
            handoff_quadrature <= 24'd0;
            handoff_phase <= 16'd0;
            handoff_position <= 10'd0;
        end else begin
            handoff_valid <= window_final;
            if (window_final) begin
                handoff_in_phase <= sums[2];
                handoff_quadrature <= sums[3];
                handoff_phase <= phase_previous;
                handoff_position <= {stage_position[6][8:2], LANE, stage_position[6][1:0]};
            end
        end
    end

endmodule
