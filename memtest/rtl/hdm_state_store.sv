// Window state store

module hdm_state_store (
    input  logic                  core_clk,
    input  logic                  core_reset_n,
    input  logic                  scan_en,
    input  logic                  test_mode,
    input  logic                  stall_next,

    // block settings
    input  logic [1:0]            block_phase,
    input  logic                  newer_field,

    // schedule
    input  logic                  state_read,
    input  logic [8:0]            state_read_address,
    input  logic                  state_write_slot,
    input  logic                  state_write,
    input  logic [8:0]            state_write_address,

    // words by lane and field
    input  logic [1:0][1:0][47:0] state_write_data,
    output logic [1:0][1:0][63:0] state_read_data,

    // new phase from the arctangent
    input  logic                  phase_valid,
    input  logic [15:0]           phase_value,
    input  logic [9:0]            phase_position,

    // memory self-test
    input  logic                  test_clock_on,
    input  logic                  test_clear,
    input  logic                  test_enable,
    input  logic                  test_access,
    input  logic                  test_write,
    input  logic                  test_read,
    input  logic [8:0]            test_address,
    input  logic                  test_data_even,
    input  logic                  test_data_odd,
    input  logic                  test_mask_even,
    input  logic                  test_mask_odd,
    output logic [3:0]            test_failed,
    output logic [3:0]            test_fail_event
);

    // Place one SRAM per lane and window field
    for (genvar lane = 0; lane < 2; lane++) begin : lane_column
        for (genvar field = 0; field < 2; field++) begin : field_row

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

            // Select the writes of this SRAM
            logic ordinary_write;
            logic phase_arrives;

            assign ordinary_write = (block_phase != 2'd3) | (newer_field == 1'(field));
            assign phase_arrives = phase_valid & (phase_position[2] == 1'(lane)) & (newer_field != 1'(field));

            // Hold a new phase until the write slot
            logic        writeback_pending;
            logic [15:0] writeback_phase;
            logic [8:0]  writeback_address;

            always_ff @(posedge gated_clock or negedge core_reset_n) begin
                if (!core_reset_n) begin
                    writeback_pending <= 1'b0;
                end else if (phase_arrives) begin
                    writeback_pending <= 1'b1;
                end else if (state_write_slot) begin
                    writeback_pending <= 1'b0;
                end
            end

            logic writeback_clock;

            hdm_clock_gate writeback_gate (
                .clock       (gated_clock),
                .enable      (phase_arrives),
                .test_enable (scan_en),
                .gated_clock (writeback_clock)
            );

            always_ff @(posedge writeback_clock or negedge core_reset_n) begin
                if (!core_reset_n) begin
                    writeback_phase <= 16'd0;
                    writeback_address <= 9'd0;
                end else begin
                    writeback_phase <= phase_value;
                    writeback_address <= {phase_position[9:3], phase_position[1:0]};
                end
            end

            // Register the request beside the pins
            logic        enable;
            logic        write;
            logic        full_word;
            logic [8:0]  address;
            logic [63:0] write_data;
            logic        phase_write;
            logic        ordinary_write_request;
            logic        data_load;
            logic        data_clock;

            assign phase_write = state_write_slot & writeback_pending;
            assign ordinary_write_request = state_write & ordinary_write;
            assign data_load = ~state_read & (phase_write | ordinary_write_request);

            always_ff @(posedge gated_clock or negedge core_reset_n) begin
                if (!core_reset_n) begin
                    enable <= 1'b0;
                    write <= 1'b0;
                    full_word <= 1'b0;
                    address <= 9'd0;
                end else begin
                    enable <= 1'b0;
                    if (state_read) begin
                        enable <= 1'b1;
                        write <= 1'b0;
                        address <= state_read_address;
                    end else if (phase_write) begin
                        enable <= 1'b1;
                        write <= 1'b1;
                        full_word <= 1'b1;
                        address <= writeback_address;
                    end else if (ordinary_write_request) begin
                        enable <= 1'b1;
                        write <= 1'b1;
                        full_word <= 1'b0;
                        address <= state_write_address;
                    end
                end
            end

            // Clock the write data only in a write cycle
            hdm_clock_gate data_gate (
                .clock       (gated_clock),
                .enable      (data_load),
                .test_enable (scan_en),
                .gated_clock (data_clock)
            );

            always_ff @(posedge data_clock or negedge core_reset_n) begin
                if (!core_reset_n) begin
                    write_data <= 64'd0;
                end else if (phase_write) begin
                    write_data <= {writeback_phase, 48'd0};
                end else begin
                    write_data <= {16'd0, state_write_data[lane][field]};
                end
            end

            // Mask the phase slot on ordinary writes
            logic        sram_enable;
            logic [63:0] sram_read_data;

            assign sram_enable = enable & ~stall;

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
                .failed          (test_failed[2 * lane + field]),
                .fail_event      (test_fail_event[2 * lane + field])
            );

            hdm_sram sram (
                .clock           (core_clk),
                .enable          (sram_enable),
                .write           (write),
                .address         (address),
                .write_data      (write_data),
                .bit_mask        ({{16{full_word}}, {48{1'b1}}}),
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
                    read_done <= enable & ~write;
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

            assign state_read_data[lane][field] = read_data;

`ifndef SYNTHESIS
            // Check one write per position and block. A block begins with
            // the read of address 0, and each position that it read must have
            // been written exactly once by the time the next block begins.
            logic [511:0] read_positions;
            logic [511:0] written_positions;

            always_ff @(posedge core_clk or negedge core_reset_n) begin
                if (!core_reset_n) begin
                    read_positions <= '0;
                    written_positions <= '0;
                end else if (sram_enable && !write) begin
                    if (address == 9'd0) begin
                        assert (written_positions == read_positions)
                        else $error("state SRAM lane %0d field %0d: a position of the last block was not written once",
                                    lane, field);
                        read_positions <= 512'd1;
                        written_positions <= '0;
                    end else begin
                        read_positions[address] <= 1'b1;
                    end
                end else if (sram_enable && write) begin
                    assert (read_positions[address] && !written_positions[address])
                    else $error("state SRAM lane %0d field %0d: write to position %0d not read or written before in this block",
                                lane, field, address);
                    written_positions[address] <= 1'b1;
                end
            end
`endif
        end
    end

endmodule
