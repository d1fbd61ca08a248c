module timebase_sync (
    input  wire        clk,
    input  wire [2:0]  rst_por,
    input  wire [95:0] timebase_gray,
    output wire [95:0] count
);

    // Each copy has its own two-flop synchronizer and registers the voted gray
    // count before the conversion, so the vote and the conversion take a cycle each.
    // The voted count is converted once and loaded into every copy of the output,
    // so an upset in one output copy lasts one cycle and is outvoted by the
    // consumer's registers.
    wire [95:0] meta, synced, late, held;
    wire [31:0] gray, held_gray, binary;

    sync_late #(.W(96)) mix (.clk(clk), .d(timebase_gray), .meta(meta), .late(late));

    genvar c, i;
    generate
        for (c = 0; c < 3; c = c + 1) begin : copy
            (* keep *) reg [31:0] first, second, voted, value;

            always @(posedge clk) begin
                first <= rst_por[c] ? 32'd0 : timebase_gray[c*32 +: 32] ^ late[c*32 +: 32];
                second <= rst_por[c] ? 32'd0 : first;
                voted <= rst_por[c] ? 32'd0 : gray;
                value <= rst_por[c] ? 32'd0 : binary;
            end
            assign meta[c*32 +: 32] = first;
            assign synced[c*32 +: 32] = second;
            assign held[c*32 +: 32] = voted;
            assign count[c*32 +: 32] = value;
        end

        for (i = 0; i < 32; i = i + 1) begin : bits
            assign binary[i] = ^held_gray[i +: 32 - i];
        end
    endgenerate

    tmr_vote #(.W(32)) vote (.a(synced[31:0]), .b(synced[63:32]), .c(synced[95:64]), .y(gray));
    tmr_vote #(.W(32)) held_vote (.a(held[31:0]), .b(held[63:32]), .c(held[95:64]), .y(held_gray));

endmodule
