// Memory self-test bench

`timescale 1ns/1ps

module memtest_tb;

    localparam realtime FABRIC_PERIOD_NS = 10.0;
    localparam int RESET_CYCLES = 16;
    localparam int RESPONSE_LIMIT = 40000;
    localparam logic [31:0] NAMED_BITS = 32'h870f_01ff;

    logic         core_clk;
    logic         fabric_clk;
    logic         core_rst_n;
    logic         fabric_rst_n;
    logic         scan_en;
    logic         test_mode;
    logic [7:0]   scan_in;
    wire  [7:0]   scan_out;
    logic [63:0]  in_tdata;
    logic         in_tuser;
    logic         in_tvalid;
    logic         in_tlast;
    wire          in_tready;
    logic [127:0] raw_in_data;
    logic         raw_in_valid;
    logic         raw_in_last;
    wire  [127:0] raw_out_data;
    wire          raw_out_valid;
    wire          raw_out_last;
    wire  [31:0]  out_tdata;
    wire          out_tvalid;
    wire          out_tlast;
    wire          out_tuser;
    logic         out_tready;

    hdm dut (.*);

    // Plus-arguments
    string       scenario;
    real         core_period;
    logic [7:0]  expected_flags;
    logic [31:0] expected_first;
    logic [31:0] first_mask;
    int          event_at;
    int          event_length;
    int          expected_tready;
    int          shots;
    int          partial_beats;
    logic [7:0]  second_flags;
    logic [31:0] second_first;

    // Results
    int    errors = 0;
    string first_error = "";

    function automatic void miss(string text);
        errors++;
        if (first_error == "") begin
            first_error = text;
        end
        $display("memtest: MISS at %0.3f ns: %s", $realtime, text);
    endfunction

    // Clocks
    initial begin
        core_clk = 1'b0;
        fabric_clk = 1'b0;
    end

    task automatic run_core_clock();
        forever begin
            #(core_period / 2.0) core_clk = ~core_clk;
        end
    endtask

    task automatic run_fabric_clock();
        #(3.7);
        forever begin
            #(FABRIC_PERIOD_NS / 2.0) fabric_clk = ~fabric_clk;
        end
    endtask

    // Rising edges of core_clk so far. Cycle k is the period that ends with
    // rising edge k, so a beat is taken in the cycle whose edge takes it.
    int cycle = 0;

    always @(posedge core_clk) begin
        cycle <= cycle + 1;
    end

    // Pins of the eight macros
    wire [7:0] pin_bist_enable;
    wire [7:0] pin_enable;
    wire [7:0] pin_bist_access;

`ifdef NETLIST
    assign pin_bist_enable[0] = dut.\trace_store.lane_column[0].bank_row[0].sram.memory .A_BIST_EN;
    assign pin_bist_enable[1] = dut.\trace_store.lane_column[0].bank_row[1].sram.memory .A_BIST_EN;
    assign pin_bist_enable[2] = dut.\trace_store.lane_column[1].bank_row[0].sram.memory .A_BIST_EN;
    assign pin_bist_enable[3] = dut.\trace_store.lane_column[1].bank_row[1].sram.memory .A_BIST_EN;
    assign pin_bist_enable[4] = dut.\state_store.lane_column[0].field_row[0].sram.memory .A_BIST_EN;
    assign pin_bist_enable[5] = dut.\state_store.lane_column[0].field_row[1].sram.memory .A_BIST_EN;
    assign pin_bist_enable[6] = dut.\state_store.lane_column[1].field_row[0].sram.memory .A_BIST_EN;
    assign pin_bist_enable[7] = dut.\state_store.lane_column[1].field_row[1].sram.memory .A_BIST_EN;

    assign pin_enable[0] = dut.\trace_store.lane_column[0].bank_row[0].sram.memory .A_MEN;
    assign pin_enable[1] = dut.\trace_store.lane_column[0].bank_row[1].sram.memory .A_MEN;
    assign pin_enable[2] = dut.\trace_store.lane_column[1].bank_row[0].sram.memory .A_MEN;
    assign pin_enable[3] = dut.\trace_store.lane_column[1].bank_row[1].sram.memory .A_MEN;
    assign pin_enable[4] = dut.\state_store.lane_column[0].field_row[0].sram.memory .A_MEN;
    assign pin_enable[5] = dut.\state_store.lane_column[0].field_row[1].sram.memory .A_MEN;
    assign pin_enable[6] = dut.\state_store.lane_column[1].field_row[0].sram.memory .A_MEN;
    assign pin_enable[7] = dut.\state_store.lane_column[1].field_row[1].sram.memory .A_MEN;

    assign pin_bist_access[0] = dut.\trace_store.lane_column[0].bank_row[0].sram.memory .A_BIST_MEN;
    assign pin_bist_access[1] = dut.\trace_store.lane_column[0].bank_row[1].sram.memory .A_BIST_MEN;
    assign pin_bist_access[2] = dut.\trace_store.lane_column[1].bank_row[0].sram.memory .A_BIST_MEN;
    assign pin_bist_access[3] = dut.\trace_store.lane_column[1].bank_row[1].sram.memory .A_BIST_MEN;
    assign pin_bist_access[4] = dut.\state_store.lane_column[0].field_row[0].sram.memory .A_BIST_MEN;
    assign pin_bist_access[5] = dut.\state_store.lane_column[0].field_row[1].sram.memory .A_BIST_MEN;
    assign pin_bist_access[6] = dut.\state_store.lane_column[1].field_row[0].sram.memory .A_BIST_MEN;
    assign pin_bist_access[7] = dut.\state_store.lane_column[1].field_row[1].sram.memory .A_BIST_MEN;
