// Trace store

module hdm_trace_store (
    input  logic             core_clk,
    input  logic             core_reset_n,
    input  logic             scan_en,
    input  logic             test_mode,
    input  logic             stall_next,

    // ingest writes
    input  logic             trace_write,
    input  logic             trace_write_lane,
    input  logic [8:0]       trace_write_address,
    input  logic [63:0]      trace_write_data,

    // bank hand-over
    input  logic             block_taken,

    // processing reads
    input  logic             trace_read,
    input  logic [8:0]       trace_read_address,
    output logic [1:0][63:0] trace_read_data,

    // memory self-test
    input  logic             test_clock_on,
    input  logic             test_clear,
    input  logic             test_enable,
    input  logic             test_access,
    input  logic             test_write,
    input  logic             test_read,
    input  logic [8:0]       test_address,
    input  logic             test_data_even,
    input  logic             test_data_odd,
    input  logic             test_mask_even,
    input  logic             test_mask_odd,
    output logic [3:0]       test_failed,
    output logic [3:0]       test_fail_event
);

    // Swap banks on the ungated clock
    logic processing_bank;

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            processing_bank <= 1'b0;
        end else if (block_taken) begin
            processing_bank <= ~processing_bank;
        end
    end

    // Place one SRAM per lane and bank
    logic [1:0][1:0][63:0] bank_read_data;

    for (genvar lane = 0; lane < 2; lane++) begin : lane_column
        for (genvar bank = 0; bank < 2; bank++) begin : bank_row

            // Copy the stall beside the pins
            logic stall;
            logic gated_clock;
            logic test_read_taken;

            always_ff @(posedge core_clk or negedge core_reset_n) begin
                if (!core_reset_n) begin
                    stall <= 1'b1;
                end else begin
                    stall <= stall_next;
                end
            end

            // A self-test read opens the read register's clock with the stall set
            hdm_clock_gate gate (
                .clock       (core_clk),
                .enable      (~stall | test_read_taken),
                .test_enable (scan_en),
                .gated_clock (gated_clock)
            );

            // Register the read request
            logic       read_enable;
            logic [8:0] read_address;

            always_ff @(posedge gated_clock or negedge core_reset_n) begin
                if (!core_reset_n) begin
                    read_enable <= 1'b0;
                    read_address <= 9'd0;
                end else begin
                    read_enable <= trace_read;
                    if (trace_read) begin
                        read_address <= trace_read_address;
                    end
                end
            end

            // Give the port to its owner. The ingest's writes bypass the stall,
            // so that beats which arrive while the processing side is stalled
            // are kept.
            logic        owned;
            logic        sram_enable;
            logic [8:0]  sram_address;
            logic [63:0] sram_read_data;

            assign owned = processing_bank == 1'(bank);
            assign sram_enable = owned ? (read_enable & ~stall) : (trace_write & (trace_write_lane == 1'(lane)));
            assign sram_address = owned ? read_address : trace_write_address;

            // Self-test collar beside the SRAM's control pins
            logic        bist_enable;
            logic        bist_access;
            logic        bist_write;
            logic        bist_read;
            logic [8:0]  bist_address;
            logic [63:0] bist_write_data;
            logic [63:0] bist_bit_mask;
            logic [63:0] read_data;

            hdm_memtest_collar collar (
                .core_clk        (core_clk),
                .core_reset_n    (core_reset_n),
                .scan_en         (scan_en),
                .clock_on        (test_clock_on),
                .clear           (test_clear),
                .enable          (test_enable),
                .access          (test_access),
                .write           (test_write),
                .read            (test_read),
                .address         (test_address),
                .data_even       (test_data_even),
                .data_odd        (test_data_odd),
                .mask_even       (test_mask_even),
                .mask_odd        (test_mask_odd),
                .bist_enable     (bist_enable),
                .bist_access     (bist_access),
                .bist_write      (bist_write),
                .bist_read       (bist_read),
                .bist_address    (bist_address),
                .bist_write_data (bist_write_data),
                .bist_bit_mask   (bist_bit_mask),
                .read_taken      (test_read_taken),
                .read_data       (read_data),
                .failed          (test_failed[2 * lane + bank]),
                .fail_event      (test_fail_event[2 * lane + bank])
            );

            hdm_sram sram (
                .clock           (core_clk),
                .enable          (sram_enable),
                .write           (~owned),
                .address         (sram_address),
                .write_data      (trace_write_data),
                .bit_mask        ({64{1'b1}}),
                .read_data       (sram_read_data),
                .test_mode       (test_mode),
                .reset_n         (core_reset_n),
                .bist_enable     (bist_enable),
                .bist_access     (bist_access),
                .bist_write      (bist_write),
                .bist_read       (bist_read),
                .bist_address    (bist_address),
                .bist_write_data (bist_write_data),
                .bist_bit_mask   (bist_bit_mask)
            );

            // Register the read data at the pins after a read only
            // The SRAM holds its output while its enable is low, so the
            // register loads in the cycle after the read and holds otherwise,
            // a self-test read included.
            logic        read_done;
            logic        read_clock;

            always_ff @(posedge gated_clock or negedge core_reset_n) begin
                if (!core_reset_n) begin
                    read_done <= 1'b0;
                end else begin
                    read_done <= owned & read_enable;
                end
            end

            hdm_clock_gate read_gate (
                .clock       (gated_clock),
                .enable      (read_done | test_read_taken),
                .test_enable (scan_en),
                .gated_clock (read_clock)
            );

            always_ff @(posedge read_clock or negedge core_reset_n) begin
                if (!core_reset_n) begin
                    read_data <= 64'd0;
                end else begin
                    read_data <= sram_read_data;
                end
            end

            assign bank_read_data[lane][bank] = read_data;
        end

        assign trace_read_data[lane] = bank_read_data[lane][processing_bank];
    end

endmodule
