// SRAM wrapper, 512 x 64, with the memory self-test's BIST port

module hdm_sram (
    input  logic        clock,
    input  logic        enable,
    input  logic        write,
    input  logic [8:0]  address,
    input  logic [63:0] write_data,
    input  logic [63:0] bit_mask,
    output logic [63:0] read_data,

    // BIST port, from the self-test's collar
    input  logic        test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        reset_n,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        bist_enable,
    input  logic        bist_access,
    input  logic        bist_write,
    input  logic        bist_read,
    input  logic [8:0]  bist_address,
    input  logic [63:0] bist_write_data,
    input  logic [63:0] bist_bit_mask
);

    logic read;
    logic bist_selected;

    assign read = enable & ~write;

    // test_mode holds the BIST port off, so that shift and capture never
    // switch it
    assign bist_selected = bist_enable & ~test_mode;

    // A_BIST_CLK on A_CLK's net, A_DLY at 1 as the datasheet asks
    RM_IHPSG13_1P_512x64_c2_bm_bist memory (
        .A_CLK       (clock),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (read),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (read_data),
        .A_BM        (bit_mask),
        .A_BIST_CLK  (clock),
        .A_BIST_EN   (bist_selected),
        .A_BIST_MEN  (bist_access),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (bist_read),
        .A_BIST_ADDR (bist_address),
        .A_BIST_DIN  (bist_write_data),
        .A_BIST_BM   (bist_bit_mask)
    );

`ifndef SYNTHESIS
    // Keep both ports idle in the cycle before and the cycle after each
    // change of A_BIST_EN: no access may be taken at the edge before the one
    // that first sees the new value, at that edge, or at the edge after it.
    // The check is off while the core reset is asserted until the first edge
    // after its release, and while test_mode is 1, where the contents are
    // undefined.
    logic armed;
    logic enable_before;
    logic access_before;
    logic changed_before;
    logic access_now;
    logic changed_now;

    assign access_now = enable | bist_access;
    assign changed_now = bist_selected != enable_before;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            armed <= 1'b0;
            enable_before <= 1'b0;
            access_before <= 1'b0;
            changed_before <= 1'b0;
        end else begin
            armed <= ~test_mode;
            enable_before <= bist_selected;
            access_before <= access_now;
            changed_before <= changed_now & armed & ~test_mode;
            if (armed && !test_mode) begin
                if (changed_now) begin
                    assert (!access_before && !access_now)
                    else $error("%m: access next to an A_BIST_EN change");
                end
                if (changed_before) begin
                    assert (!access_now)
                    else $error("%m: access in the cycle after an A_BIST_EN change");
                end
            end
        end
    end
`endif

endmodule
