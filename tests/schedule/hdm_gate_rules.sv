// Clock gate rules in function

module hdm_gate_rules (
    input logic clock,
    input logic enable,
    input logic test_enable,
    input logic gated_clock,
    input logic block_scan_en
);

    timeunit 1ns;
    timeprecision 1ps;

    import hdm_schedule_tally::*;

    // Rule gate_test_enable
    always @(posedge clock) begin
        if (armed && block_scan_en === 1'b0) begin
            if (test_enable !== 1'b0) begin
                fail(GATE_TEST_ENABLE, $sformatf("%m: SCE %b while scan_en is low", test_enable));
            end else begin
                pass(GATE_TEST_ENABLE);
            end
        end
    end

    // Rule gate_enable
    // The enable settles on the clock's low phase, so at the rising edge it
    // still holds the value that the gate latched.
    always @(posedge gated_clock) begin
        if (armed && block_scan_en === 1'b0) begin
            if (enable !== 1'b1) begin
                fail(GATE_ENABLE, $sformatf("%m: gated clock pulsed with GATE %b while scan_en is low", enable));
            end else begin
                pass(GATE_ENABLE);
            end
        end
    end

endmodule
