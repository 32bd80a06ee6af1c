// 512 x 64 SRAM model with one BIST-port fault

module RM_IHPSG13_1P_512x64_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [8:0]  A_ADDR,
    input  [63:0] A_DIN,
    input         A_DLY,
    output [63:0] A_DOUT,
    input  [63:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [8:0]  A_BIST_ADDR,
    input  [63:0] A_BIST_DIN,
    input  [63:0] A_BIST_BM
);

    localparam TEXT_BYTES = 256;

    localparam [2:0] NO_FAULT = 3'd0;
    localparam [2:0] STUCK = 3'd1;
    localparam [2:0] TRANSITION = 3'd2;
    localparam [2:0] DECODER = 3'd3;
    localparam [2:0] COUPLING = 3'd4;
    localparam [2:0] MASK = 3'd5;

    reg [63:0] memory [0:511];
    reg [63:0] read_register;

    // Port selection
    wire        selected_clock;
    wire        selected_enable;
    wire        selected_write;
    wire        selected_read;
    wire [8:0]  selected_address;
    wire [63:0] selected_data;
    wire [63:0] selected_mask;

    assign selected_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
    assign selected_enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
    assign selected_write = A_BIST_EN ? A_BIST_WEN : A_WEN;
    assign selected_read = A_BIST_EN ? A_BIST_REN : A_REN;
    assign selected_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    assign selected_data = A_BIST_EN ? A_BIST_DIN : A_DIN;
    assign selected_mask = A_BIST_EN ? A_BIST_BM : A_BM;

    assign A_DOUT = read_register;

    // The fault of this instance
    reg [2:0] fault_class;
    reg [8:0] fault_address;
    reg [5:0] fault_bit;
    reg       fault_value;
    reg [8:0] fault_address_2;
    reg [5:0] fault_bit_2;

    integer sram_number;

    reg [8*TEXT_BYTES-1:0] instance_name;
    reg [8*TEXT_BYTES-1:0] fault_text;
    reg [8*TEXT_BYTES-1:0] candidate;
    reg [8*16-1:0]         class_word;
    reg [7:0]              character;

    integer name_length;
    integer candidate_length;
    integer field_count;
    integer field_digits;
    integer fields [0:5];
    integer lane;
    integer row;
    integer match_count;
    integer boundary;
    integer i;
    integer j;
    reg     in_class;
    reg     malformed;
    reg     same;

    initial begin
        fault_class = NO_FAULT;
        fault_address = 9'd0;
        fault_bit = 6'd0;
        fault_value = 1'b0;
        fault_address_2 = 9'd0;
        fault_bit_2 = 6'd0;

        // SRAM number from the instance name
        instance_name = 0;
        $sformat(instance_name, "%m");
        name_length = 0;
        for (i = 0; i < TEXT_BYTES; i = i + 1) begin
            if (instance_name[8*i +: 8] != 8'd0) begin
                name_length = i + 1;
            end
        end

        // An escaped name of a flat netlist may end in a space
        boundary = 0;
        while (name_length > 0 && boundary == 0) begin
            if (instance_name[7:0] == " ") begin
                instance_name = instance_name >> 8;
                name_length = name_length - 1;
            end else begin
                boundary = 1;
            end
        end

        sram_number = -1;
        match_count = 0;
        for (j = 0; j < 8; j = j + 1) begin
            lane = j / 2 % 2;
            row = j % 2;
            candidate = 0;
            if (j < 4) begin
                $sformat(candidate, "trace_store.lane_column[%0d].bank_row[%0d].sram.memory", lane, row);
            end else begin
                $sformat(candidate, "state_store.lane_column[%0d].field_row[%0d].sram.memory", lane, row);
            end
            candidate_length = 0;
            for (i = 0; i < TEXT_BYTES; i = i + 1) begin
                if (candidate[8*i +: 8] != 8'd0) begin
                    candidate_length = i + 1;
                end
            end
            same = name_length >= candidate_length;
            for (i = 0; i < candidate_length; i = i + 1) begin
                if (instance_name[8*i +: 8] != candidate[8*i +: 8]) begin
                    same = 0;
                end
            end
            // Any prefix may stand before the store's name: a flat netlist's
            // escaped name, or a flattened one such as u_trace_store
            if (same && name_length > candidate_length) begin
                character = instance_name[8*candidate_length +: 8];
                same = character == "." || character == "\\" || character == "_";
            end
            if (same) begin
                sram_number = j;
                match_count = match_count + 1;
            end
        end
        if (match_count != 1) begin
            $fatal(1, "%m: the instance name matches no SRAM of hdm");
        end

        // Plus-argument CLASS:SRAM:ADDRESS:BIT:VALUE[:ADDRESS2:BIT2]
        fault_text = 0;
        if ($value$plusargs("mem_fault=%s", fault_text)) begin
            class_word = 0;
            in_class = 1;
            malformed = 0;
            field_count = 0;
            field_digits = 0;
            for (i = 0; i < 6; i = i + 1) begin
                fields[i] = 0;
            end
            for (i = TEXT_BYTES - 1; i >= 0; i = i - 1) begin
                character = fault_text[8*i +: 8];
                if (character == 8'd0) begin
                    if (!in_class || class_word != 0) begin
                        malformed = 1;
                    end
                end else if (in_class) begin
                    if (character == ":") begin
                        in_class = 0;
                    end else if (class_word[8*15 +: 8] != 8'd0) begin
                        malformed = 1;
                    end else begin
                        class_word = {class_word[8*15-1:0], character};
                    end
                end else if (character == ":") begin
                    if (field_digits == 0) begin
                        malformed = 1;
                    end
                    field_count = field_count + 1;
                    field_digits = 0;
                end else if (character >= "0" && character <= "9" && field_count < 6 && field_digits < 6) begin
                    fields[field_count] = fields[field_count] * 10 + {24'd0, character} - 48;
                    field_digits = field_digits + 1;
                end else begin
                    malformed = 1;
                end
            end
            if (field_digits == 0) begin
                malformed = 1;
            end else begin
                field_count = field_count + 1;
            end

            if (class_word == "stuck") begin
                fault_class = STUCK;
            end else if (class_word == "transition") begin
                fault_class = TRANSITION;
            end else if (class_word == "decoder") begin
                fault_class = DECODER;
            end else if (class_word == "coupling") begin
                fault_class = COUPLING;
            end else if (class_word == "mask") begin
                fault_class = MASK;
            end else begin
                malformed = 1;
            end

            if (fault_class == DECODER || fault_class == COUPLING) begin
                if (field_count != 6) begin
                    malformed = 1;
                end
            end else if (field_count != 4) begin
                malformed = 1;
            end
            if (fields[0] > 7 || fields[1] > 511 || fields[2] > 63 || fields[3] > 1) begin
                malformed = 1;
            end
            if (field_count == 6 && (fields[4] > 511 || fields[5] > 63)) begin
                malformed = 1;
            end

            // A fault that changes nothing would pass unseen
            if (fault_class == DECODER && fields[1] == fields[4]) begin
                malformed = 1;
            end
            if (fault_class == COUPLING && fields[1] == fields[4] && fields[2] == fields[5]) begin
                malformed = 1;
            end

            if (malformed) begin
                $fatal(1, "%m: malformed +mem_fault=%0s", fault_text);
            end

            if (fields[0] == sram_number) begin
                fault_address = fields[1][8:0];
                fault_bit = fields[2][5:0];
                fault_value = fields[3][0];
                fault_address_2 = fields[4][8:0];
                fault_bit_2 = fields[5][5:0];
                $display("mem_fault %0s in SRAM %0d at %m", fault_text, sram_number);
            end else begin
                fault_class = NO_FAULT;
            end
        end
    end

    // Tests that the fault lasts, by +mem_fault_tests=N: the fault acts
    // while this SRAM has seen fewer than N falls of A_BIST_EN, and in every
    // test without the plus-argument or with N = 0
    integer fault_tests;
    integer tests_seen;
    reg     bist_enable_before;

    initial begin
        if (!$value$plusargs("mem_fault_tests=%d", fault_tests)) begin
            fault_tests = 0;
        end
        if (fault_tests < 0) begin
            $fatal(1, "%m: malformed +mem_fault_tests=%0d", fault_tests);
        end
        tests_seen = 0;
        bist_enable_before = 1'b0;
    end

    // A_BIST_EN changes only with an idle cycle on either side, so a fall
    // seen at the next clock edge ends the test before any later access
    always @(posedge A_CLK) begin
        if (bist_enable_before === 1'b1 && A_BIST_EN === 1'b0) begin
            tests_seen <= tests_seen + 1;
        end
        bist_enable_before <= A_BIST_EN;
    end

    wire fault_lasts = fault_tests == 0 || tests_seen < fault_tests;

    // Access, faults on the BIST port only
    reg        bist;
    reg [8:0]  address;
    reg [63:0] mask;
    reg [63:0] old_word;
    reg [63:0] new_word;
    reg [63:0] victim_word;
    reg        coupled;

    always @(posedge selected_clock) begin
        bist = A_BIST_EN === 1'b1 && fault_lasts;
        address = selected_address;
        mask = selected_mask;
        coupled = 0;
        if (bist && fault_class == DECODER && address == fault_address) begin
            address = fault_address_2;
        end
        if (bist && fault_class == MASK) begin
            mask[fault_bit] = fault_value;
        end

        if (selected_enable == 1'b1 && selected_write == 1'b1) begin
            old_word = memory[address];
            new_word = (old_word & ~mask) | (selected_data & mask);
            if (bist && address == fault_address) begin
                if (fault_class == STUCK) begin
                    new_word[fault_bit] = fault_value;
                end
                if (fault_class == TRANSITION && old_word[fault_bit] === ~fault_value && new_word[fault_bit] === fault_value) begin
                    new_word[fault_bit] = old_word[fault_bit];
                end
                if (fault_class == COUPLING && old_word[fault_bit] === 1'b0 && new_word[fault_bit] === 1'b1) begin
                    coupled = 1;
                end
            end
            memory[address] <= new_word;

            // The victim may sit in the word just written
            if (coupled) begin
                if (fault_address_2 == address) begin
                    victim_word = new_word;
                end else begin
                    victim_word = memory[fault_address_2];
                end
                victim_word[fault_bit_2] = fault_value;
                memory[fault_address_2] <= victim_word;
                if (fault_address_2 == address) begin
                    new_word = victim_word;
                end
            end

            if (selected_read == 1'b1) begin
                if (bist && fault_class == STUCK && address == fault_address) begin
                    new_word[fault_bit] = fault_value;
                end
                read_register <= new_word;
            end
        end else if (selected_enable == 1'b1 && selected_read == 1'b1) begin
            old_word = memory[address];
            if (bist && fault_class == STUCK && address == fault_address) begin
                old_word[fault_bit] = fault_value;
            end
            read_register <= old_word;
        end
    end

endmodule