`else
    assign pin_bist_enable[0] = dut.trace_store.lane_column[0].bank_row[0].sram.memory.A_BIST_EN;
    assign pin_bist_enable[1] = dut.trace_store.lane_column[0].bank_row[1].sram.memory.A_BIST_EN;
    assign pin_bist_enable[2] = dut.trace_store.lane_column[1].bank_row[0].sram.memory.A_BIST_EN;
    assign pin_bist_enable[3] = dut.trace_store.lane_column[1].bank_row[1].sram.memory.A_BIST_EN;
    assign pin_bist_enable[4] = dut.state_store.lane_column[0].field_row[0].sram.memory.A_BIST_EN;
    assign pin_bist_enable[5] = dut.state_store.lane_column[0].field_row[1].sram.memory.A_BIST_EN;
    assign pin_bist_enable[6] = dut.state_store.lane_column[1].field_row[0].sram.memory.A_BIST_EN;
    assign pin_bist_enable[7] = dut.state_store.lane_column[1].field_row[1].sram.memory.A_BIST_EN;

    assign pin_enable[0] = dut.trace_store.lane_column[0].bank_row[0].sram.memory.A_MEN;
    assign pin_enable[1] = dut.trace_store.lane_column[0].bank_row[1].sram.memory.A_MEN;
    assign pin_enable[2] = dut.trace_store.lane_column[1].bank_row[0].sram.memory.A_MEN;
    assign pin_enable[3] = dut.trace_store.lane_column[1].bank_row[1].sram.memory.A_MEN;
    assign pin_enable[4] = dut.state_store.lane_column[0].field_row[0].sram.memory.A_MEN;
    assign pin_enable[5] = dut.state_store.lane_column[0].field_row[1].sram.memory.A_MEN;
    assign pin_enable[6] = dut.state_store.lane_column[1].field_row[0].sram.memory.A_MEN;
    assign pin_enable[7] = dut.state_store.lane_column[1].field_row[1].sram.memory.A_MEN;

    assign pin_bist_access[0] = dut.trace_store.lane_column[0].bank_row[0].sram.memory.A_BIST_MEN;
    assign pin_bist_access[1] = dut.trace_store.lane_column[0].bank_row[1].sram.memory.A_BIST_MEN;
    assign pin_bist_access[2] = dut.trace_store.lane_column[1].bank_row[0].sram.memory.A_BIST_MEN;
    assign pin_bist_access[3] = dut.trace_store.lane_column[1].bank_row[1].sram.memory.A_BIST_MEN;
    assign pin_bist_access[4] = dut.state_store.lane_column[0].field_row[0].sram.memory.A_BIST_MEN;
    assign pin_bist_access[5] = dut.state_store.lane_column[0].field_row[1].sram.memory.A_BIST_MEN;
    assign pin_bist_access[6] = dut.state_store.lane_column[1].field_row[0].sram.memory.A_BIST_MEN;
    assign pin_bist_access[7] = dut.state_store.lane_column[1].field_row[1].sram.memory.A_BIST_MEN;
`endif

    // Random contents before the test, in the fault model's arrays
    // A cell that the test never writes through the BIST port, as under a
    // mask pin stuck at 0, would otherwise read as unknown in four states.
