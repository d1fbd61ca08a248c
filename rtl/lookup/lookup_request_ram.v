module lookup_request_ram (
    input  wire        write_clk,
    input  wire        write_enable,
    input  wire        write_first,
    input  wire        write_host,
    input  wire [3:0]  write_address,
    input  wire [71:0] write_header_code,
    input  wire [71:0] write_host_code,
    input  wire [71:0] write_second_code,
    input  wire [7:0]  read_address,
    output wire [71:0] read_code,

    // scrub write-back, found on the read side in sram_clk
    input  wire        read_clk,
    input  wire [2:0]  read_rst,
    input  wire [2:0]  scrub_found,
    input  wire [11:0] scrub_address,
    input  wire [2:0]  scrub_moved,
    input  wire [71:0] scrub_code,
    output wire [2:0]  scrub_sweeping,
    output wire        scrub_mismatch
);

    // distributed RAM written in core_clk and read without a clock in sram_clk once
    // the write pointer has crossed
    (* ram_style = "distributed" *) reg [35:0] mem_low [0:15];
    (* ram_style = "distributed" *) reg [35:0] mem_high [0:15];

    // the engine's scrub hands over a corrected word of a request that is queued and
    // not yet fetched; it is written back in a cycle without a request write
    wire       back_write;
    wire [3:0] back_address;
    // the engine keeps the word's address itself while the handshake runs
    /* verilator lint_off UNUSEDSIGNAL */
    wire        deciding;
    wire [11:0] held_address;
    /* verilator lint_on UNUSEDSIGNAL */
    scrub_handshake #(.AW(4)) handshake (
        .read_clk(read_clk), .read_rst(read_rst),
        .found(scrub_found), .found_address(scrub_address), .moved(scrub_moved), .allowed(3'b111),
        .sweeping(scrub_sweeping), .held_address(held_address), .deciding(deciding), .mismatch(scrub_mismatch),
        .write_clk(write_clk), .write_enable(write_enable), .write_address(write_address),
        .back_write(back_write), .back_address(back_address)
    );

    // the first word of a take (header or host), its second word, or the write-back
    wire [3:0]  port_address = write_enable ? write_address : back_address;
`ifdef ECP5_PRIMS
    // two LUTs and a PFUMX per bit, where synthesis without wide LUTs takes three
    wire [71:0] port_code;
    genvar i;
    generate
        for (i = 0; i < 72; i = i + 1) begin : bits
            wire first_word, other_word;
            LUT4 #(.INIT(16'hCACA)) first (.A(write_header_code[i]), .B(write_host_code[i]), .C(write_host), .D(1'b0),
                                           .Z(first_word));
            LUT4 #(.INIT(16'hCACA)) other (.A(scrub_code[i]), .B(write_second_code[i]), .C(write_enable), .D(1'b0),
                                           .Z(other_word));
            PFUMX word (.ALUT(first_word), .BLUT(other_word), .C0(write_first), .Z(port_code[i]));
        end
    endgenerate
`else
    wire [71:0] write_code = write_first ? (write_host ? write_host_code : write_header_code) : write_second_code;
    wire [71:0] port_code = write_enable ? write_code : scrub_code;
`endif
    always @(posedge write_clk)
        if (write_enable || back_write) begin
            mem_low[port_address] <= port_code[35:0];
            mem_high[port_address] <= port_code[71:36];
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
