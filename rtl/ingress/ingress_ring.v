module ingress_ring #(
    parameter AW = 4,
    parameter DW = 10,
    parameter NR = 4,
    parameter NW = 8
) (
    input  wire                          write_clk,
    input  wire [2:0]                    write_enable,
    input  wire [3*AW-1:0]               write_address,
    input  wire [3*DW-1:0]               write_data,
    input  wire [3*NR*AW-1:0]            read_address,
    output wire [3*((NR-1)*DW+NW)-1:0]   read_data
);

    localparam RW = (NR - 1) * DW + NW;

    // copy c is written by writer copy c, and each of its reads feeds copy c's logic or
    // one input of a vote; port p of copy c sits at index c*NR + p of the read buses, and
    // the last port of each copy reads only the low NW bits
    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : copy
            ingress_ring_copy #(.AW(AW), .DW(DW), .NR(NR), .NW(NW)) ram (
                .write_clk(write_clk),
                .write_enable(write_enable[c]),
                .write_address(write_address[c*AW +: AW]),
                .write_data(write_data[c*DW +: DW]),
                .read_address(read_address[c*NR*AW +: NR*AW]),
                .read_data(read_data[c*RW +: RW])
            );
        end
    endgenerate

endmodule
