module lookup_decoder (
    input  wire        clk,
    input  wire [71:0] code,
    output reg  [71:0] corrected,
    output reg         single,
    output reg         double
);

    // split over three cycles to reach sram_clk: because the code is linear, the check
    // bits of the data are those of its two halves xored, and code ^ encode(data) is a
    // word of zero data that carries the syndrome and the overall parity, which the
    // shared decoder turns into the flip mask
    /* verilator lint_off UNUSEDSIGNAL */
    wire [71:0] low_code, high_code;
    /* verilator lint_on UNUSEDSIGNAL */
    secded_enc #(.K(64)) encode_low (.data({32'd0, code[31:0]}), .code(low_code));
    secded_enc #(.K(64)) encode_high (.data({code[63:32], 32'd0}), .code(high_code));

    reg [71:0] code1, code2;
    reg [7:0]  low_check, high_check, stage_check;

    always @(posedge clk) begin
        code1 <= code;
        low_check <= low_code[71:64];
        high_check <= high_code[71:64];
        code2 <= code1;
        stage_check <= code1[71:64] ^ low_check ^ high_check;
    end

    wire [71:0] fixed;
    wire        fixed_single, fixed_double;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] fixed_data;
    /* verilator lint_on UNUSEDSIGNAL */
    secded_dec #(.K(64)) decode (
        .code({stage_check, 64'd0}), .corrected(fixed), .data(fixed_data),
        .single(fixed_single), .double(fixed_double)
    );

    always @(posedge clk) begin
        corrected <= code2 ^ fixed ^ {stage_check, 64'd0};
        single <= fixed_single;
        double <= fixed_double;
    end

endmodule
