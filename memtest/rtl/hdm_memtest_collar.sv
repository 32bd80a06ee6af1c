// Memory self-test collar of one SRAM
//
// Registers the controller's access beside the SRAM's BIST pins, drives the
// 64 data and mask pins from two nets each, and compares the SRAM's own read
// register with the expected word one cycle after each read.

module hdm_memtest_collar (
    input  logic        core_clk,
    input  logic        core_reset_n,
    input  logic        scan_en,

    // from the controller
    input  logic        clock_on,
    input  logic        clear,
    input  logic        enable,
    input  logic        access,
    input  logic        write,
    input  logic        read,
    input  logic [8:0]  address,
    input  logic        data_even,
    input  logic        data_odd,
    input  logic        mask_even,
    input  logic        mask_odd,

    // BIST pins of the SRAM
    output logic        bist_enable,
    output logic        bist_access,
    output logic        bist_write,
    output logic        bist_read,
    output logic [8:0]  bist_address,
    output logic [63:0] bist_write_data,
    output logic [63:0] bist_bit_mask,

    // the SRAM's read register, loaded in the cycle after each read
    output logic        read_taken,
    input  logic [63:0] read_data,

    // result
    output logic        failed,
    output logic        fail_event
);

    logic gated_clock;

    hdm_clock_gate gate (
        .clock       (core_clk),
        .enable      (clock_on),
        .test_enable (scan_en),
        .gated_clock (gated_clock)
    );

    // Register the access beside the pins
    logic bit_even;
    logic bit_odd;
    logic mask_bit_even;
    logic mask_bit_odd;

    always_ff @(posedge gated_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            bist_enable <= 1'b0;
            bist_access <= 1'b0;
            bist_write <= 1'b0;
            bist_read <= 1'b0;
            bist_address <= 9'd0;
            bit_even <= 1'b0;
            bit_odd <= 1'b0;
            mask_bit_even <= 1'b0;
            mask_bit_odd <= 1'b0;
        end else begin
            bist_enable <= enable;
            bist_access <= access;
            bist_write <= write;
            bist_read <= read;
            bist_address <= address;
            bit_even <= data_even;
            bit_odd <= data_odd;
            mask_bit_even <= mask_even;
            mask_bit_odd <= mask_odd;
        end
    end

    assign bist_write_data = {32{bit_odd, bit_even}};
    assign bist_bit_mask = {32{mask_bit_odd, mask_bit_even}};

    // Follow each read to the read register, with its expected word
    logic expect_even;
    logic expect_odd;
    logic compare;
    logic compare_even;
    logic compare_odd;

    always_ff @(posedge gated_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            read_taken <= 1'b0;
            expect_even <= 1'b0;
            expect_odd <= 1'b0;
            compare <= 1'b0;
            compare_even <= 1'b0;
            compare_odd <= 1'b0;
        end else begin
            read_taken <= bist_access & bist_read;
            expect_even <= bit_even;
            expect_odd <= bit_odd;
            compare <= read_taken;
            compare_even <= expect_even;
            compare_odd <= expect_odd;
        end
    end

    // Compare and keep the flag
    logic mismatch;

    assign mismatch = compare & (read_data != {32{compare_odd, compare_even}});

    always_ff @(posedge gated_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            failed <= 1'b0;
            fail_event <= 1'b0;
        end else if (clear) begin
            failed <= 1'b0;
            fail_event <= 1'b0;
        end else begin
            failed <= failed | mismatch;
            fail_event <= mismatch & ~failed;
        end
    end

endmodule
