module lookup_check_bits #(
    parameter LOW = 0,
    parameter WIDTH = 64
) (
    input  wire [WIDTH-1:0] data,
    output wire [7:0]       check
);

    // check bits of a (72,64) codeword, as secded_enc gives them, for data that is zero
    // outside bits LOW to LOW + WIDTH - 1; the parts that are zero then cost no logic
    // even where the hierarchy is kept
    function integer position;
        input integer index;
        integer b;
        begin
            position = index + 1;
            for (b = 0; b < 8; b = b + 1)
                if ((1 << b) <= position) position = position + 1;
        end
    endfunction

    wire [6:0] hamming;
    genvar j, i;
    generate
        for (j = 0; j < 7; j = j + 1) begin : syndrome_bit
            wire [WIDTH-1:0] covered;
            for (i = 0; i < WIDTH; i = i + 1) begin : data_bit
                localparam integer PI = position(LOW + i);
                localparam [6:0] P = PI[6:0];
                assign covered[i] = P[j] ? data[i] : 1'b0;
            end
            assign hamming[j] = ^covered;
        end
    endgenerate

    assign check = {(^data) ^ (^hamming), hamming};

endmodule
