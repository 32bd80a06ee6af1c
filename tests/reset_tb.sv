// Reset testbench from an unknown start

`timescale 1ns/1ps

module reset_tb;

    localparam realtime CORE_HALF_NS = 4.1665;
    localparam realtime FABRIC_HALF_NS = 5.0;
    localparam realtime RESET_START_NS = 20.0;
    localparam realtime RESET_LENGTH_NS = 100.0;
    localparam int CHECK_CYCLES = 400;
    localparam int CONTROLS = 14;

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

    // Free-running functional clocks
    initial begin
        core_clk = 1'b0;
        fabric_clk = 1'b0;
    end
    always #(CORE_HALF_NS) core_clk = ~core_clk;
    always #(FABRIC_HALF_NS) fabric_clk = ~fabric_clk;

    // Control outputs, with scan_out read while scan_en is low
    wire [CONTROLS-1:0] controls = {
        in_tready, out_tvalid, out_tlast, out_tuser, raw_out_valid, raw_out_last, scan_out
    };
    string names [CONTROLS] = '{
        "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]",
        "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]",
        "raw_out_last", "raw_out_valid", "out_tuser", "out_tlast", "out_tvalid", "in_tready"
    };

    logic released = 1'b0;
    logic reported [CONTROLS];
    int unknown = 0;
    int core_checks = 0;
    int fabric_checks = 0;

    task automatic check_controls(input string clock);
        for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
            if ($isunknown(controls[bit_index]) && !reported[bit_index]) begin
                reported[bit_index] = 1'b1;
                unknown++;
                $display("reset: %s is %b at %0.3f ns, %s check", names[bit_index],
                         controls[bit_index], $realtime, clock);
            end
        end
    endtask

    // Check every control output between the edges of each clock
    always @(negedge core_clk) begin
        if (released) begin
            core_checks++;
            check_controls("core");
        end
    end

    always @(negedge fabric_clk) begin
        if (released) begin
            fabric_checks++;
            check_controls("fabric");
        end
    end

    initial begin
        foreach (reported[index]) reported[index] = 1'b0;

        // Hold every input idle, with the resets unknown at first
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
        core_rst_n = 1'bx;
        fabric_rst_n = 1'bx;

        // Assert both resets for their minimum length
        #(RESET_START_NS);
        core_rst_n = 1'b0;
        fabric_rst_n = 1'b0;
        $display("reset: both resets asserted at %0.3f ns", $realtime);
        #(RESET_LENGTH_NS);
        core_rst_n = 1'b1;
        fabric_rst_n = 1'b1;
        $display("reset: both resets released at %0.3f ns", $realtime);

        // Check from the release on
        #0.001;
        released = 1'b1;
        check_controls("release");
        repeat (CHECK_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        $display("reset: checked %0d core and %0d fabric cycles after the release", core_checks, fabric_checks);
        $display("reset: %0d control outputs were unknown", unknown);
        $display("reset: done");
        $finish;
    end

endmodule
