// Spare cell cluster

module hdm_spare #(
    parameter bit GATE = 1'b0
) (
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic parent_clock,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic spare_clock,
    input  logic reset_n,
    input  logic scan_enable,
    output logic gated_clock
);

    // Tie every input low
    // Layout gives each input a tie cell of its own and fixes them with the
    // cluster.
    logic tie_low;

    (* keep *) sg13g2_tielo tie (
        .L_LO (tie_low)
    );

    // Flops of the design's own master
    for (genvar index = 0; index < 4; index++) begin : flop
        (* keep *) sg13g2_dfrbpq_1 spare (
            .CLK     (spare_clock),
            .D       (tie_low),
            .RESET_B (reset_n),
            .Q       ()
        );
    end

    // Gates
    for (genvar index = 0; index < 2; index++) begin : nand2
        (* keep *) sg13g2_nand2_1 spare (
            .A (tie_low),
            .B (tie_low),
            .Y ()
        );
    end

    for (genvar index = 0; index < 2; index++) begin : nor2
        (* keep *) sg13g2_nor2_1 spare (
            .A (tie_low),
            .B (tie_low),
            .Y ()
        );
    end

    for (genvar index = 0; index < 2; index++) begin : inverter
        (* keep *) sg13g2_inv_1 spare (
            .A (tie_low),
            .Y ()
        );
    end

    (* keep *) sg13g2_and2_1 and2 (
        .A (tie_low),
        .B (tie_low),
        .X ()
    );

    (* keep *) sg13g2_or2_1 or2 (
        .A (tie_low),
        .B (tie_low),
        .X ()
    );

    (* keep *) sg13g2_mux2_1 mux2 (
        .A0 (tie_low),
        .A1 (tie_low),
        .S  (tie_low),
        .X  ()
    );

    (* keep *) sg13g2_xor2_1 xor2 (
        .A (tie_low),
        .B (tie_low),
        .X ()
    );

    (* keep *) sg13g2_a21oi_1 and_or_invert (
        .A1 (tie_low),
        .A2 (tie_low),
        .B1 (tie_low),
        .Y  ()
    );

    (* keep *) sg13g2_o21ai_1 or_and_invert (
        .A1 (tie_low),
        .A2 (tie_low),
        .B1 (tie_low),
        .Y  ()
    );

    (* keep *) sg13g2_buf_4 buffer (
        .A (tie_low),
        .X ()
    );

    // Spare clock gate of the group
    // The enable comes from a register reset to 0, never from a tie, because
    // a constant would stop the clock at the gate in timing, in shift too. A
    // change that takes the group into use drives the register's data input.
    if (GATE) begin : group_gate
        logic enable;

        (* keep *) sg13g2_dfrbpq_1 enable_register (
            .CLK     (parent_clock),
            .D       (tie_low),
            .RESET_B (reset_n),
            .Q       (enable)
        );

        hdm_clock_gate gate (
            .clock       (parent_clock),
            .enable      (enable),
            .test_enable (scan_enable),
            .gated_clock (gated_clock)
        );
    end else begin : group_member
        assign gated_clock = spare_clock;
    end

endmodule
