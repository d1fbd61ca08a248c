module ecc_ram_2c #(
    parameter K = 64,
    parameter NC = 1,
    parameter AW = 10,
    parameter DEPTH = 1 << AW,
    parameter M = (K <= 4) ? 3 : (K <= 11) ? 4 : (K <= 26) ? 5 : (K <= 57) ? 6 : (K <= 120) ? 7 : 8,
    parameter N = K + M + 1,
    parameter W = NC * N,
    // 0: the scrub only checks and counts, so the read side never writes and the
    // memory maps to simple dual-port blocks (PDPW16KD for 36-bit words).
    // 1: the scrub writes back through the read port.
    // 2: the scrub writes back through the write port, after a handshake across the
    // clocks, and the memory keeps the simple dual-port blocks
    parameter WRITE_BACK = 1,
    // WRITE_BACK 2: the least distance in words from the user's last read up to a word
    // whose write-back is confirmed
    parameter GUARD = 8,
    // 1: a register between the memory output and the decoder; read latency 3
    parameter OUTPUT_REGISTER = 0,
    // 0: no scrub sequencer, for a RAM whose user reads or rewrites every word
    // itself or whose scrub window is always empty; scrub_low and scrub_high are
    // then unused
    parameter SCRUB = 1
) (
    input  wire          write_clk,
    input  wire          write_enable,
    input  wire [AW-1:0] write_address,
    input  wire [W-1:0]  write_code,

    input  wire          read_clk,
    input  wire [2:0]    read_rst,
    input  wire          read_enable,
    input  wire [AW-1:0] read_address,
    // read_code is zero, the codeword of zero, in the next cycle
    input  wire          read_zero,
    output reg           read_valid,
    output reg  [W-1:0]  read_code,
    output reg           read_uncorrectable,

    // words in [scrub_low, scrub_high) are committed and not written by the writer
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [AW-1:0] scrub_low,
    input  wire [AW-1:0] scrub_high,
    /* verilator lint_on UNUSEDSIGNAL */

    output reg           corrected_event,
    output reg           uncorrectable_event,
    output wire          mismatch
);

    // written by the writer's port, and by the scrub write-back on the reader's port
    // when WRITE_BACK is 1
    /* verilator lint_off MULTIDRIVEN */
    (* ram_style = "block" *) reg [W-1:0] mem [0:DEPTH-1];
    /* verilator lint_on MULTIDRIVEN */

    wire          back_write;
    wire [AW-1:0] back_address;
    reg  [W-1:0]  pending_code;

    // Both ports write with blocking assignments, because Verilator drops a pending
    // nonblocking write to a memory written from two processes when the other process
    // runs later in the same time step (a read_clk edge a delta after a write_clk edge).
    // The read port reads before it writes, so it returns the old word.
    /* verilator lint_off BLKSEQ */
    always @(posedge write_clk)
        if (write_enable) mem[write_address] = write_code;
        else if (back_write) mem[back_address] = pending_code;
    /* verilator lint_on BLKSEQ */

    localparam SW = 1 + OUTPUT_REGISTER;
    localparam [SW-1:0] FIRST = 1;

    wire          scrub_read;
    wire          scrub_write;
    wire          scrub_decode;
    wire [AW-1:0] port_address;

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

    // the events take one cycle more than the data, to keep the flags off the decoder's path
    reg event_decode, event_single, event_double;

    always @(posedge read_clk) begin
        user_stage1 <= read_enable && !read_rst_voted;
        read_valid <= user_decode;
        read_code <= read_zero ? {W{1'b0}} : fixed;
        read_uncorrectable <= |double;
        event_decode <= user_decode || scrub_decode;
        event_single <= |single;
        event_double <= |double;
        corrected_event <= event_decode && event_single && !event_double;
        uncorrectable_event <= event_decode && event_double;
    end

    generate
        if (SCRUB != 0 && WRITE_BACK != 2) begin : scrub
            assign back_write = 1'b0;
            assign back_address = {AW{1'b0}};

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
            assign scrub_write = WRITE_BACK != 0 && pending_q[0] && !read_enable;
            assign scrub_decode = scrub_stage_q[SW-1];
            assign port_address = scrub_write ? pending_address_q[0 +: AW] :
                                  read_enable ? read_address : scrub_address_q[0 +: AW];

            always @(posedge read_clk)
                if (scrub_stage_q[SW-1] && (|single) && !(|double)) pending_code <= fixed;

            // a move of the window's low end (a frame released) cancels any write-back in flight,
            // because the writer may reuse the word once the release has crossed
            reg [AW-1:0] low_seen;
            always @(posedge read_clk) low_seen <= scrub_low;
            wire low_moved = low_seen != scrub_low;

            genvar c;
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

                if (c == 0) begin : port
                    assign scrub_read = reading;
                end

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

            tmr_reg #(.W(AW)) scrub_address_r (.clk(read_clk), .rst(read_rst), .d(scrub_address_d), .q(scrub_address_q), .mismatch(copy_mismatch[0]));
            tmr_reg #(.W(SW)) scrub_stage_r (.clk(read_clk), .rst(read_rst), .d(scrub_stage_d), .q(scrub_stage_q), .mismatch(copy_mismatch[1]));
            tmr_reg #(.W(1))  pending_r (.clk(read_clk), .rst(read_rst), .d(pending_d), .q(pending_q), .mismatch(copy_mismatch[2]));
            tmr_reg #(.W(AW)) pending_address_r (.clk(read_clk), .rst(read_rst), .d(pending_address_d), .q(pending_address_q), .mismatch(copy_mismatch[3]));
            assign mismatch = |copy_mismatch;
        end else if (SCRUB != 0) begin : crossing
            // The read side finds a single error in an idle read cycle and hands the
            // corrected word and its address to scrub_handshake, which writes it back
            // through the write port if nothing wrote the word in between.
            localparam T = SW + 1;
            localparam [T-1:0] START = 1;
            localparam [AW-1:0] LEAD = GUARD;

            // read side: address, reads in flight and the user's last read
            wire [3*AW-1:0] scrub_address_q;
            wire [3*T-1:0]  scrub_stage_q;
            wire [3*AW-1:0] last_read_q;
            reg  [3*AW-1:0] scrub_address_d;
            reg  [3*T-1:0]  scrub_stage_d;
            reg  [3*AW-1:0] last_read_d;
            wire [3:0]      copy_mismatch;

            wire [2:0]      sweeping, found, allowed;
            wire [3*AW-1:0] found_address, held_address;
            wire            deciding;

            wire [AW-1:0] window = scrub_high - scrub_low;
            reg           decoded_single;
            reg  [AW-1:0] low_seen;
            wire          low_moved = low_seen != scrub_low;

            always @(posedge read_clk) begin
                decoded_single <= (|single) && !(|double);
                low_seen <= scrub_low;
                if (sweeping[0] && scrub_stage_q[T-1] && decoded_single && !low_moved) pending_code <= read_code;
            end

            assign scrub_write = 1'b0;
            assign scrub_decode = scrub_stage_q[SW-1];
            assign port_address = read_enable ? read_address : scrub_address_q[0 +: AW];

            genvar c;
            for (c = 0; c < 3; c = c + 1) begin : copy
                wire [AW-1:0] address = scrub_address_q[c*AW +: AW];
                wire [T-1:0]  stage = scrub_stage_q[c*T +: T];
                wire [AW-1:0] last_read = last_read_q[c*AW +: AW];
                wire [AW-1:0] offset = address - scrub_low;
                wire          in_window = offset < window;
                wire          reading = !read_enable && sweeping[c] && in_window;
                wire [AW-1:0] lead = held_address[c*AW +: AW] - last_read;
                reg  [T*AW-1:0] address_in_flight;

                if (c == 0) begin : port
                    assign scrub_read = reading;
                end

                assign found[c] = stage[T-1] && decoded_single;
                assign found_address[c*AW +: AW] = address_in_flight[(T-1)*AW +: AW];
                assign allowed[c] = lead >= LEAD;

                always @(posedge read_clk) address_in_flight <= (address_in_flight << AW) | {{(T-1)*AW{1'b0}}, address};

                always @* begin
                    scrub_address_d[c*AW +: AW] = address;
                    if (reading || (!in_window && sweeping[c]))
                        scrub_address_d[c*AW +: AW] = in_window ? ((address == DEPTH - 1) ? {AW{1'b0}} : address + 1'b1) : scrub_low;
                    scrub_stage_d[c*T +: T] = (low_moved ? {T{1'b0}} : stage << 1) | (reading ? START : {T{1'b0}});
                    last_read_d[c*AW +: AW] = read_enable ? read_address : last_read;
                end
            end

            scrub_handshake #(.AW(AW)) handshake (
                .read_clk(read_clk), .read_rst(read_rst),
                .found(found), .found_address(found_address), .moved({3{low_moved}}), .allowed(allowed),
                .sweeping(sweeping), .held_address(held_address), .deciding(deciding), .mismatch(copy_mismatch[2]),
                .write_clk(write_clk), .write_enable(write_enable), .write_address(write_address),
                .back_write(back_write), .back_address(back_address)
            );

            tmr_reg #(.W(AW)) scrub_address_r (.clk(read_clk), .rst(read_rst), .d(scrub_address_d), .q(scrub_address_q), .mismatch(copy_mismatch[0]));
            tmr_reg #(.W(T))  scrub_stage_r (.clk(read_clk), .rst(read_rst), .d(scrub_stage_d), .q(scrub_stage_q), .mismatch(copy_mismatch[1]));
            tmr_reg #(.W(AW)) last_read_r (.clk(read_clk), .rst(read_rst), .d(last_read_d), .q(last_read_q), .mismatch(copy_mismatch[3]));
            assign mismatch = |copy_mismatch;

`ifndef SYNTHESIS
            // the block RAM returns an undefined word to a read that meets the write-back
            always @(posedge read_clk)
                if (read_enable && read_address == back_address && deciding) begin
                    $display("ecc_ram_2c: %m reads word %0d while its write-back may be in flight", read_address);
                    $fatal(1, "ecc_ram_2c read during write-back");
                end
`endif
        end else begin : no_scrub
            assign back_write = 1'b0;
            assign back_address = {AW{1'b0}};
            assign scrub_read = 1'b0;
            assign scrub_write = 1'b0;
            assign scrub_decode = 1'b0;
            assign port_address = read_address;
            assign mismatch = 1'b0;
            always @(posedge read_clk) pending_code <= {W{1'b0}};
        end
    endgenerate

`ifndef SYNTHESIS
    // A block RAM read at the edge that writes the same word from the other port returns
    // an undefined word, and synthesis of a single-clock instance leaves that case open.
    // The user must never read a word in the cycle it is written, which FIFO pointers
    // and a window of committed words guarantee.
    reg          write_seen;
    reg          read_seen;
    time         write_time;
    time         read_time;
    reg [AW-1:0] write_seen_address;
    reg [AW-1:0] read_seen_address;

    initial begin
        write_seen = 1'b0;
        read_seen = 1'b0;
    end

    // blocking, so that the other port's process sees the record in the same time step
    /* verilator lint_off BLKSEQ */
    wire [AW-1:0] written = write_enable ? write_address : back_address;

    always @(posedge write_clk)
        if (write_enable || back_write) begin
            if (read_seen && read_time == $time && read_seen_address == written) begin
                $display("ecc_ram_2c: %m reads word %0d in the cycle it is written", written);
                $fatal(1, "ecc_ram_2c read during write");
            end
            write_seen = 1'b1;
            write_time = $time;
            write_seen_address = written;
        end

    always @(posedge read_clk)
        if ((read_enable || scrub_read) && !scrub_write) begin
            if (write_seen && write_time == $time && write_seen_address == port_address) begin
                $display("ecc_ram_2c: %m reads word %0d in the cycle it is written", port_address);
                $fatal(1, "ecc_ram_2c read during write");
            end
            read_seen = 1'b1;
            read_time = $time;
            read_seen_address = port_address;
        end
    /* verilator lint_on BLKSEQ */
`endif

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
