module lookup_request_ram (
    input  wire        write_clk,
    input  wire        write_enable,
    input  wire [3:0]  write_address,
    input  wire [71:0] write_code,
    input  wire [7:0]  read_address,
    output wire [71:0] read_code
);

    // distributed RAM written in core_clk and read without a clock in sram_clk once
    // the write pointer has crossed; a word is read within about a microsecond of
    // being written, so it is corrected on the read and not scrubbed
    (* ram_style = "distributed" *) reg [35:0] mem_low [0:15];
    (* ram_style = "distributed" *) reg [35:0] mem_high [0:15];

    always @(posedge write_clk)
        if (write_enable) begin
            mem_low[write_address] <= write_code[35:0];
            mem_high[write_address] <= write_code[71:36];
        end

    // each half is read with the address from its own voter
    assign read_code = {mem_high[read_address[7:4]], mem_low[read_address[3:0]]};

`ifdef TMR_FAULT
    import "DPI-C" context function int ram_fault_register(input int depth, input int width);
    export "DPI-C" function ram_fault_flip;

    function void ram_fault_flip(input int address, input int index);
        if (index < 36) mem_low[address][index] = ~mem_low[address][index];
        else mem_high[address][index - 36] = ~mem_high[address][index - 36];
    endfunction

    int fault_id;
    initial fault_id = ram_fault_register(16, 72);
`endif

endmodule
