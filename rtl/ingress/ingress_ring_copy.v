module ingress_ring_copy #(
    parameter AW = 4,
    parameter DW = 10,
    parameter NR = 4
) (
    input  wire             write_clk,
    input  wire             write_enable,
    input  wire [AW-1:0]    write_address,
    input  wire [DW-1:0]    write_data,
    input  wire [NR*AW-1:0] read_address,
    output wire [NR*DW-1:0] read_data
);

    (* ram_style = "distributed" *) reg [DW-1:0] mem [0:(1 << AW) - 1];

    // configuration loads the LUT RAM with zero words, and simulation starts from the same
    integer i;
    initial for (i = 0; i < (1 << AW); i = i + 1) mem[i] = {DW{1'b0}};

    always @(posedge write_clk)
        if (write_enable) mem[write_address] <= write_data;

    // each read port becomes its own distributed RAM with the shared write port
    genvar p;
    generate
        for (p = 0; p < NR; p = p + 1) begin : port
            assign read_data[p*DW +: DW] = mem[read_address[p*AW +: AW]];
        end
    endgenerate

`ifdef TMR_FAULT
    import "DPI-C" context function int ram_fault_register(input int depth, input int width);
    export "DPI-C" function ram_fault_flip;

    function void ram_fault_flip(input int address, input int index);
        mem[address][index] = ~mem[address][index];
    endfunction

    int fault_id;
    initial fault_id = ram_fault_register(1 << AW, DW);
`endif

endmodule
