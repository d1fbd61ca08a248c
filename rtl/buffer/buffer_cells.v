module buffer_cells (
    input  wire        clk,
    input  wire [2:0]  write_address,
    input  wire [23:0] write_data,
    input  wire [2:0]  read_address,
    output wire [23:0] read_data
);

    (* ram_style = "distributed" *) reg [23:0] mem [0:7];

    // configuration loads the LUT RAM with zero words, and simulation starts from the same
    integer i;
    initial for (i = 0; i < 8; i = i + 1) mem[i] = 24'd0;

    always @(posedge clk) mem[write_address] <= write_data;
    assign read_data = mem[read_address];

`ifdef TMR_FAULT
    import "DPI-C" context function int ram_fault_register(input int depth, input int width);
    export "DPI-C" function ram_fault_flip;

    function void ram_fault_flip(input int index, input int bit_index);
        mem[index][bit_index] = ~mem[index][bit_index];
    endfunction

    int fault_id;
    initial fault_id = ram_fault_register(8, 24);
`endif

endmodule
