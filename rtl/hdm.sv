// Concrete-HDM top

module hdm (
    // clocks, resets, scan (south)
    input  logic         core_clk,
    input  logic         fabric_clk,
    input  logic         core_rst_n,
    input  logic         fabric_rst_n,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out,

    // ingest stream (west, core_clk)
    input  logic [63:0]  in_tdata,
    input  logic         in_tuser,
    input  logic         in_tvalid,
    input  logic         in_tlast,
    output logic         in_tready,

    // raw-trace bus in (west, core_clk)
    input  logic [127:0] raw_in_data,
    input  logic         raw_in_valid,
    input  logic         raw_in_last,

    // raw-trace bus out (east, core_clk)
    output logic [127:0] raw_out_data,
    output logic         raw_out_valid,
    output logic         raw_out_last,

    // output stream (north, fabric_clk)
    output logic [31:0]  out_tdata,
    output logic         out_tvalid,
    output logic         out_tlast,
    output logic         out_tuser,
    input  logic         out_tready
);

endmodule
