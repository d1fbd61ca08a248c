// stand-in for the crossing check: a gray count with the word it exposes, a
// toggle, and a pin sampled in the other clock
module crossing_standin (
    input  wire       clk_a,
    input  wire       clk_b,
    input  wire [7:0] din,
    input  wire       level,
    output reg  [7:0] dout,
    output reg        flag
);

    reg [3:0] count = 4'd0;
    reg [3:0] gray = 4'd0;
    reg [7:0] word = 8'd0;
    reg toggle = 1'b0;

    always @(posedge clk_a) begin
        count <= count + 4'd1;
        gray <= (count + 4'd1) ^ ((count + 4'd1) >> 1);
        if (count[1:0] == 2'd3) word <= din;
        if (din[7]) toggle <= !toggle;
    end

    // CROSSING_BAD puts a chain of buffers on one count bit and one word bit
    wire [3:0] gray_sent;
    wire [7:0] word_sent;
`ifdef CROSSING_BAD
    wire [32:0] gray_chain;
    wire [32:0] word_chain;
    assign gray_chain[0] = gray[0];
    assign word_chain[0] = word[0];
    genvar i;
    generate
        for (i = 0; i < 32; i = i + 1) begin : chain
            (* keep *) LUT4 #(.INIT(16'hAAAA)) gray_stage (.A(gray_chain[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(gray_chain[i + 1]));
            (* keep *) LUT4 #(.INIT(16'hAAAA)) word_stage (.A(word_chain[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(word_chain[i + 1]));
        end
    endgenerate
    assign gray_sent = {gray[3:1], gray_chain[32]};
    assign word_sent = {word[7:1], word_chain[32]};
`else
    assign gray_sent = gray;
    assign word_sent = word;
`endif

    (* keep *) reg [3:0] gray_meta = 4'd0;
    (* keep *) reg [3:0] gray_sync = 4'd0;
    (* keep *) reg [2:0] toggle_sync = 3'd0;
    (* keep *) reg [1:0] level_sync = 2'd0;
    reg [3:0] gray_seen = 4'd0;

    always @(posedge clk_b) begin
        gray_meta <= gray_sent;
        gray_sync <= gray_meta;
        gray_seen <= gray_sync;
        if (gray_seen != gray_sync) dout <= word_sent;
        toggle_sync <= {toggle_sync[1:0], toggle};
        level_sync <= {level_sync[0], level};
        flag <= (toggle_sync[2] ^ toggle_sync[1]) | level_sync[1];
    end

endmodule
