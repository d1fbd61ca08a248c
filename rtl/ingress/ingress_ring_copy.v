module ingress_ring_copy #(
    parameter AW = 4,
    parameter DW = 10,
    parameter NR = 4,
    // bits read at the last port, the low ones of the word
    parameter NW = 8
) (
    input  wire                      write_clk,
    input  wire                      write_enable,
    input  wire [AW-1:0]             write_address,
    input  wire [DW-1:0]             write_data,
    input  wire [NR*AW-1:0]          read_address,
    output wire [(NR-1)*DW+NW-1:0]   read_data
);

    // the low bits, read at every port, and the high bits, read at all ports but the last
    (* ram_style = "distributed" *) reg [NW-1:0]    mem [0:(1 << AW) - 1];
    (* ram_style = "distributed" *) reg [DW-NW-1:0] mem_high [0:(1 << AW) - 1];

    // configuration loads the LUT RAM with zero words, and simulation starts from the same
    integer i;
    initial
        for (i = 0; i < (1 << AW); i = i + 1) begin
            mem[i] = {NW{1'b0}};
            mem_high[i] = {DW-NW{1'b0}};
        end

    always @(posedge write_clk)
        if (write_enable) begin
            mem[write_address] <= write_data[NW-1:0];
            mem_high[write_address] <= write_data[DW-1:NW];
        end

    // each read port becomes its own distributed RAM with the shared write port
    genvar p;
    generate
        for (p = 0; p < NR - 1; p = p + 1) begin : port
            assign read_data[p*DW +: DW] = {mem_high[read_address[p*AW +: AW]], mem[read_address[p*AW +: AW]]};
        end
    endgenerate

    assign read_data[(NR-1)*DW +: NW] = mem[read_address[(NR-1)*AW +: AW]];

`ifdef TMR_FAULT
    import "DPI-C" context function int ram_fault_register(input int depth, input int width);
    export "DPI-C" function ram_fault_flip;

    function void ram_fault_flip(input int address, input int index);
        if (index < NW) mem[address][index] = ~mem[address][index];
        else mem_high[address][index - NW] = ~mem_high[address][index - NW];
    endfunction

    int fault_id;
    initial fault_id = ram_fault_register(1 << AW, DW);
`endif

endmodule
