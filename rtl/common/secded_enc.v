module secded_enc #(
    parameter K = 64,
    parameter M = (K <= 4) ? 3 : (K <= 11) ? 4 : (K <= 26) ? 5 : (K <= 57) ? 6 : (K <= 120) ? 7 : 8,
    parameter N = K + M + 1
) (
    input  wire [K-1:0] data,
    output wire [N-1:0] code
);

    // data bit i sits at the i-th Hamming position that is not a power of two
    function integer position;
        input integer index;
        integer k;
        begin
            position = index + 1;
            for (k = 0; k < 8; k = k + 1)
                if ((1 << k) <= position) position = position + 1;
        end
    endfunction

    wire [M-1:0] hamming;

    genvar j, i;
    generate
        for (j = 0; j < M; j = j + 1) begin : check
            wire [K-1:0] covered;
            for (i = 0; i < K; i = i + 1) begin : bits
                localparam integer PI = position(i);
                localparam [M-1:0] P = PI[M-1:0];
                assign covered[i] = P[j] ? data[i] : 1'b0;
            end
            assign hamming[j] = ^covered;
        end
    endgenerate

    assign code = {(^data) ^ (^hamming), hamming, data};

endmodule
