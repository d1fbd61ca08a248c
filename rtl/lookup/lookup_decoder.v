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
    /* verilator lint_off UNUSEDSIGNAL */
    wire [4*72-1:0] quarter_code;
    /* verilator lint_on UNUSEDSIGNAL */
    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : quarter
            secded_enc #(.K(64)) encode (.data({48'd0, code[16*k +: 16]} << (16*k)), .code(quarter_code[72*k +: 72]));
        end
    endgenerate

    reg [71:0] code1, code2;
    reg [31:0] quarter_check;
    reg [6:0]  syndrome;
    reg        parity;

    always @(posedge clk) begin
        code1 <= code;
        quarter_check <= {quarter_code[3*72 + 64 +: 8], quarter_code[2*72 + 64 +: 8],
                          quarter_code[72 + 64 +: 8], quarter_code[64 +: 8]};
        code2 <= code1;
        syndrome <= code1[70:64] ^ quarter_check[0 +: 7] ^ quarter_check[8 +: 7] ^
                    quarter_check[16 +: 7] ^ quarter_check[24 +: 7];
        parity <= ^{code1[71:64], quarter_check};
    end

    // flip mask, in the bit order of secded_dec; the overall parity is registered with
    // the syndrome, so each mask bit is a function of eight registered bits
    function integer position;
        input integer index;
        integer b;
        begin
            position = index + 1;
            for (b = 0; b < 8; b = b + 1)
                if ((1 << b) <= position) position = position + 1;
        end
    endfunction

    wire [71:0] flip;
    genvar i;
    generate
        for (i = 0; i < 64; i = i + 1) begin : data_flip
            localparam integer PI = position(i);
            localparam [6:0] P = PI[6:0];
            assign flip[i] = parity && syndrome == P;
        end
        for (i = 0; i < 7; i = i + 1) begin : check_flip
            assign flip[64 + i] = parity && syndrome == 7'd1 << i;
        end
    endgenerate
    assign flip[71] = parity && syndrome == 7'd0;

    // the corrected word leaves a register, so that its wide fanout starts at a flop; the
    // error flags follow a cycle later and are taken from the flip mask, because a range
    // check of the syndrome maps to a carry chain that is too slow here, and every
    // syndrome that is corrected names exactly one bit, so a single error is a nonzero
    // flip mask and a double one a nonzero syndrome that flips nothing
    reg [71:0] flip3;
    reg        syndrome_set;
    always @(posedge clk) begin
        corrected <= code2 ^ flip;
        flip3 <= flip;
        syndrome_set <= |syndrome;
        single <= |flip3;
        double <= syndrome_set && !(|flip3);
    end

endmodule
