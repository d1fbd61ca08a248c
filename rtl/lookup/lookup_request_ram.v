module lookup_request_ram (
    input  wire        write_clk,
    input  wire        write_enable,
    input  wire [3:0]  write_address,
    input  wire [71:0] write_code,
    input  wire [3:0]  read_address,
    output wire [71:0] read_code
);

    // distributed RAM written in core_clk and read without a clock in sram_clk once
    // the write pointer has crossed; a word is read within about a microsecond of
    // being written, so it is corrected on the read and not scrubbed
    (* ram_style = "distributed" *) reg [71:0] mem [0:15];

    always @(posedge write_clk)
        if (write_enable) mem[write_address] <= write_code;

    assign read_code = mem[read_address];

`ifdef TMR_FAULT
    import "DPI-C" context function int ram_fault_register(input int depth, input int width);
    export "DPI-C" function ram_fault_flip;

    function void ram_fault_flip(input int address, input int index);
        mem[address][index] = ~mem[address][index];
    endfunction

    int fault_id;
    initial fault_id = ram_fault_register(16, 72);
`endif

endmodule
