module lookup_decoder (
    input  wire        clk,
    input  wire [71:0] code,
    output wire [71:0] corrected,
    output reg         single,
    output reg         double
);

    // split over three cycles to reach sram_clk: because the code is linear, the check
    // bits of the data are those of its four quarters xored, and code ^ encode(data) is a
    // word of zero data that carries the syndrome and the overall parity, which the
    // shared decoder turns into the flip mask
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
    reg [7:0]  stage_check;

    always @(posedge clk) begin
        code1 <= code;
        quarter_check <= {quarter_code[3*72 + 64 +: 8], quarter_code[2*72 + 64 +: 8],
                          quarter_code[72 + 64 +: 8], quarter_code[64 +: 8]};
        code2 <= code1;
        stage_check <= code1[71:64] ^ quarter_check[0 +: 8] ^ quarter_check[8 +: 8] ^
                       quarter_check[16 +: 8] ^ quarter_check[24 +: 8];
    end

    wire [71:0] fixed;
    /* verilator lint_off UNUSEDSIGNAL */
    wire        fixed_single, fixed_double;
    wire [63:0] fixed_data;
    /* verilator lint_on UNUSEDSIGNAL */
    secded_dec #(.K(64)) decode (
        .code({stage_check, 64'd0}), .corrected(fixed), .data(fixed_data),
        .single(fixed_single), .double(fixed_double)
    );

    // the word and its flip mask are registered and the correction is an xor in front of
    // the user; the error flags follow a cycle later and are taken from the correction,
    // because the decoder's own flags compare the syndrome through a carry chain that is
    // too slow here, and every syndrome that it corrects names exactly one bit, so a
    // single error is a nonzero flip mask and a double one a nonzero syndrome that flips
    // nothing
    reg  [71:0] code3, flip3;
    reg         syndrome_set;
    always @(posedge clk) begin
        code3 <= code2;
        flip3 <= fixed ^ {stage_check, 64'd0};
        syndrome_set <= |stage_check[6:0];
        single <= |flip3;
        double <= syndrome_set && !(|flip3);
    end
    assign corrected = code3 ^ flip3;

endmodule
