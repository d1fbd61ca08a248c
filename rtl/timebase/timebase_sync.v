module timebase_sync (
    input  wire        clk,
    input  wire [2:0]  rst_por,
    input  wire [95:0] timebase_gray,
    output wire [95:0] count
);

    wire [95:0] gray;

    tmr_sync #(.W(32)) gray_sync (.clk(clk), .rst(rst_por), .d(timebase_gray), .q(gray));

    // each copy reloads from the voted synchronizer every cycle, so an upset
    // in one copy lasts one cycle and is outvoted by the consumer's registers
    genvar c, i;
    generate
        for (c = 0; c < 3; c = c + 1) begin : copy
            wire [31:0] binary;
            (* keep *) reg [31:0] value;

            for (i = 0; i < 32; i = i + 1) begin : bits
                assign binary[i] = ^gray[c*32 + i +: 32 - i];
            end

            always @(posedge clk) value <= rst_por[c] ? 32'd0 : binary;
            assign count[c*32 +: 32] = value;
        end
    endgenerate

endmodule
