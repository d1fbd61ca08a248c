module secded_dec #(
    parameter K = 64,
    parameter M = (K <= 4) ? 3 : (K <= 11) ? 4 : (K <= 26) ? 5 : (K <= 57) ? 6 : (K <= 120) ? 7 : 8,
    parameter N = K + M + 1,
    // 1: an uncorrectable word comes out marked, as its data with every check bit
    // inverted from its true value and odd parity, so a later decode knows it by its
    // check bits passing through unchanged; needs a code whose syndromes do not all
    // name a bit (not K = 4, 11, 26, 57 or 120)
    parameter MARK = 0
) (
    input  wire [N-1:0] code,
    output wire [N-1:0] corrected,
    output wire [K-1:0] data,
    output wire         single,
    /* verilator lint_off SYMRSVDWORD */
    output wire         double
    /* verilator lint_on SYMRSVDWORD */
);

    function integer position;
        input integer index;
        integer k;
        begin
            position = index + 1;
            for (k = 0; k < 8; k = k + 1)
                if ((1 << k) <= position) position = position + 1;
        end
    endfunction

    wire [K-1:0] stored_data = code[K-1:0];
    wire [M-1:0] stored_check = code[K+M-1:K];
    wire [M-1:0] syndrome;
    wire parity = ^code;

    genvar j, i;
    generate
        for (j = 0; j < M; j = j + 1) begin : check
            wire [K-1:0] covered;
            for (i = 0; i < K; i = i + 1) begin : bits
                localparam integer PI = position(i);
                localparam [M-1:0] P = PI[M-1:0];
                assign covered[i] = P[j] ? stored_data[i] : 1'b0;
            end
            assign syndrome[j] = stored_check[j] ^ (^covered);
        end
    endgenerate

    // flip mask over the codeword for a single error
    localparam [M-1:0] ONE = 1;
    wire [N-1:0] flip;
    generate
        for (i = 0; i < K; i = i + 1) begin : data_flip
            localparam integer PI = position(i);
                localparam [M-1:0] P = PI[M-1:0];
            assign flip[i] = parity && (syndrome == P);
        end
        for (j = 0; j < M; j = j + 1) begin : check_flip
            assign flip[K+j] = parity && (syndrome == ONE << j);
        end
    endgenerate
    assign flip[N-1] = parity && (syndrome == {M{1'b0}});

    assign data = corrected[K-1:0];

    // With the default M every syndrome from 0 to K+M names one bit of the
    // codeword, so a range check replaces the wide OR of the flip mask and
    // keeps the error flags as shallow as the correction.
    wire covered;
    localparam integer LAST_INT = K + M;
    generate
        if ((1 << (M - 1)) <= K + M) begin : range
            localparam [M-1:0] LAST = LAST_INT[M-1:0];
            assign covered = parity && syndrome <= LAST;
        end else begin : list
            assign covered = |flip;
        end
    endgenerate

    assign single = covered;
    assign double = (syndrome != {M{1'b0}}) && !covered;

    // the mark's syndrome names no bit, and one more flip leaves the word uncorrectable
    // and no longer marked
    localparam [M-1:0] ALL = {M{1'b1}};
    localparam [0:0] EVEN = M % 2 == 0;
    generate
        if (MARK) begin : mark
            assign corrected = double ? {parity ^ code[N-1] ^ (^syndrome) ^ EVEN, stored_check ^ syndrome ^ ALL, stored_data}
                                      : code ^ flip;
        end else begin : plain
            assign corrected = code ^ flip;
        end
    endgenerate

endmodule
