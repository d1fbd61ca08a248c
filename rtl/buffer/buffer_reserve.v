module buffer_reserve (
    input  wire          clk,
    input  wire [2:0]    rst,
    input  wire [2:0]    flush_next,

    // admitted frame
    input  wire [2:0]    commit,
    input  wire [8:0]    commit_port,
    input  wire [14:0]   commit_cells,
    input  wire [2:0]    commit_quarantine,

    // returns
    input  wire [2:0]    returned,
    input  wire [2:0]    monitor_return,
    input  wire [2:0]    capture_return,
    input  wire [2:0]    unreserve,
    input  wire [7:0]    merge_pop,

    output wire [35:0]   available,
    output wire [35:0]   monitor_total,
    output wire [2:0]    capture_full,
    output wire [23:0]   merge_full,
    output wire          mismatch
);

    // own copy of the flush state, to keep its fanout local
    wire [2:0] flushing;
    wire       flushing_mismatch;
    tmr_reg #(.W(1)) flushing_r (.clk(clk), .rst(rst), .d(flush_next), .q(flushing), .mismatch(flushing_mismatch));

    localparam [11:0] CELLS = 12'd2560;

    wire [35:0]  available_q, monitor_q, capture_q;
    wire [191:0] merge_q;
    wire [23:0]  pop_q;
    reg  [35:0]  available_d, monitor_d, capture_d;
    reg  [191:0] merge_d;
    reg  [23:0]  pop_d;

    // available counts free cells that no admitted frame has claimed, so a pop
    // (one free cell and one claim fewer) leaves it unchanged
    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : copy
            integer p;
            wire [11:0] free_cells = available_q[c*12 +: 12];
            wire [11:0] monitor = monitor_q[c*12 +: 12];
            wire [11:0] capture = capture_q[c*12 +: 12];
            wire [63:0] merge = merge_q[c*64 +: 64];
            wire [7:0]  popped = pop_q[c*8 +: 8];
            wire [2:0]  port = commit_port[c*3 +: 3];
            wire        quarantine = commit[c] && commit_quarantine[c];
            wire [5:0]  cells = commit[c] ? {1'b0, commit_cells[c*5 +: 5]} : 6'd0;
            wire [5:0]  cell_change = {5'd0, returned[c]} - cells;
            wire        monitor_up = commit[c] && !monitor_return[c];
            wire        monitor_down = !commit[c] && monitor_return[c];
            wire [1:0]  capture_change = {1'b0, quarantine} - {1'b0, capture_return[c]} - {1'b0, unreserve[c]};

            assign available[c*12 +: 12] = free_cells;
            assign monitor_total[c*12 +: 12] = monitor;
            assign capture_full[c] = capture[11];

            // each count moves by one signed step; the flush acts through the register resets
            always @* begin
                available_d[c*12 +: 12] = free_cells + {{6{cell_change[5]}}, cell_change};
                monitor_d[c*12 +: 12] = monitor + {{11{monitor_down}}, monitor_up || monitor_down};
                capture_d[c*12 +: 12] = capture + {{10{capture_change[1]}}, capture_change};
                for (p = 0; p < 8; p = p + 1)
                    merge_d[c*64 + p*8 +: 8] = merge[p*8 +: 8] + {{7{popped[p] && !(commit[c] && (port == p[2:0]))}},
                                                                 popped[p] != (commit[c] && (port == p[2:0]))};
                pop_d[c*8 +: 8] = merge_pop;
            end

            genvar n;
            for (n = 0; n < 8; n = n + 1) begin : port_full
                assign merge_full[c*8 + n] = merge[n*8 + 7];
            end
        end
    endgenerate

    wire [2:0] clear = rst | flushing;
    wire [4:0] copy_mismatch;
    tmr_reg #(.W(12), .RESET(CELLS)) available_r (.clk(clk), .rst(clear), .d(available_d), .q(available_q), .mismatch(copy_mismatch[0]));
    tmr_reg #(.W(12)) monitor_r (.clk(clk), .rst(clear), .d(monitor_d), .q(monitor_q), .mismatch(copy_mismatch[1]));
    tmr_reg #(.W(12)) capture_r (.clk(clk), .rst(clear), .d(capture_d), .q(capture_q), .mismatch(copy_mismatch[2]));
    tmr_reg #(.W(64)) merge_r (.clk(clk), .rst(clear), .d(merge_d), .q(merge_q), .mismatch(copy_mismatch[3]));
    tmr_reg #(.W(8))  pop_r (.clk(clk), .rst(clear), .d(pop_d), .q(pop_q), .mismatch(copy_mismatch[4]));
    assign mismatch = |{copy_mismatch, flushing_mismatch};

endmodule
