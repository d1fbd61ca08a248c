module lookup_decoder (
    input  wire        clk,
    input  wire [71:0] code,
    output reg  [71:0] corrected,
    output reg         single,
    output reg         double
);

    // split over three cycles to reach sram_clk: because the code is linear, the check
    // bits of the data are those of its four quarters xored, and code ^ encode(data) is a
    // word of zero data whose check bits are the syndrome and the overall parity
    wire [31:0] quarter_code;
    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : quarter
            lookup_check_bits #(.LOW(16*k), .WIDTH(16)) encode (.data(code[16*k +: 16]), .check(quarter_code[8*k +: 8]));
        end
    endgenerate

    reg [71:0] code1, code2;
    reg [31:0] quarter_check;
    reg [6:0]  syndrome;
    reg        parity;

    always @(posedge clk) begin
        code1 <= code;
        quarter_check <= quarter_code;
        code2 <= code1;
        syndrome <= code1[70:64] ^ quarter_check[0 +: 7] ^ quarter_check[8 +: 7] ^
                    quarter_check[16 +: 7] ^ quarter_check[24 +: 7];
        parity <= ^{code1[71:64], quarter_check};
    end

    // flip mask, in the bit order of secded_dec; the overall parity is registered with
    // the syndrome, and each mask bit joins a decode of the low four syndrome bits with
    // one of the high three and the parity
    function integer position;
        input integer index;
        integer b;
        begin
            position = index + 1;
            for (b = 0; b < 8; b = b + 1)
                if ((1 << b) <= position) position = position + 1;
        end
    endfunction

    wire [15:0] low_named = 16'd1 << syndrome[3:0];
    wire [7:0]  high_named = parity ? 8'd1 << syndrome[6:4] : 8'd0;
    wire [71:0] flip;
    genvar i;
    generate
        for (i = 0; i < 64; i = i + 1) begin : data_flip
            localparam integer PI = position(i);
            assign flip[i] = high_named[PI / 16] && low_named[PI % 16];
        end
        for (i = 0; i < 7; i = i + 1) begin : check_flip
            assign flip[64 + i] = high_named[(1 << i) / 16] && low_named[(1 << i) % 16];
        end
    endgenerate
    assign flip[71] = high_named[0] && low_named[0];

    // the corrected word leaves a register, so that its wide fanout starts at a flop; the
    // error flags follow a cycle later. Every syndrome below 72 names exactly one bit, so
    // with odd parity it is a single error, and any other nonzero syndrome a double one.
    // The range test is written out in gates, because a compare maps to a carry chain.
    reg named, syndrome_set;
    always @(posedge clk) begin
        corrected <= code2 ^ flip;
        named <= parity && !(syndrome[6] && |syndrome[5:3]);
        syndrome_set <= |syndrome;
        single <= named;
        double <= syndrome_set && !named;
    end

endmodule