`ifdef RANDOM_CONTENTS
    int contents_seed;

    initial begin
        if (!$value$plusargs("contents_seed=%d", contents_seed)) begin
            contents_seed = 1;
        end
        void'($urandom(contents_seed));
        #1;
        for (int address = 0; address < 512; address++) begin
`ifdef NETLIST
            dut.\trace_store.lane_column[0].bank_row[0].sram.memory .memory[address] = {$urandom, $urandom};
            dut.\trace_store.lane_column[0].bank_row[1].sram.memory .memory[address] = {$urandom, $urandom};
            dut.\trace_store.lane_column[1].bank_row[0].sram.memory .memory[address] = {$urandom, $urandom};
            dut.\trace_store.lane_column[1].bank_row[1].sram.memory .memory[address] = {$urandom, $urandom};
            dut.\state_store.lane_column[0].field_row[0].sram.memory .memory[address] = {$urandom, $urandom};
            dut.\state_store.lane_column[0].field_row[1].sram.memory .memory[address] = {$urandom, $urandom};
            dut.\state_store.lane_column[1].field_row[0].sram.memory .memory[address] = {$urandom, $urandom};
            dut.\state_store.lane_column[1].field_row[1].sram.memory .memory[address] = {$urandom, $urandom};
`else
            dut.trace_store.lane_column[0].bank_row[0].sram.memory.memory[address] = {$urandom, $urandom};
            dut.trace_store.lane_column[0].bank_row[1].sram.memory.memory[address] = {$urandom, $urandom};
            dut.trace_store.lane_column[1].bank_row[0].sram.memory.memory[address] = {$urandom, $urandom};
            dut.trace_store.lane_column[1].bank_row[1].sram.memory.memory[address] = {$urandom, $urandom};
            dut.state_store.lane_column[0].field_row[0].sram.memory.memory[address] = {$urandom, $urandom};
            dut.state_store.lane_column[0].field_row[1].sram.memory.memory[address] = {$urandom, $urandom};
            dut.state_store.lane_column[1].field_row[0].sram.memory.memory[address] = {$urandom, $urandom};
            dut.state_store.lane_column[1].field_row[1].sram.memory.memory[address] = {$urandom, $urandom};
`endif
        end
    end
