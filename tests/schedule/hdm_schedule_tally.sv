// Schedule rule tallies

package hdm_schedule_tally;

    timeunit 1ns;
    timeprecision 1ps;

    typedef enum int {
        SRAM_SCHEDULE,
        SRAM_STALL,
        SRAM_ACCESS,
        BUFFER_ENABLE,
        BUFFER_CLOCK,
        GATE_TEST_ENABLE,
        GATE_ENABLE,
        RULE_COUNT
    } rule_t;

    // Printed failures per rule
    localparam int PRINTED_FAILURES = 5;

    const string rule_name [RULE_COUNT] = '{
        "sram_schedule",
        "sram_stall",
        "sram_access",
        "buffer_enable",
        "buffer_clock",
        "gate_test_enable",
        "gate_enable"
    };

    longint checked [RULE_COUNT];
    longint failed [RULE_COUNT];

    // Rules armed after both resets
    bit armed;

    function automatic void pass(rule_t rule);
        checked[rule]++;
    endfunction

    function automatic void fail(rule_t rule, string message);
        checked[rule]++;
        failed[rule]++;
        if (failed[rule] <= PRINTED_FAILURES) begin
            $display("SCHEDULE FAIL %s at %0.3f ns: %s", rule_name[rule], $realtime, message);
            $error("schedule rule %s: %s", rule_name[rule], message);
        end
    endfunction

    function automatic void report();
        longint total;
        total = 0;
        for (int rule = 0; rule < RULE_COUNT; rule++) begin
            $display("SCHEDULE RULE %s checked %0d failed %0d", rule_name[rule], checked[rule], failed[rule]);
            total += failed[rule];
        end
        $display("SCHEDULE SUMMARY %0d failed", total);
    endfunction

endpackage
