// SRAM schedule and group buffer rules

module hdm_schedule_rules (
    input logic       core_clk,
    input logic       core_reset_n,
    input logic       fabric_reset_n,
    input logic       stall_next,

    // ingest writes and bank hand-over
    input logic       trace_write,
    input logic       trace_write_lane,
    input logic [8:0] trace_write_address,
    input logic       block_taken,

    // sequencer schedule
    input logic       trace_read,
    input logic [8:0] trace_read_address,
    input logic       state_read,
    input logic [8:0] state_read_address,
    input logic       state_write_slot,
    input logic       state_write,
    input logic [1:0] block_phase,
    input logic       newer_field
);

    timeunit 1ns;
    timeprecision 1ps;

    import hdm_schedule_tally::*;

    // Arming after both resets
    bit core_reset_seen;
    bit fabric_reset_seen;

    always @(core_reset_n or fabric_reset_n) begin
        if (core_reset_n === 1'b0) begin
            core_reset_seen = 1'b1;
        end
        if (fabric_reset_n === 1'b0) begin
            fabric_reset_seen = 1'b1;
        end
        armed = core_reset_seen && fabric_reset_seen;
    end

    final begin
        report();
    end

    // Processing side's stall register
    logic stall;

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            stall <= 1'b1;
        end else begin
            stall <= stall_next;
        end
    end

    // Processing side's bank
    logic processing_bank;

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            processing_bank <= 1'b0;
        end else if (block_taken) begin
            processing_bank <= ~processing_bank;
        end
    end

    // Requests held beside the pins
    // A request registered at R0 is due at the pins in the next processing
    // cycle (R1), and a stalled cycle moves nothing.
    logic       trace_read_due;
    logic [8:0] trace_read_due_address;
    logic       state_read_due;
    logic [8:0] state_read_due_address;
    logic       state_slot_due;
    logic [1:0] state_write_due;

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            trace_read_due <= 1'b0;
            trace_read_due_address <= 9'd0;
            state_read_due <= 1'b0;
            state_read_due_address <= 9'd0;
            state_slot_due <= 1'b0;
            state_write_due <= 2'b00;
        end else if (!stall) begin
            trace_read_due <= trace_read;
            trace_read_due_address <= trace_read_address;
            state_read_due <= state_read;
            state_read_due_address <= state_read_address;
            state_slot_due <= state_write_slot;

            // Ordinary writes by field
            for (int field = 0; field < 2; field++) begin
                state_write_due[field] <= state_write & ((block_phase != 2'd3) | (newer_field == 1'(field)));
            end
        end
    end

    // Trace SRAMs
    for (genvar lane = 0; lane < 2; lane++) begin : trace_lane
        for (genvar bank = 0; bank < 2; bank++) begin : trace_bank
            logic       enable;
            logic       write;
            logic       read;
            logic [8:0] address;
            logic       processing_owns;
            logic       ingest_write;
            logic       lane_read;
            string      name;

            assign enable = trace_store.lane_column[lane].bank_row[bank].sram.memory.A_MEN;
            assign write = trace_store.lane_column[lane].bank_row[bank].sram.memory.A_WEN;
            assign read = trace_store.lane_column[lane].bank_row[bank].sram.memory.A_REN;
            assign address = trace_store.lane_column[lane].bank_row[bank].sram.memory.A_ADDR;

            assign processing_owns = processing_bank == 1'(bank);
            assign ingest_write = ~processing_owns & trace_write & (trace_write_lane == 1'(lane));
            assign lane_read = processing_owns & trace_read_due & ~stall;

            initial begin
                name = $sformatf("trace SRAM T[%0d][%0d]", lane, bank);
            end

            // Rules sram_stall and sram_schedule
            always @(posedge core_clk) begin
                if (armed && processing_owns && stall) begin
                    if (enable !== 1'b0) begin
                        fail(SRAM_STALL, $sformatf("%s: A_MEN %b while the stall holds the processing side", name, enable));
                    end else begin
                        pass(SRAM_STALL);
                    end
                end else if (armed && enable !== 1'b0) begin
                    if (!ingest_write && !lane_read) begin
                        fail(SRAM_SCHEDULE, $sformatf("%s: A_MEN %b with neither the ingest's write nor the lane's read due (%s bank)",
                                                      name, enable, processing_owns ? "processing" : "ingest"));
                    end else begin
                        pass(SRAM_SCHEDULE);
                    end
                end
            end

            // Rule sram_access
            always @(posedge core_clk) begin
                if (armed && ingest_write) begin
                    if (enable !== 1'b1 || write !== 1'b1 || address !== trace_write_address) begin
                        fail(SRAM_ACCESS, $sformatf("%s: ingest write to %0d due, pins A_MEN %b A_WEN %b A_ADDR %0d",
                                                    name, trace_write_address, enable, write, address));
                    end else begin
                        pass(SRAM_ACCESS);
                    end
                end
                if (armed && lane_read) begin
                    if (enable !== 1'b1 || write !== 1'b0 || read !== 1'b1 || address !== trace_read_due_address) begin
                        fail(SRAM_ACCESS, $sformatf("%s: lane read of %0d due, pins A_MEN %b A_WEN %b A_REN %b A_ADDR %0d",
                                                    name, trace_read_due_address, enable, write, read, address));
                    end else begin
                        pass(SRAM_ACCESS);
                    end
                end
            end
        end
    end

    // State SRAMs
    for (genvar lane = 0; lane < 2; lane++) begin : state_lane
        for (genvar field = 0; field < 2; field++) begin : state_field
            logic       enable;
            logic       write;
            logic       read;
            logic [8:0] address;
            logic       read_slot;
            logic       write_slot;
            string      name;

            assign enable = state_store.lane_column[lane].field_row[field].sram.memory.A_MEN;
            assign write = state_store.lane_column[lane].field_row[field].sram.memory.A_WEN;
            assign read = state_store.lane_column[lane].field_row[field].sram.memory.A_REN;
            assign address = state_store.lane_column[lane].field_row[field].sram.memory.A_ADDR;

            assign read_slot = state_read_due & ~stall;
            assign write_slot = state_slot_due & ~stall;

            initial begin
                name = $sformatf("state SRAM S[%0d][%s]", lane, field ? "b" : "a");
            end

            // Rules sram_stall and sram_schedule
            always @(posedge core_clk) begin
                if (armed && stall) begin
                    if (enable !== 1'b0) begin
                        fail(SRAM_STALL, $sformatf("%s: A_MEN %b while the stall holds the processing side", name, enable));
                    end else begin
                        pass(SRAM_STALL);
                    end
                end else if (armed && enable !== 1'b0) begin
                    if (!read_slot && !write_slot) begin
                        fail(SRAM_SCHEDULE, $sformatf("%s: A_MEN %b outside its read and write slots", name, enable));
                    end else begin
                        pass(SRAM_SCHEDULE);
                    end
                end
            end

            // Rule sram_access
            always @(posedge core_clk) begin
                if (armed && read_slot) begin
                    if (enable !== 1'b1 || write !== 1'b0 || read !== 1'b1 || address !== state_read_due_address) begin
                        fail(SRAM_ACCESS, $sformatf("%s: read of %0d due, pins A_MEN %b A_WEN %b A_REN %b A_ADDR %0d",
                                                    name, state_read_due_address, enable, write, read, address));
                    end else begin
                        pass(SRAM_ACCESS);
                    end
                end
                if (armed && write_slot && (state_write_due[field] || enable === 1'b1)) begin
                    if (enable !== 1'b1 || write !== 1'b1 || read !== 1'b0) begin
                        fail(SRAM_ACCESS, $sformatf("%s: write due in its slot, pins A_MEN %b A_WEN %b A_REN %b",
                                                    name, enable, write, read));
                    end else begin
                        pass(SRAM_ACCESS);
                    end
                end
            end
        end
    end

    // Group buffer loads
    // The read data is registered at the pins one processing cycle after the
    // read, and a buffer word takes it in the next cycle, the only one in
    // which the pins hold its shot. The word of shot s of round r lies at
    // address 128 s + r and goes to buffer r mod 2.
    logic       read_data_due;
    logic [1:0] read_data_shot;
    logic       read_data_buffer;
    logic       load_due;
    logic [1:0] load_shot;
    logic       load_buffer;

    always_ff @(posedge core_clk or negedge core_reset_n) begin
        if (!core_reset_n) begin
            read_data_due <= 1'b0;
            read_data_shot <= 2'd0;
            read_data_buffer <= 1'b0;
            load_due <= 1'b0;
            load_shot <= 2'd0;
            load_buffer <= 1'b0;
        end else if (!stall) begin
            read_data_due <= trace_read_due;
            read_data_shot <= trace_read_due_address[8:7];
            read_data_buffer <= trace_read_due_address[0];
            load_due <= read_data_due;
            load_shot <= read_data_shot;
            load_buffer <= read_data_buffer;
        end
    end

    for (genvar lane = 0; lane < 2; lane++) begin : buffer_lane
        for (genvar group = 0; group < 2; group++) begin : buffer_group
            for (genvar shot = 0; shot < 4; shot++) begin : buffer_word
                logic  word_load;
                logic  word_clock;
                logic  load_cycle;
                string name;

                assign word_load = lanes[lane].lane_unit.buffer_group[group].buffer_word[shot].word_load;
                assign word_clock = lanes[lane].lane_unit.buffer_group[group].buffer_word[shot].word_clock;
                assign load_cycle = load_due & (load_buffer == 1'(group)) & (load_shot == 2'(shot));

                initial begin
                    name = $sformatf("lane %0d buffer %0d word of shot %0d", lane, group, shot);
                end

                // Rule buffer_enable
                always @(posedge core_clk) begin
                    if (armed && !stall) begin
                        if (word_load !== load_cycle) begin
                            fail(BUFFER_ENABLE, $sformatf("%s: load enable %b where its load cycle is %b",
                                                          name, word_load, load_cycle));
                        end else begin
                            pass(BUFFER_ENABLE);
                        end
                    end
                end

                // Rule buffer_clock
                always @(posedge word_clock) begin
                    if (armed) begin
                        if (!load_cycle || stall) begin
                            fail(BUFFER_CLOCK, $sformatf("%s: clock pulse outside its load cycle", name));
                        end else begin
                            pass(BUFFER_CLOCK);
                        end
                    end
                end
            end
        end
    end

endmodule
