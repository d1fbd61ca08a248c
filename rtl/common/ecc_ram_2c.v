module ecc_ram_2c #(
    parameter K = 64,
    parameter NC = 1,
    parameter AW = 10,
    parameter DEPTH = 1 << AW,
    parameter M = (K <= 4) ? 3 : (K <= 11) ? 4 : (K <= 26) ? 5 : (K <= 57) ? 6 : (K <= 120) ? 7 : 8,
    parameter N = K + M + 1,
    parameter W = NC * N,
    // 0: the scrub only checks and counts, so the read side never writes and the
    // memory maps to simple dual-port blocks (PDPW16KD for 36-bit words)
    parameter WRITE_BACK = 1,
    // 1: a register between the memory output and the decoder; read latency 3
    parameter OUTPUT_REGISTER = 0
) (
    input  wire          write_clk,
    input  wire          write_enable,
    input  wire [AW-1:0] write_address,
    input  wire [W-1:0]  write_code,

    input  wire          read_clk,
    input  wire [2:0]    read_rst,
    input  wire          read_enable,
    input  wire [AW-1:0] read_address,
    output reg           read_valid,
    output reg  [W-1:0]  read_code,
    output reg           read_uncorrectable,

    // words in [scrub_low, scrub_high) are committed and not written by the writer
    input  wire [AW-1:0] scrub_low,
    input  wire [AW-1:0] scrub_high,

    output reg           corrected_event,
    output reg           uncorrectable_event,
    output wire          mismatch
);

    // written by the writer's port and by the scrub write-back on the reader's port
    /* verilator lint_off MULTIDRIVEN */
    (* ram_style = "block" *) reg [W-1:0] mem [0:DEPTH-1];
    /* verilator lint_on MULTIDRIVEN */

    // Both ports write with blocking assignments, because Verilator drops a pending
    // nonblocking write to a memory written from two processes when the other process
    // runs later in the same time step (a read_clk edge a delta after a write_clk edge).
    // The read port reads before it writes, so it returns the old word.
    /* verilator lint_off BLKSEQ */
    always @(posedge write_clk)
        if (write_enable) mem[write_address] = write_code;
    /* verilator lint_on BLKSEQ */

    localparam SW = 1 + OUTPUT_REGISTER;
    localparam [SW-1:0] FIRST = 1;

    wire [3*AW-1:0] scrub_address_q;
    wire [3*SW-1:0] scrub_stage_q;
    wire [3-1:0]    pending_q;
    wire [3*AW-1:0] pending_address_q;
    reg  [3*AW-1:0] scrub_address_d;
    reg  [3*SW-1:0] scrub_stage_d;
    reg  [3-1:0]    pending_d;
    reg  [3*AW-1:0] pending_address_d;
    wire [3:0]      copy_mismatch;

    wire [AW-1:0] window = scrub_high - scrub_low;
    wire scrub_write = WRITE_BACK != 0 && pending_q[0] && !read_enable;
    reg  [W-1:0] pending_code;
    wire [AW-1:0] port_address = scrub_write ? pending_address_q[0 +: AW] :
                                 read_enable ? read_address : scrub_address_q[0 +: AW];

    wire read_rst_voted = (read_rst[0] & read_rst[1]) | (read_rst[0] & read_rst[2]) | (read_rst[1] & read_rst[2]);
    reg [W-1:0] ram_out;
    reg         user_stage1;

    /* verilator lint_off BLKSEQ */
    always @(posedge read_clk) begin
        ram_out <= mem[port_address];
        if (scrub_write) mem[port_address] = pending_code;
    end
    /* verilator lint_on BLKSEQ */

    // the decoder reads the memory output directly, or one register later
    wire [W-1:0] decode_in;
    wire         user_decode;
    generate
        if (OUTPUT_REGISTER != 0) begin : held
            reg [W-1:0] ram_held;
            reg         user_stage2;
            always @(posedge read_clk) begin
                ram_held <= ram_out;
                user_stage2 <= user_stage1 && !read_rst_voted;
            end
            assign decode_in = ram_held;
            assign user_decode = user_stage2;
        end else begin : direct
            assign decode_in = ram_out;
            assign user_decode = user_stage1;
        end
    endgenerate

    wire [W-1:0]  fixed;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [NC*K-1:0] unused_data;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [NC-1:0] single, double;
    genvar g;
    generate
        for (g = 0; g < NC; g = g + 1) begin : code
            secded_dec #(.K(K)) dec (
                .code(decode_in[g*N +: N]), .corrected(fixed[g*N +: N]), .data(unused_data[g*K +: K]),
                .single(single[g]), .double(double[g])
            );
        end
    endgenerate

    always @(posedge read_clk) begin
        user_stage1 <= read_enable && !read_rst_voted;
        read_valid <= user_decode;
        read_code <= fixed;
        read_uncorrectable <= |double;
        corrected_event <= (user_decode || scrub_stage_q[SW-1]) && (|single) && !(|double);
        uncorrectable_event <= (user_decode || scrub_stage_q[SW-1]) && (|double);
        if (scrub_stage_q[SW-1] && (|single) && !(|double)) pending_code <= fixed;
    end

    // a move of the window's low end (a frame released) cancels any write-back in flight,
    // because the writer may reuse the word once the release has crossed
    reg [AW-1:0] low_seen;
    always @(posedge read_clk) low_seen <= scrub_low;
    wire low_moved = low_seen != scrub_low;

    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : copy
            wire [AW-1:0] address = scrub_address_q[c*AW +: AW];
            wire [SW-1:0] stage = scrub_stage_q[c*SW +: SW];
            wire          pending = pending_q[c];
            wire [AW-1:0] pending_address = pending_address_q[c*AW +: AW];
            wire [AW-1:0] offset = address - scrub_low;
            wire          in_window = offset < window;
            wire          reading = !read_enable && !pending && in_window;
            wire          writing = pending && !read_enable;
            reg  [SW*AW-1:0] address_in_flight;
            // the word read in one cycle is decoded SW cycles later
            wire          found = WRITE_BACK != 0 && stage[SW-1] && (|single) && !(|double) && !low_moved;

            always @(posedge read_clk) address_in_flight <= (address_in_flight << AW) | {{(SW-1)*AW{1'b0}}, address};

            always @* begin
                scrub_address_d[c*AW +: AW] = address;
                if (reading || (!in_window && !pending))
                    scrub_address_d[c*AW +: AW] = in_window ? ((address == DEPTH - 1) ? {AW{1'b0}} : address + 1'b1) : scrub_low;
                scrub_stage_d[c*SW +: SW] = (low_moved ? {SW{1'b0}} : stage << 1) | (reading ? FIRST : {SW{1'b0}});
                pending_d[c] = pending;
                pending_address_d[c*AW +: AW] = pending_address;
                if (writing || low_moved) pending_d[c] = 1'b0;
                if (found) begin
                    pending_d[c] = 1'b1;
                    pending_address_d[c*AW +: AW] = address_in_flight[(SW-1)*AW +: AW];
                end
            end
        end
    endgenerate

    tmr_reg #(.W(AW)) scrub_address_r (.clk(read_clk), .rst(read_rst), .d(scrub_address_d), .q(scrub_address_q), .mismatch(copy_mismatch[0]));
    tmr_reg #(.W(SW)) scrub_stage_r (.clk(read_clk), .rst(read_rst), .d(scrub_stage_d), .q(scrub_stage_q), .mismatch(copy_mismatch[1]));
    tmr_reg #(.W(1))  pending_r (.clk(read_clk), .rst(read_rst), .d(pending_d), .q(pending_q), .mismatch(copy_mismatch[2]));
    tmr_reg #(.W(AW)) pending_address_r (.clk(read_clk), .rst(read_rst), .d(pending_address_d), .q(pending_address_q), .mismatch(copy_mismatch[3]));
    assign mismatch = |copy_mismatch;

`ifdef TMR_FAULT
    import "DPI-C" context function int ram_fault_register(input int depth, input int width);
    export "DPI-C" function ram_fault_flip;

    function void ram_fault_flip(input int address, input int index);
        mem[address][index] = ~mem[address][index];
    endfunction

    int fault_id;
    initial fault_id = ram_fault_register(DEPTH, W);
`endif

endmodule
