// Reset and clock rule

module reset_rule #(
    parameter int CORE_EDGES = 12,
    parameter int FABRIC_EDGES = 10
) (
    input  logic       core_clk,
    input  logic       fabric_clk,
    input  logic       core_reset_n,
    input  logic       fabric_reset_n,
    output logic       first,
    output logic [3:0] fabric_edges_in_fabric_reset,
    output logic [1:0] core_edges_since_fabric
);

    // The script turns every register on step into one that advances at each
    // solver step, so these registers see the whole trace.
    logic step;

    logic       started = 1'b0;
    logic       core_clk_past;
    logic       fabric_clk_past;
    logic       core_reset_past;
    logic       fabric_reset_past;
    logic       fabric_seen = 1'b0;
    logic [3:0] core_in_core_reset = 4'd0;
    logic [3:0] fabric_in_core_reset = 4'd0;
    logic [3:0] core_in_fabric_reset = 4'd0;
    logic [3:0] fabric_in_fabric_reset = 4'd0;
    logic [1:0] core_in_interval = 2'd0;
    logic [1:0] fabric_in_interval = 2'd0;

    assign first = ~started;

    // Find the rising clock edges
    logic core_edge;
    logic fabric_edge;

    assign core_edge = started & core_clk & ~core_clk_past;
    assign fabric_edge = started & fabric_clk & ~fabric_clk_past;

    // Count the edges that fall inside each reset
    // An edge counts when the reset was low in the step before it as well, so an
    // edge that meets the assertion is never taken for one inside the reset.
    logic       core_reset_held;
    logic       fabric_reset_held;
    logic [3:0] core_in_core_now;
    logic [3:0] fabric_in_core_now;
    logic [3:0] core_in_fabric_now;
    logic [3:0] fabric_in_fabric_now;

    assign core_reset_held = started & ~core_reset_n & ~core_reset_past;
    assign fabric_reset_held = started & ~fabric_reset_n & ~fabric_reset_past;

    function automatic logic [3:0] count_up(input logic [3:0] count, input logic edge_seen);
        return (edge_seen && count != 4'hf) ? count + 4'd1 : count;
    endfunction

    assign core_in_core_now = core_reset_n ? 4'd0 :
        count_up(core_in_core_reset, core_edge & core_reset_held);
    assign fabric_in_core_now = core_reset_n ? 4'd0 :
        count_up(fabric_in_core_reset, fabric_edge & core_reset_held);
    assign core_in_fabric_now = fabric_reset_n ? 4'd0 :
        count_up(core_in_fabric_reset, core_edge & fabric_reset_held);
    assign fabric_in_fabric_now = fabric_reset_n ? 4'd0 :
        count_up(fabric_in_fabric_reset, fabric_edge & fabric_reset_held);

    assign fabric_edges_in_fabric_reset = fabric_in_fabric_now;

    // Count the edges of each clock since the last edge of the other
    logic [2:0] core_in_interval_now;
    logic [2:0] fabric_in_interval_now;

    assign core_in_interval_now = {1'b0, core_in_interval} + {2'd0, core_edge};
    assign fabric_in_interval_now = {1'b0, fabric_in_interval} + {2'd0, fabric_edge};
    assign core_edges_since_fabric = fabric_edge ? 2'd0 : core_in_interval_now[1:0];

    always_ff @(posedge step) begin
        started <= 1'b1;
        core_clk_past <= core_clk;
        fabric_clk_past <= fabric_clk;
        core_reset_past <= core_reset_n;
        fabric_reset_past <= fabric_reset_n;
        fabric_seen <= fabric_seen | fabric_edge;
        core_in_core_reset <= core_in_core_now;
        fabric_in_core_reset <= fabric_in_core_now;
        core_in_fabric_reset <= core_in_fabric_now;
        fabric_in_fabric_reset <= fabric_in_fabric_now;
        core_in_interval <= core_edges_since_fabric;
        fabric_in_interval <= core_edge ? 2'd0 : fabric_in_interval_now[1:0];
    end

    // Start in both resets with both clocks low
    always_comb begin
        if (first) begin
            assume (!core_reset_n && !fabric_reset_n);
            assume (!core_clk && !fabric_clk);
        end
    end

    // Hold each reset for 100 ns
    always_comb begin
        if (started && core_reset_n && !core_reset_past) begin
            assume (core_in_core_reset >= 4'(CORE_EDGES));
            assume (fabric_in_core_reset >= 4'(FABRIC_EDGES));
        end
        if (started && fabric_reset_n && !fabric_reset_past) begin
            assume (core_in_fabric_reset >= 4'(CORE_EDGES));
            assume (fabric_in_fabric_reset >= 4'(FABRIC_EDGES));
        end
    end

    // Keep the clock ratio of 8.333 ns against 10 ns
    // A fabric cycle holds one or two core edges, and a core cycle at most one
    // fabric edge, whatever the phase.
    always_comb begin
        assume (core_in_interval_now <= 3'd2);
        assume (fabric_in_interval_now <= 3'd1);
        if (fabric_edge && fabric_seen) begin
            assume (core_in_interval_now >= 3'd1);
        end
    end

    // Check the bookkeeping
    always_comb begin
        if (fabric_in_fabric_now != 4'd0) begin
            assert (fabric_seen | fabric_edge);
        end
    end

endmodule
