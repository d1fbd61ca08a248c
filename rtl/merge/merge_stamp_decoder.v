module merge_stamp_decoder (
    input  wire [21:0] code,
    output wire [15:0] data,
    output wire        single,
    /* verilator lint_off SYMRSVDWORD */
    output wire        double
    /* verilator lint_on SYMRSVDWORD */
);

    // Corrects a (22,16) codeword laid out as secded_enc places it, with the same
    // flips as secded_dec. It is built from mapped LUTs so that every data bit is
    // four LUTs deep: syndrome in two, parity in three, the match of the low four
    // syndrome bits in the third and the flip in the fourth. The error flags are
    // those of secded_dec and only load the syndrome and parity nets.

    // Hamming position of data bit i
    function integer position;
        input integer index;
        integer k;
        begin
            position = index + 1;
            for (k = 0; k < 5; k = k + 1)
                if ((1 << k) <= position) position = position + 1;
        end
    endfunction

    // code bits that check bit j covers, itself included
    function integer members;
        input integer j;
        integer i, n;
        begin
            n = 1;
            for (i = 0; i < 16; i = i + 1)
                if ((position(i) & (1 << j)) != 0) n = n + 1;
            members = n;
        end
    endfunction

    // the n-th of them, or 22 past the last
    function integer member;
        input integer j;
        input integer n;
        integer i, seen;
        begin
            member = 22;
            seen = 0;
            for (i = 0; i < 16; i = i + 1)
                if ((position(i) & (1 << j)) != 0) begin
                    if (seen == n) member = i;
                    seen = seen + 1;
                end
            if (seen == n) member = 16 + j;
        end
    endfunction

    // some data bit has v as the low four bits of its position
    function used;
        input integer v;
        integer i;
        begin
            used = 1'b0;
            for (i = 0; i < 16; i = i + 1)
                if (position(i) % 16 == v) used = 1'b1;
        end
    endfunction

    localparam [15:0] XOR4 = 16'h6996;
    wire [22:0] bits = {1'b0, code};

    // syndrome, two levels: first-level groups of four, then their XOR with the rest
    wire [4:0] syndrome;
    genvar j, g, v, i;
    generate
        for (j = 0; j < 5; j = j + 1) begin : check
            localparam integer N = members(j);
            localparam integer A = (N <= 4) ? 0 : (N - 2) / 3;
            wire [3:0] group;
            for (g = 0; g < 4; g = g + 1) begin : first
                if (g < A) begin : lut
                    merge_lut #(.INIT(XOR4)) sum (.a(bits[member(j, 4*g)]), .b(bits[member(j, 4*g + 1)]),
                                                  .c(bits[member(j, 4*g + 2)]), .d(bits[member(j, 4*g + 3)]),
                                                  .z(group[g]));
                end else begin : raw
                    assign group[g] = bits[member(j, 4*A + g - A)];
                end
            end
            merge_lut #(.INIT(XOR4)) sum (.a(group[0]), .b(group[1]), .c(group[2]), .d(group[3]), .z(syndrome[j]));
        end
    endgenerate

    // overall parity, three levels
    wire [4:0] parity_group;
    wire       parity_partial, parity;
    generate
        for (g = 0; g < 5; g = g + 1) begin : parity_first
            merge_lut #(.INIT(XOR4)) sum (.a(code[4*g]), .b(code[4*g + 1]), .c(code[4*g + 2]), .d(code[4*g + 3]),
                                          .z(parity_group[g]));
        end
    endgenerate
    merge_lut #(.INIT(XOR4)) parity_second (.a(parity_group[0]), .b(parity_group[1]), .c(parity_group[2]),
                                            .d(parity_group[3]), .z(parity_partial));
    merge_lut #(.INIT(XOR4)) parity_third (.a(parity_partial), .b(parity_group[4]), .c(code[20]), .d(code[21]),
                                           .z(parity));

    // low syndrome match, one per position pattern in use
    wire [15:0] low;
    generate
        for (v = 0; v < 16; v = v + 1) begin : match
            if (used(v)) begin : lut
                merge_lut #(.INIT(16'd1 << v)) equal (.a(syndrome[0]), .b(syndrome[1]), .c(syndrome[2]),
                                                      .d(syndrome[3]), .z(low[v]));
            end else begin : none
                assign low[v] = 1'b0;
            end
        end
    endgenerate

    // flip: data ^ (parity & low match & syndrome[4] as the position's bit 4)
    generate
        for (i = 0; i < 16; i = i + 1) begin : flip
            localparam integer P = position(i);
            localparam [15:0] INIT = (P & 16) != 0 ? 16'h6AAA : 16'hAA6A;
            merge_lut #(.INIT(INIT)) correct (.a(code[i]), .b(parity), .c(low[P % 16]), .d(syndrome[4]),
                                              .z(data[i]));
        end
    endgenerate

    // error flags, one level behind the parity; odd parity with a syndrome past 21 names no bit
    wire beyond, nonzero;
    merge_lut #(.INIT(16'hF800)) past_last (.a(syndrome[1]), .b(syndrome[2]), .c(syndrome[3]), .d(syndrome[4]),
                                           .z(beyond));
    merge_lut #(.INIT(16'hFFFE)) low_nonzero (.a(syndrome[0]), .b(syndrome[1]), .c(syndrome[2]), .d(syndrome[3]),
                                             .z(nonzero));
    merge_lut #(.INIT(16'h2222)) single_flag (.a(parity), .b(beyond), .c(1'b0), .d(1'b0), .z(single));
    merge_lut #(.INIT(16'hDDD8)) double_flag (.a(parity), .b(beyond), .c(nonzero), .d(syndrome[4]), .z(double));

endmodule
