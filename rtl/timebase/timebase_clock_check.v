module timebase_clock_check #(
    parameter EDGES = 12,
    parameter LOW = 92,
    parameter HIGH = 100
) (
    input  wire       clk,
    input  wire [2:0] rst,
    input  wire [2:0] edge_seen,
    output wire       ok,
    output wire       mismatch
);

    localparam CW = $clog2(HIGH + 1);
    localparam EW = $clog2(EDGES);
    localparam W = CW + EW + 2;
    localparam integer LAST = EDGES - 1;
    localparam [EW-1:0] LAST_EDGE = LAST[EW-1:0];
    localparam integer LOW_INT = LOW;
    localparam integer HIGH_INT = HIGH;
    localparam [CW-1:0] LOW_CYCLES = LOW_INT[CW-1:0];
    localparam [CW-1:0] HIGH_CYCLES = HIGH_INT[CW-1:0];

    wire [3*W-1:0] state_q;
    wire [3*W-1:0] state_d;

    // The interval runs from one counted edge to the EDGES-th edge after it.
    // A clock that stops or slows is flagged once the interval passes HIGH,
    // without waiting for its next edge.
    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : copy
            wire [CW-1:0] cycles = state_q[c*W +: CW];
            wire [EW-1:0] edges = state_q[c*W + CW +: EW];
            wire          armed = state_q[c*W + CW + EW];
            wire          good = state_q[c*W + CW + EW + 1];
            wire          closing = edge_seen[c] && edges == LAST_EDGE;
            reg  [CW-1:0] next_cycles;
            reg  [EW-1:0] next_edges;
            reg           next_armed, next_good;

            always @* begin
                next_cycles = cycles + 1'b1;
                next_edges = edges + edge_seen[c];
                next_armed = armed;
                next_good = good;
                if (!armed) begin
                    next_cycles = 1;
                    next_edges = 0;
                    next_armed = edge_seen[c];
                end else if (closing) begin
                    next_cycles = 1;
                    next_edges = 0;
                    // an armed interval never passes HIGH, so only the lower bound needs a check
                    next_good = cycles >= LOW_CYCLES;
                end else if (cycles == HIGH_CYCLES) begin
                    next_armed = 1'b0;
                    next_good = 1'b0;
                end
            end

            assign state_d[c*W +: W] = {next_good, next_armed, next_edges, next_cycles};
        end
    endgenerate

    assign ok = state_q[CW + EW + 1];

    tmr_reg #(.W(W)) state_r (.clk(clk), .rst(rst), .d(state_d), .q(state_q), .mismatch(mismatch));

endmodule
