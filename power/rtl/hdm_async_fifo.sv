// Output FIFO, 16 x 33

module hdm_async_fifo (
    // write side (core_clk)
    input  logic        write_clock,
    input  logic        write_reset_n,
    input  logic        scan_en,
    input  logic        write_enable,
    input  logic [32:0] write_data,
    output logic        write_clear,
    output logic        write_nearly_full,

    // read side (fabric_clk)
    input  logic        read_clock,
    input  logic        read_reset_n,
    input  logic        read_enable,
    output logic [32:0] read_data,
    output logic        read_valid,
    output logic        read_clear
);

    localparam int DEPTH = 16;
    localparam logic [4:0] NEARLY_FULL = 5'd12;

    function automatic logic [4:0] to_gray(input logic [4:0] binary);
        return binary ^ (binary >> 1);
    endfunction

    function automatic logic [4:0] from_gray(input logic [4:0] gray);
        logic [4:0] binary;
        binary[4] = gray[4];
        for (int i = 3; i >= 0; i--) begin
            binary[i] = binary[i+1] ^ gray[i];
        end
        return binary;
    endfunction

    logic [DEPTH-1:0][32:0] words;

    logic [4:0] write_binary;
    logic [4:0] write_binary_next;
    logic [4:0] write_gray;
    logic [4:0] read_gray_synced;
    logic [4:0] used_next;
    logic       read_side_in_reset;
    logic [1:0] clear_delay;

    logic [4:0] read_binary;
    logic [4:0] read_gray;
    logic [4:0] write_gray_synced;
    logic       write_side_in_reset;

    // Bring the read side's reset to the write clock
    hdm_sync #(
        .WIDTH       (1),
        .STAGES      (2),
        .RESET_VALUE (1'b1)
    ) read_reset_sync (
        .clock   (write_clock),
        .reset_n (write_reset_n),
        .d       (~read_reset_n),
        .q       (read_side_in_reset)
    );

    // Delay the write-side clear by two cycles. The nearly-full flag rises first and
    // reaches every stall copy one cycle later, so the clear meets only stalled
    // cycles and never a write.
    always_ff @(posedge write_clock or negedge write_reset_n) begin
        if (!write_reset_n) begin
            clear_delay <= 2'b11;
        end else begin
            clear_delay <= {clear_delay[0], read_side_in_reset};
        end
    end

    assign write_clear = read_side_in_reset & clear_delay[0] & clear_delay[1];

    // Bring the read pointer to the write clock
    hdm_sync #(
        .WIDTH  (5),
        .STAGES (3)
    ) read_pointer_sync (
        .clock   (write_clock),
        .reset_n (write_reset_n),
        .d       (read_gray),
        .q       (read_gray_synced)
    );

    // Advance the write pointer
    assign write_binary_next = write_clear ? 5'd0 : write_binary + {4'd0, write_enable};
    assign used_next = write_binary_next - from_gray(read_gray_synced);

    always_ff @(posedge write_clock or negedge write_reset_n) begin
        if (!write_reset_n) begin
            write_binary <= 5'd0;
            write_gray <= 5'd0;
            write_nearly_full <= 1'b1;
        end else begin
            write_binary <= write_binary_next;
            write_gray <= to_gray(write_binary_next);
            write_nearly_full <= read_side_in_reset | (used_next >= NEARLY_FULL);
        end
    end

    // Store the word, each on a clock that runs only in its write cycle
    for (genvar index = 0; index < DEPTH; index++) begin : memory
        logic        word_write;
        logic        word_clock;
        logic [32:0] word;

        assign word_write = write_enable & ~write_clear & (write_binary[3:0] == 4'(index));

        hdm_clock_gate gate (
            .clock       (write_clock),
            .enable      (word_write),
            .test_enable (scan_en),
            .gated_clock (word_clock)
        );

        always_ff @(posedge word_clock) begin
            word <= write_data;
        end

        assign words[index] = word;
    end

    // Bring the write side's reset to the read clock
    hdm_sync #(
        .WIDTH       (1),
        .STAGES      (2),
        .RESET_VALUE (1'b1)
    ) write_reset_sync (
        .clock   (read_clock),
        .reset_n (read_reset_n),
        .d       (~write_reset_n),
        .q       (write_side_in_reset)
    );

    assign read_clear = write_side_in_reset;

    // Bring the write pointer to the read clock. Three stages against two for the
    // clear keep a pointer reset from arriving ahead of its clear.
    hdm_sync #(
        .WIDTH  (5),
        .STAGES (3)
    ) write_pointer_sync (
        .clock   (read_clock),
        .reset_n (read_reset_n),
        .d       (write_gray),
        .q       (write_gray_synced)
    );

    // Offer the oldest word, never in a clear cycle
    assign read_valid = (read_gray != write_gray_synced) & ~read_clear;
    assign read_data = words[read_binary[3:0]];

    // Advance the read pointer
    always_ff @(posedge read_clock or negedge read_reset_n) begin
        if (!read_reset_n) begin
            read_binary <= 5'd0;
            read_gray <= 5'd0;
        end else if (read_clear) begin
            read_binary <= 5'd0;
            read_gray <= 5'd0;
        end else if (read_enable) begin
            read_binary <= read_binary + 5'd1;
            read_gray <= to_gray(read_binary + 5'd1);
        end
    end

endmodule
