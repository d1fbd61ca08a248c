module egress_count_cross #(
    // 1 gives a toggle for single events that never come close together, otherwise at least 3
    parameter W = 4
) (
    input  wire       source_clk,
    input  wire [2:0] source_rst_por,
    input  wire [2:0] source_rst,
    input  wire [5:0] source_step,
    input  wire [2:0] source_hold,
    input  wire       target_clk,
    input  wire [2:0] target_rst,
    output wire       target_pulse,
    output wire       source_mismatch,
    output wire       target_mismatch
);

    // source count, exported as gray flops
    wire [3*W-1:0]     count_q;
    wire [3*W-1:0]     count_d;
    wire [3*(W+1)-1:0] flops;
    // owed events, unused by a toggle
    /* verilator lint_off UNUSEDSIGNAL */
    wire [5:0]         owed_q;
    wire [5:0]         owed_d;
    /* verilator lint_on UNUSEDSIGNAL */
    wire               count_mismatch;
    wire               owed_mismatch;

    genvar c, i;
    generate
        for (c = 0; c < 3; c = c + 1) begin : source
            wire [1:0]   step = source_step[c*2 +: 2];
            wire [W-1:0] next;
            (* keep *) reg [W-1:0] gray;

            if (W == 1) begin : toggle
                assign next = count_q[c] ^ (step != 2'd0);
                assign owed_d[c*2 +: 2] = 2'd0;
            end else begin : counter
                // The count takes at most one event a cycle, so that its gray code
                // never changes in two bits at once. A second event in the same
                // cycle is owed and taken in a later cycle. The owed count holds at
                // 3, and a step that would take it to 4 loses one event.
                wire [1:0] owed = owed_q[c*2 +: 2];
                wire       take = owed != 2'd0 || step != 2'd0;
                reg  [1:0] owed_next;

                always @*
                    case ({step, owed})
                        4'b00_00: owed_next = 2'd0;
                        4'b00_01: owed_next = 2'd0;
                        4'b00_10: owed_next = 2'd1;
                        4'b00_11: owed_next = 2'd2;
                        4'b01_00: owed_next = 2'd0;
                        4'b01_01: owed_next = 2'd1;
                        4'b01_10: owed_next = 2'd2;
                        4'b01_11: owed_next = 2'd3;
                        4'b10_00: owed_next = 2'd1;
                        4'b10_01: owed_next = 2'd2;
                        default:  owed_next = 2'd3;
                    endcase

                assign next = count_q[c*W +: W] + {{(W-1){1'b0}}, take};
                assign owed_d[c*2 +: 2] = owed_next;
            end

            // the target may leave its power-up reset while source_clk is stopped
            always @(posedge source_clk or posedge source_rst_por[c])
                if (source_rst_por[c]) gray <= {W{1'b0}};
                else gray <= source_rst[c] ? {W{1'b0}} : next ^ (next >> 1);

            assign count_d[c*W +: W] = next;
            assign flops[c*(W+1) +: W+1] = {source_hold[c], gray};
        end

        if (W == 1) begin : single
            assign owed_q = 6'd0;
            assign owed_mismatch = 1'b0;
        end else begin : owing
            tmr_reg #(.W(2)) owed_r (.clk(source_clk), .rst(source_rst), .d(owed_d), .q(owed_q), .mismatch(owed_mismatch));
        end
    endgenerate

    tmr_reg #(.W(W)) count_r (.clk(source_clk), .rst(source_rst), .d(count_d), .q(count_q), .mismatch(count_mismatch));
    assign source_mismatch = count_mismatch | owed_mismatch;

    // target: the count takes one stage more than the hold bit, so a restart
    // of the source count is never seen before its hold
    wire [3*(W+1)-1:0] synced;
    wire [3*W-1:0]     seen_q;
    wire [3*W-1:0]     seen_d;
    wire [2:0]         pulse;

    tmr_sync #(.W(W+1)) sync (.clk(target_clk), .rst(target_rst), .d(flops), .q(synced));

    // the output pulse is copy 0's, so no copy's value clears on its own reset alone
    wire target_rst_voted = (target_rst[0] & target_rst[1]) | (target_rst[0] & target_rst[2]) | (target_rst[1] & target_rst[2]);

    generate
        for (c = 0; c < 3; c = c + 1) begin : target
            wire [W-1:0] gray = synced[c*(W+1) +: W];
            wire         hold = synced[c*(W+1) + W];
            wire [W-1:0] seen = seen_q[c*W +: W];
            wire [W-1:0] binary;
            (* keep *) reg [W-1:0] value;

            for (i = 0; i < W; i = i + 1) begin : bits
                assign binary[i] = ^gray[W-1:i];
            end

            always @(posedge target_clk)
                value <= target_rst_voted ? {W{1'b0}} : binary;

            assign pulse[c] = !hold && seen != value;
            if (W == 1) begin : toggle
                assign seen_d[c] = hold ? value : seen ^ pulse[c];
            end else begin : counter
                assign seen_d[c*W +: W] = hold ? value : seen + {{(W-1){1'b0}}, pulse[c]};
            end
        end
    endgenerate

    tmr_reg #(.W(W)) seen_r (.clk(target_clk), .rst(target_rst), .d(seen_d), .q(seen_q), .mismatch(target_mismatch));

    assign target_pulse = pulse[0];

endmodule
