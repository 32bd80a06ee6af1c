// Memory self-test controller
//
// Runs March C- on a solid and on a checkerboard background and then the
// bit-mask element, first on the trace store's four SRAMs together and then
// on the state store's four. The collars register every access one cycle
// later beside the SRAM pins, so an access issued here reaches the SRAMs two
// edges later. Both ports of an SRAM stay idle for a cycle on each side of
// each change of its A_BIST_EN.

module hdm_memtest (
    input  logic        core_clk,
    input  logic        core_reset_n,
    input  logic        scan_en,

    // hand-off from the parser and the sequencer
    input  logic        test_pending,
    input  logic        test_idle,
    input  logic        test_done,
    output logic        test_finished,

    // accesses to the collars
    output logic        collar_clock_on,
    output logic        clear,
    output logic [1:0]  store_enable,
    output logic [1:0]  store_access,
    output logic        write,
    output logic        read,
    output logic [8:0]  address,
    output logic        data_even,
    output logic        data_odd,
    output logic        mask_even,
    output logic        mask_odd,

    // failures seen by the collars, SRAM 0 to 7
    input  logic [7:0]  fail_event,
    output logic [16:0] first_failure
);

    localparam logic [2:0] IDLE = 3'd0;
    localparam logic [2:0] ENTER = 3'd1;
    localparam logic [2:0] MARCH = 3'd2;
    localparam logic [2:0] LEAVE = 3'd3;
    localparam logic [2:0] SWITCH = 3'd4;
    localparam logic [2:0] DRAIN = 3'd5;

    localparam logic [3:0] BIT_MASK_ELEMENT = 4'd12;

    // Open the controller's clock while a test is pending or running
    logic running;
    logic clock_enable;
    logic gated_clock;

    assign clock_enable = test_pending | running | test_finished;

    hdm_clock_gate gate (
        .clock       (core_clk),
        .enable      (clock_enable),
        .test_enable (scan_en),
        .gated_clock (gated_clock)
    );

    // Sequence
    logic [2:0] state;
    logic       store;
    logic [1:0] count;
    logic [3:0] element;
    logic [8:0] index;
    logic [1:0] access;

    // Decode the next access of the march
    logic [3:0] march_element;
    logic       checkerboard;
    logic       down;
    logic [1:0] last_access;
    logic       element_write_only;
    logic       element_read_only;
    logic [8:0] access_address;
    logic       access_write;
    logic       access_value;
    logic       last_of_element;
    logic       last_of_store;

    // Elements 6 to 11 repeat 0 to 5 on the checkerboard
    assign checkerboard = element >= 4'd6;
    assign march_element = checkerboard ? element - 4'd6 : element;
    assign down = (march_element == 4'd3) | (march_element == 4'd4);
    assign element_write_only = (element != BIT_MASK_ELEMENT) & (march_element == 4'd0);
    assign element_read_only = (element != BIT_MASK_ELEMENT) & (march_element == 4'd5);

    always_comb begin
        if (element == BIT_MASK_ELEMENT) begin
            last_access = 2'd3;
        end else if (element_write_only | element_read_only) begin
            last_access = 2'd0;
        end else begin
            last_access = 2'd1;
        end
    end

    assign access_address = down ? ~index : index;
    assign last_of_element = (index == 9'd511) & (access == last_access);
    assign last_of_store = last_of_element & (element == BIT_MASK_ELEMENT);

    // Write or read, and the background value "0" or "1" of the word
    always_comb begin
        if (element == BIT_MASK_ELEMENT) begin
            access_write = ~access[0];
            access_value = 1'b1;
        end else if (element_write_only) begin
            access_write = 1'b1;
            access_value = 1'b0;
        end else if (element_read_only) begin
            access_write = 1'b0;
            access_value = 1'b0;
        end else begin
            // read x then write ~x; elements 1 and 3 read 0, 2 and 4 read 1
            access_write = access[0];
            access_value = access[0] ^ ~march_element[0];
        end
    end

    // The word "0" has bit j equal to 0 on the solid background and to
    // (j + a) mod 2 on the checkerboard
    logic even_zero;
    logic odd_zero;
    logic next_data_even;
    logic next_data_odd;
    logic next_mask_even;
    logic next_mask_odd;

    assign even_zero = checkerboard & access_address[0];
    assign odd_zero = checkerboard & ~access_address[0];

    always_comb begin
        next_data_even = even_zero ^ access_value;
        next_data_odd = odd_zero ^ access_value;
        next_mask_even = 1'b1;
        next_mask_odd = 1'b1;
        if (element == BIT_MASK_ELEMENT) begin
            // Write 1 through the even bits, read even 1 and odd 0, then
            // offer 0 on the even bits and 1 on the odd bits through the odd
            // bits and read 1, so that each write offers the masked half a
            // value that it does not hold.
            case (access)
                2'd0: next_mask_odd = 1'b0;
                2'd1: next_data_odd = odd_zero;
                2'd2: begin
                    next_data_even = even_zero;
                    next_mask_even = 1'b0;
                end
                default: ;
            endcase
        end
    end

    logic start;

    assign start = (state == IDLE) & test_pending & test_idle & ~test_finished;

    always_ff @(posedge gated_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            state <= IDLE;
            running <= 1'b0;
            test_finished <= 1'b0;
            store <= 1'b0;
            count <= 2'd0;
            element <= 4'd0;
            index <= 9'd0;
            access <= 2'd0;
            clear <= 1'b0;
            store_enable <= 2'b00;
            store_access <= 2'b00;
            write <= 1'b0;
            read <= 1'b0;
            address <= 9'd0;
            data_even <= 1'b0;
            data_odd <= 1'b0;
            mask_even <= 1'b0;
            mask_odd <= 1'b0;
        end else begin
            clear <= start;
            store_access <= 2'b00;
            write <= 1'b0;
            read <= 1'b0;
            if (test_done) begin
                test_finished <= 1'b0;
            end

            case (state)
                IDLE: begin
                    if (start) begin
                        state <= ENTER;
                        running <= 1'b1;
                        store <= 1'b0;
                        store_enable <= 2'b01;
                        element <= 4'd0;
                        index <= 9'd0;
                        access <= 2'd0;
                    end
                end

                // One more cycle without an access after A_BIST_EN rises
                ENTER: begin
                    state <= MARCH;
                end

                MARCH: begin
                    store_access <= store ? 2'b10 : 2'b01;
                    write <= access_write;
                    read <= ~access_write;
                    address <= access_address;
                    data_even <= next_data_even;
                    data_odd <= next_data_odd;
                    mask_even <= next_mask_even;
                    mask_odd <= next_mask_odd;
                    if (last_of_store) begin
                        state <= LEAVE;
                        count <= 2'd0;
                    end else if (last_of_element) begin
                        element <= element + 4'd1;
                        index <= 9'd0;
                        access <= 2'd0;
                    end else if (access == last_access) begin
                        index <= index + 9'd1;
                        access <= 2'd0;
                    end else begin
                        access <= access + 2'd1;
                    end
                end

                // Two cycles without an access before A_BIST_EN falls
                LEAVE: begin
                    count <= count + 2'd1;
                    if (count == 2'd1) begin
                        store_enable <= 2'b00;
                        count <= 2'd0;
                        state <= store ? DRAIN : SWITCH;
                    end
                end

                SWITCH: begin
                    state <= ENTER;
                    store <= 1'b1;
                    store_enable <= 2'b10;
                    element <= 4'd0;
                    index <= 9'd0;
                    access <= 2'd0;
                end

                // Wait for the last read's comparison, then hand over
                DRAIN: begin
                    count <= count + 2'd1;
                    if (count == 2'd3) begin
                        state <= IDLE;
                        running <= 1'b0;
                        test_finished <= 1'b1;
                        count <= 2'd0;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // The collars' clocks run from the start until the test has finished
    assign collar_clock_on = running;

    // Follow each access's element and address to its comparison: the collar
    // registers the access, the SRAM takes it, the read register takes the
    // word and the collar flags a failure, four edges after the access here
    logic [3:0]       access_element;
    logic [3:0][12:0] trail;

    always_ff @(posedge gated_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            access_element <= 4'd0;
            trail <= '0;
        end else begin
            access_element <= element;
            trail <= {trail[2:0], access_element, address};
        end
    end

    // Keep the first failure, the lowest SRAM of a cycle
    logic [2:0] failing_sram;

    always_comb begin
        failing_sram = 3'd0;
        for (int sram = 7; sram >= 0; sram--) begin
            if (fail_event[sram]) begin
                failing_sram = 3'(sram);
            end
        end
    end

    always_ff @(posedge gated_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            first_failure <= 17'd0;
        end else if (start) begin
            first_failure <= 17'd0;
        end else if ((|fail_event) && !first_failure[16]) begin
            first_failure <= {1'b1, failing_sram, trail[3]};
        end
    end

endmodule