`endif

    // Accesses next to each A_BIST_EN change
    // The pins are sampled at the falling edge, which gives what the macro
    // takes at the next rising edge. A core reset drops A_BIST_EN at once,
    // so the access taken at the edge before it is allowed. Checks pause
    // while test_mode is 1 on either side, where the contents are undefined.
    logic       watching = 1'b0;
    logic [7:0] enable_sample [3];
    logic [7:0] access_sample [3];
    logic       reset_sample [3];
    logic       mode_sample [3];
    int         samples = 0;
    int         changes = 0;
    int         port_errors = 0;

    always @(negedge core_clk) begin
        for (int age = 0; age < 2; age++) begin
            enable_sample[age] = enable_sample[age + 1];
            access_sample[age] = access_sample[age + 1];
            reset_sample[age] = reset_sample[age + 1];
            mode_sample[age] = mode_sample[age + 1];
        end
        enable_sample[2] = pin_bist_enable;
        access_sample[2] = pin_enable | pin_bist_access;
        reset_sample[2] = ~core_rst_n;
        mode_sample[2] = test_mode;
        if (watching) begin
            samples++;
        end else begin
            samples = 0;
        end

        if (samples >= 3 && !(mode_sample[0] | mode_sample[1] | mode_sample[2])) begin
            for (int sram = 0; sram < 8; sram++) begin
                if ($isunknown({enable_sample[0][sram], enable_sample[1][sram], enable_sample[2][sram],
                                access_sample[0][sram], access_sample[1][sram], access_sample[2][sram]})) begin
                    if (port_errors < 10) begin
                        miss($sformatf("SRAM %0d: A_BIST_EN or an enable pin is unknown", sram));
                    end
                    port_errors++;
                end else if (enable_sample[1][sram] != enable_sample[0][sram]) begin
                    changes++;
                    $display("memtest: SRAM %0d A_BIST_EN %b from edge %0d", sram, enable_sample[1][sram], cycle);
                    if ((access_sample[0][sram] && !(reset_sample[1] && !reset_sample[0]))
                        || access_sample[1][sram] || access_sample[2][sram]) begin
                        if (port_errors < 10) begin
                            miss($sformatf("SRAM %0d: access next to an A_BIST_EN change (accesses %b %b %b around the change to %b)",
                                           sram, access_sample[0][sram], access_sample[1][sram],
                                           access_sample[2][sram], enable_sample[1][sram]));
                        end
                        port_errors++;
                    end
                end
            end

            // No functional access while a store is under test
            if ((|enable_sample[2]) && (|pin_enable)) begin
                if (port_errors < 10) begin
                    miss($sformatf("functional access %b while A_BIST_EN is %b", pin_enable, enable_sample[2]));
                end
                port_errors++;
            end
        end
    end

    // test_mode holds every A_BIST_EN low
    int mode_checks = 0;

    always @(negedge core_clk) begin
        if (test_mode) begin
            mode_checks++;
            if (pin_bist_enable !== 8'd0) begin
                miss($sformatf("A_BIST_EN is %b with test_mode high", pin_bist_enable));
            end
        end
    end

    // in_tready stays low while the core reset is asserted
    int reset_checks = 0;

    always @(negedge core_clk) begin
        if (watching && !core_rst_n) begin
            reset_checks++;
            if (in_tready !== 1'b0) begin
                miss($sformatf("in_tready is %b in the core reset", in_tready));
            end
        end
    end

    // Output frames
    logic [31:0] frame_beats [$];
    logic [31:0] response_headers [$];
    logic [31:0] response_data [$];
    realtime     response_times [$];
    int          output_beats = 0;
    logic        fabric_in_reset = 1'b1;

    always @(posedge fabric_clk) begin
        if (watching && fabric_in_reset && out_tvalid === 1'b1) begin
            miss("out_tvalid high in the fabric reset");
        end
        if (out_tvalid === 1'b1 && out_tready === 1'b1) begin
            output_beats++;
            if (out_tuser !== 1'b0) begin
                miss($sformatf("out_tuser is %b on beat %08h", out_tuser, out_tdata));
            end
            frame_beats.push_back(out_tdata);
            if (out_tlast === 1'b1) begin
                if (frame_beats.size() != 2 || frame_beats[0][31:24] != 8'h04) begin
                    miss($sformatf("unexpected frame of %0d beats, header %08h", frame_beats.size(), frame_beats[0]));
                end else begin
                    response_headers.push_back(frame_beats[0]);
                    response_data.push_back(frame_beats[1]);
                    response_times.push_back($realtime);
                    $display("memtest: response %08h %08h at %0.3f ns", frame_beats[0], frame_beats[1], $realtime);
                end
                frame_beats.delete();
            end else if (out_tlast !== 1'b0) begin
                miss($sformatf("out_tlast is %b", out_tlast));
            end
        end
    end

    function automatic void check_response(int index, logic [7:0] flags, logic [31:0] first, logic [31:0] mask);
        logic [31:0] header;
        logic [31:0] data;

        if (index >= response_headers.size()) begin
            miss($sformatf("response %0d never came", index));
            return;
        end
        header = response_headers[index];
        data = response_data[index];
        if (header[23:8] != 16'd0 || (data & ~NAMED_BITS) != 32'd0) begin
            miss($sformatf("response %0d: unnamed bits set in %08h %08h", index, header, data));
        end
        if (header[7:0] != flags) begin
            miss($sformatf("response %0d: flags %02h, expected %02h", index, header[7:0], flags));
        end
        if ((data & mask) != (first & mask)) begin
            miss($sformatf("response %0d: first failure %08h, expected %08h under mask %08h", index, data, first, mask));
        end
    endfunction

    // First cycle of the test and first cycle after it, in the controller
    int start_cycle = -1;
    int end_cycle = -1;

`ifndef NETLIST
    always @(posedge core_clk) begin
        if (dut.memtest.start === 1'b1) begin
            start_cycle = cycle + 2;
        end
        if (dut.memtest.state == 3'd5 && dut.memtest.count == 2'd3) begin
            end_cycle = cycle + 2;
        end
    end
`endif

    // First rise of in_tready after a test packet
    logic awaiting_ready = 1'b0;
    int   ready_rise = -1;

    always @(negedge core_clk) begin
        if (awaiting_ready && in_tready === 1'b1) begin
            ready_rise = cycle + 1;
            awaiting_ready = 1'b0;
        end
    end

    // Stimulus
    task automatic reset_both();
        core_rst_n = 1'b0;
        fabric_rst_n = 1'b0;
        fabric_in_reset = 1'b1;
        repeat (RESET_CYCLES) @(posedge core_clk);
        #1;
        core_rst_n = 1'b1;
        fabric_rst_n = 1'b1;
        repeat (4) @(posedge fabric_clk);
        fabric_in_reset = 1'b0;
        repeat (20) @(negedge core_clk);
        watching = 1'b1;
    endtask

    // Offer one beat from a falling edge until it is taken, and return its
    // cycle. The beat stays offered, so that the next follows with no gap.
    task automatic send_beat(logic [63:0] data, logic user, logic last, output int taken_cycle);
        in_tdata = data;
        in_tuser = user;
        in_tlast = last;
        in_tvalid = 1'b1;
        while (in_tready !== 1'b1) begin
            @(negedge core_clk);
        end
        @(posedge core_clk);
        taken_cycle = cycle + 1;
        @(negedge core_clk);
    endtask

    task automatic idle_input();
        in_tvalid = 1'b0;
        in_tuser = 1'b0;
        in_tlast = 1'b0;
        in_tdata = '0;
    endtask

    // Complete shot packets of 1,024 zero samples, then a shot cut after
    // partial_beats samples when partial_beats is above 0
    task automatic send_shots(int shots, int partial_beats);
        int taken;

        for (int shot = 0; shot < shots; shot++) begin
            send_beat({8'h01, 56'd0}, 1'b1, 1'b0, taken);
            for (int beat = 0; beat < 256; beat++) begin
                send_beat(64'd0, 1'b0, beat == 255, taken);
            end
        end
        if (partial_beats > 0) begin
            send_beat({8'h01, 56'd0}, 1'b1, 1'b0, taken);
            for (int beat = 0; beat < partial_beats; beat++) begin
                send_beat(64'd0, 1'b0, 1'b0, taken);
            end
        end
        $display("memtest: %0d shots and a cut shot of %0d beats sent by cycle %0d", shots, partial_beats, taken);
    endtask

    // Send a memory-test packet and return the cycle that took it, right
    // behind a beat still offered
    task automatic send_test(output int taken_cycle);
        if (!in_tvalid) begin
            @(negedge core_clk);
        end
        send_beat({8'h06, 56'd0}, 1'b1, 1'b1, taken_cycle);
        awaiting_ready = 1'b1;
        ready_rise = -1;
        idle_input();
        $display("memtest: test packet taken in cycle %0d", taken_cycle);
    endtask

    // Wait for in_tready after a test and return the first cycle with it high
    task automatic wait_ready(int taken_cycle, output int ready_cycle);
        while (awaiting_ready && cycle < taken_cycle + RESPONSE_LIMIT) begin
            @(negedge core_clk);
        end
        ready_cycle = ready_rise;
        if (awaiting_ready) begin
            miss("in_tready never rose after the test");
            ready_cycle = taken_cycle + RESPONSE_LIMIT;
        end
    endtask

    task automatic report_times(int taken_cycle, int ready_cycle);
        $display("memtest: in_tready high again %0d cycles after the header's cycle", ready_cycle - taken_cycle);
        if (start_cycle >= 0 && end_cycle >= 0) begin
            $display("memtest: test started %0d cycles after the header's cycle and ran %0d cycles",
                     start_cycle - taken_cycle, end_cycle - start_cycle);
        end
        if (expected_tready >= 0 && ready_cycle - taken_cycle != expected_tready) begin
            miss($sformatf("in_tready high again %0d cycles after the header, expected %0d", ready_cycle - taken_cycle,
                           expected_tready));
        end
    endtask

    // Shots before the test, with no gap before its header
    task automatic run_plain();
        int taken;
        int ready;

        if (shots > 0 || partial_beats > 0) begin
            @(negedge core_clk);
            send_shots(shots, partial_beats);
        end
        send_test(taken);
        wait_ready(taken, ready);
        report_times(taken, ready);
        repeat (200) @(negedge core_clk);
        check_response(0, expected_flags, expected_first, first_mask);
        if (response_headers.size() != 1) begin
            miss($sformatf("%0d responses, expected 1", response_headers.size()));
        end
    endtask

    // Two tests, the second after the first's response, with no reset
    // between them: the second response must give its own flags and first
    // failure, so that flags or a first failure kept from the first test fail
    task automatic run_two_tests();
        int taken;
        int ready;

        send_test(taken);
        wait_ready(taken, ready);
        report_times(taken, ready);
        repeat (200) @(negedge core_clk);
        check_response(0, expected_flags, expected_first, first_mask);
        if (response_headers.size() != 1) begin
            miss($sformatf("%0d responses after the first test, expected 1", response_headers.size()));
        end

        start_cycle = -1;
        end_cycle = -1;
        @(negedge core_clk);
        send_test(taken);
        wait_ready(taken, ready);
        report_times(taken, ready);
        repeat (200) @(negedge core_clk);
        check_response(1, second_flags, second_first, first_mask);
        if (response_headers.size() != 2) begin
            miss($sformatf("%0d responses after the second test, expected 2", response_headers.size()));
        end
    endtask

    // Core reset event_at cycles after the header, then a new test
    task automatic run_core_reset();
        int taken;
        int ready;

        send_test(taken);
        wait (cycle == taken + event_at);
        #1;
        if (!awaiting_ready) begin
            miss("in_tready rose before the core reset");
        end
        awaiting_ready = 1'b0;
        core_rst_n = 1'b0;
        $display("memtest: core reset in cycle %0d, A_BIST_EN %b", cycle + 1, pin_bist_enable);

        // Offer a shot packet from inside the reset, so that the trace store
        // is written as early as the parser allows after the release
        fork
            begin
                int shot_taken;

                @(negedge core_clk);
                send_beat({8'h01, 56'd0}, 1'b1, 1'b0, shot_taken);
                $display("memtest: shot header taken in cycle %0d", shot_taken);
                for (int beat = 0; beat < 8; beat++) begin
                    send_beat(64'd0, 1'b0, 1'b0, shot_taken);
                end
                idle_input();
            end
        join_none
        repeat (event_length) @(posedge core_clk);
        #1;
        core_rst_n = 1'b1;
        $display("memtest: core reset released in cycle %0d", cycle + 1);

        // The first test never answers
        repeat (3000) @(negedge core_clk);
        if (response_headers.size() != 0) begin
            miss("the test cut by the core reset answered");
        end

        start_cycle = -1;
        end_cycle = -1;
        send_test(taken);
        wait_ready(taken, ready);
        report_times(taken, ready);
        repeat (200) @(negedge core_clk);
        check_response(0, expected_flags, expected_first, first_mask);
        if (response_headers.size() != 1) begin
            miss($sformatf("%0d responses, expected 1", response_headers.size()));
        end
    endtask

    // Fabric reset from event_at cycles after the header for event_length cycles
    task automatic run_fabric_reset();
        int      taken;
        int      ready;
        realtime released;

        send_test(taken);
        wait (cycle == taken + event_at);
        @(posedge fabric_clk);
        #1;
        fabric_rst_n = 1'b0;
        fabric_in_reset = 1'b1;
        $display("memtest: fabric reset in cycle %0d", cycle + 1);
        wait (cycle >= taken + event_at + event_length);
        @(posedge fabric_clk);
        #1;
        fabric_rst_n = 1'b1;
        released = $realtime;
        repeat (4) @(posedge fabric_clk);
        fabric_in_reset = 1'b0;
        $display("memtest: fabric reset released by cycle %0d", cycle + 1);

        wait_ready(taken, ready);
        $display("memtest: in_tready high again %0d cycles after the header's cycle", ready - taken);
        if (event_at + event_length > ready - taken) begin
            miss("in_tready rose in the fabric reset");
        end
        repeat (200) @(negedge core_clk);
        check_response(0, expected_flags, expected_first, first_mask);
        if (response_headers.size() != 1) begin
            miss($sformatf("%0d responses, expected 1", response_headers.size()));
        end else if (response_times[0] < released) begin
            miss("the response came before the fabric reset's release");
        end
    endtask

    // test_mode from event_at cycles after the header for event_length
    // cycles, a core reset inside it, then a new test
    task automatic run_test_mode();
        int taken;
        int ready;

        send_test(taken);
        wait (cycle == taken + event_at);
        #1;
        if (!awaiting_ready) begin
            miss("in_tready rose before test_mode");
        end
        awaiting_ready = 1'b0;
        test_mode = 1'b1;
        $display("memtest: test_mode raised in cycle %0d", cycle + 1);
        #0.5;
        if (pin_bist_enable !== 8'd0) begin
            miss($sformatf("A_BIST_EN is %b right after test_mode rose", pin_bist_enable));
        end
        repeat (event_length) @(posedge core_clk);
        #1;
        core_rst_n = 1'b0;
        repeat (RESET_CYCLES / 2) @(posedge core_clk);
        #1;
        test_mode = 1'b0;
        repeat (RESET_CYCLES / 2) @(posedge core_clk);
        #1;
        core_rst_n = 1'b1;
        $display("memtest: test_mode and core reset done in cycle %0d, %0d checks of A_BIST_EN", cycle + 1, mode_checks);

        repeat (3000) @(negedge core_clk);
        response_headers.delete();
        response_data.delete();
        response_times.delete();
        start_cycle = -1;
        end_cycle = -1;
        send_test(taken);
        wait_ready(taken, ready);
        report_times(taken, ready);
        repeat (200) @(negedge core_clk);
        check_response(0, expected_flags, expected_first, first_mask);
        if (response_headers.size() != 1) begin
            miss($sformatf("%0d responses after the reset, expected 1", response_headers.size()));
        end
    endtask

    // Watchdog
    initial begin
        #(2.0e6);
        miss("watchdog: the run did not end within 2 ms");
        $error("memtest: FAIL, %0d misses, first: %s", errors, first_error);
        $finish;
    end

    initial begin
        if (!$value$plusargs("scenario=%s", scenario)) begin
            scenario = "plain";
        end
        if (!$value$plusargs("period_ns=%f", core_period)) begin
            core_period = 8.333;
        end
        if (!$value$plusargs("flags=%h", expected_flags)) begin
            expected_flags = 8'd0;
        end
        if (!$value$plusargs("first=%h", expected_first)) begin
            expected_first = 32'd0;
        end
        if (!$value$plusargs("first_mask=%h", first_mask)) begin
            first_mask = 32'hffff_ffff;
        end
        if (!$value$plusargs("event_at=%d", event_at)) begin
            event_at = 10000;
        end
        if (!$value$plusargs("event_length=%d", event_length)) begin
            event_length = RESET_CYCLES;
        end
        if (!$value$plusargs("tready=%d", expected_tready)) begin
            expected_tready = -1;
        end
        if (!$value$plusargs("shots=%d", shots)) begin
            shots = 0;
        end
        if (!$value$plusargs("partial_beats=%d", partial_beats)) begin
            partial_beats = 0;
        end
        if (!$value$plusargs("second_flags=%h", second_flags)) begin
            second_flags = 8'h00;
        end
        if (!$value$plusargs("second_first=%h", second_first)) begin
            second_first = 32'h0000_0000;
        end
        $display("memtest: scenario %s, flags %02h, first failure %08h under %08h, event at %0d for %0d",
                 scenario, expected_flags, expected_first, first_mask, event_at, event_length);

        // Idle inputs
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = '0;
        in_tdata = '0;
        in_tuser = 1'b0;
        in_tvalid = 1'b0;
        in_tlast = 1'b0;
        raw_in_data = '0;
        raw_in_valid = 1'b0;
        raw_in_last = 1'b0;
        out_tready = 1'b1;
        core_rst_n = 1'b0;
        fabric_rst_n = 1'b0;

        fork
            run_core_clock();
            run_fabric_clock();
        join_none

        reset_both();
        case (scenario)
            "plain": run_plain();
            "core_reset": run_core_reset();
            "fabric_reset": run_fabric_reset();
            "test_mode": run_test_mode();
            "two_tests": run_two_tests();
            default: miss($sformatf("unknown scenario %s", scenario));
        endcase

        $display("memtest: %0d A_BIST_EN changes checked at the macros, %0d port errors, %0d reset checks",
                 changes, port_errors, reset_checks);
        if (errors == 0) begin
            $display("memtest: PASS");
        end else begin
            $error("memtest: FAIL, %0d misses, first: %s", errors, first_error);
        end
        $finish;
    end

endmodule
