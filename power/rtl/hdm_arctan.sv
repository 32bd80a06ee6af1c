// Phase arctangent

module hdm_arctan (
    input  logic             core_clk,
    input  logic             core_reset_n,
    input  logic             scan_en,
    input  logic             stall_next,
    input  logic             frame_active,

    // completed windows from the lanes
    input  logic [1:0]       handoff_valid,
    input  logic [1:0][23:0] handoff_in_phase,
    input  logic [1:0][23:0] handoff_quadrature,
    input  logic [1:0][15:0] handoff_phase,
    input  logic [1:0][9:0]  handoff_position,

    // steps to the framer
    output logic             step_valid,
    output logic [15:0]      step_value,
    output logic [9:0]       step_position,

    // new phase to the state store
    output logic             phase_valid,
    output logic [15:0]      phase_value
);

    typedef struct packed {
        logic signed [19:0] x;
        logic signed [19:0] y;
        logic [15:0]        z;
    } vector_t;

    localparam int ITERATIONS = 14;
    localparam int ROTATION_STAGES = 7;

    // round(65536 * atan(2^-i) / (2 pi))
    localparam logic [15:0] ANGLE [ITERATIONS] = '{
        16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
        16'd81, 16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1
    };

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

    // Count the bits below the sign that equal it
    // The smaller count of the pair is the common shift, since it equals the
    // leading zeros of the two sums' differing bits taken together.
    function automatic logic [4:0] common_shift(input logic signed [23:0] in_phase, input logic signed [23:0] quadrature);
        logic [22:0] differs;
        differs = (in_phase[22:0] ^ {23{in_phase[23]}}) | (quadrature[22:0] ^ {23{quadrature[23]}});
        for (int bit_index = 22; bit_index >= 0; bit_index--) begin
            if (differs[bit_index]) begin
                return 5'(22 - bit_index);
            end
        end
        return 5'd23;
    endfunction

    // Narrow to 18 bits after the common shift
    // The shift keeps the larger sum at or above 2^22 in magnitude, so the
    // result cannot fall below -2^17 and only the high side is clamped.
    function automatic logic signed [17:0] narrow(input logic signed [23:0] sum, input logic [4:0] shift);
        logic signed [23:0] shifted;
        logic signed [18:0] rounded;
        shifted = sum <<< shift;
        rounded = 19'((25'(shifted) + 25'sd32) >>> 6);
        if (rounded > 19'sd131071) begin
            return 18'sh1ffff;
        end
        return rounded[17:0];
    endfunction

    // Turn the left half-plane by half a turn
    function automatic vector_t prerotate(input logic signed [17:0] in_phase, input logic signed [17:0] quadrature);
        vector_t result;
        if (in_phase < 0) begin
            result.x = -20'(in_phase);
            result.y = -20'(quadrature);
            result.z = 16'd32768;
        end else begin
            result.x = 20'(in_phase);
            result.y = 20'(quadrature);
            result.z = 16'd0;
        end
        return result;
    endfunction

    // Rotate towards the x axis
    function automatic vector_t rotate(input vector_t vector, input int iteration);
        vector_t result;
        if (vector.y < 0) begin
            result.x = vector.x - (vector.y >>> iteration);
            result.y = vector.y + (vector.x >>> iteration);
            result.z = vector.z - ANGLE[iteration];
        end else begin
            result.x = vector.x + (vector.y >>> iteration);
            result.y = vector.y - (vector.x >>> iteration);
            result.z = vector.z + ANGLE[iteration];
        end
        return result;
    endfunction

    // Take lane 1 one cycle after lane 0, from its held hand-off register
    logic lane1_waiting;
    logic lane_select;
    logic input_arrives;

    assign lane_select = ~handoff_valid[0];
    assign input_arrives = handoff_valid[0] | lane1_waiting;

    // Capture the input and its common shift
    logic signed [23:0] input_in_phase;
    logic signed [23:0] input_quadrature;
    logic [4:0]         input_shift;

    // Carry the previous phase and position beside the vector
    localparam int DEPTH = ROTATION_STAGES + 2;

    logic [DEPTH-1:0]       carry_valid;
    logic [DEPTH-1:0][15:0] carry_phase;
    logic [DEPTH-1:0][9:0]  carry_position;

    // Clock each stage only when its input is valid
    // Stage 0 takes the input, stage 1 the narrowed sums, stages 2 to 8 the
    // rotations and stage 9 the result, each with the carried phase and
    // position of its window.
    logic [DEPTH:0] stage_load;
    logic [DEPTH:0] stage_clock;

    assign stage_load = {carry_valid, input_arrives};

    for (genvar stage = 0; stage <= DEPTH; stage++) begin : stage_gate
        hdm_clock_gate gate (
            .clock       (gated_clock),
            .enable      (stage_load[stage]),
            .test_enable (scan_en),
            .gated_clock (stage_clock[stage])
        );
    end

    always_ff @(posedge gated_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            lane1_waiting <= 1'b0;
            carry_valid <= '0;
        end else begin
            lane1_waiting <= handoff_valid[1];
            carry_valid <= {carry_valid[DEPTH-2:0], input_arrives};
        end
    end

    always_ff @(posedge stage_clock[0] or negedge core_reset_n) begin
        if (!core_reset_n) begin
            input_in_phase <= '0;
            input_quadrature <= '0;
            input_shift <= '0;
            carry_phase[0] <= '0;
            carry_position[0] <= '0;
        end else begin
            input_in_phase <= handoff_in_phase[lane_select];
            input_quadrature <= handoff_quadrature[lane_select];
            input_shift <= common_shift(handoff_in_phase[lane_select], handoff_quadrature[lane_select]);
            carry_phase[0] <= handoff_phase[lane_select];
            carry_position[0] <= handoff_position[lane_select];
        end
    end

    for (genvar stage = 1; stage < DEPTH; stage++) begin : carry_stage
        always_ff @(posedge stage_clock[stage] or negedge core_reset_n) begin
            if (!core_reset_n) begin
                carry_phase[stage] <= '0;
                carry_position[stage] <= '0;
            end else begin
                carry_phase[stage] <= carry_phase[stage-1];
                carry_position[stage] <= carry_position[stage-1];
            end
        end
    end

    // Narrow the sums
    logic signed [17:0] narrow_in_phase;
    logic signed [17:0] narrow_quadrature;

    always_ff @(posedge stage_clock[1] or negedge core_reset_n) begin
        if (!core_reset_n) begin
            narrow_in_phase <= '0;
            narrow_quadrature <= '0;
        end else begin
            narrow_in_phase <= narrow(input_in_phase, input_shift);
            narrow_quadrature <= narrow(input_quadrature, input_shift);
        end
    end

    // Rotate, iteration 0 with the pre-rotation and then two per stage
    vector_t [ROTATION_STAGES-1:0] rotation;

    always_ff @(posedge stage_clock[2] or negedge core_reset_n) begin
        if (!core_reset_n) begin
            rotation[0] <= '0;
        end else begin
            rotation[0] <= rotate(prerotate(narrow_in_phase, narrow_quadrature), 0);
        end
    end

    for (genvar stage = 1; stage < ROTATION_STAGES; stage++) begin : rotation_stage
        always_ff @(posedge stage_clock[stage+2] or negedge core_reset_n) begin
            if (!core_reset_n) begin
                rotation[stage] <= '0;
            end else begin
                rotation[stage] <= rotate(rotate(rotation[stage-1], 2 * stage - 1), 2 * stage);
            end
        end
    end

    // Finish with iteration 13 and the step, which need z alone
    /* verilator lint_off UNUSEDSIGNAL */
    vector_t     final_vector;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        result_valid;
    logic [15:0] result_phase;
    logic [15:0] result_step;
    logic [9:0]  result_position;

    assign final_vector = rotate(rotation[ROTATION_STAGES-1], ITERATIONS - 1);

    always_ff @(posedge gated_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= carry_valid[DEPTH-1];
        end
    end

    always_ff @(posedge stage_clock[DEPTH] or negedge core_reset_n) begin
        if (!core_reset_n) begin
            result_phase <= 16'd0;
            result_step <= 16'd0;
            result_position <= 10'd0;
        end else begin
            result_phase <= final_vector.z;
            result_step <= final_vector.z - carry_phase[DEPTH-1];
            result_position <= carry_position[DEPTH-1];
        end
    end

    // Send steps in frame blocks only, phases always
    assign step_valid = result_valid & frame_active;
    assign step_value = result_step;
    assign step_position = result_position;
    assign phase_valid = result_valid;
    assign phase_value = result_phase;

endmodule
