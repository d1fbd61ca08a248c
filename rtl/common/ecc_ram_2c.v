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
        read_code <= fixed;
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
            // The read side finds a single error in an idle read cycle and holds the
            // corrected word and its address. A first request toggle asks the write side
            // to watch that address for writes. Once that is answered, a second toggle
            // carries the decision, and the write side writes the word in its next cycle
            // if that cycle is idle and nothing wrote the word since the watch began.
            // A write before the watch began needs a release of the word, which would
            // have moved the window's low end before the first answer, so a move of the
            // low end in that time cancels the write-back. Held values cross unsynchronized
            // because they are stable while the write side uses them.
            localparam T = SW + 1;
            localparam [T-1:0] START = 1;
            localparam [1:0] SWEEP = 2'd0;
            localparam [1:0] ARM = 2'd1;
            localparam [1:0] FINISH = 2'd2;
            localparam [AW-1:0] LEAD = GUARD;

            // read side: address, reads in flight, {cancel, confirm, request, phase},
            // held address and the user's last read
            wire [3*AW-1:0] scrub_address_q;
            wire [3*T-1:0]  scrub_stage_q;
            wire [3*5-1:0]  hand_q;
            wire [3*AW-1:0] pending_address_q;
            wire [3*AW-1:0] last_read_q;
            reg  [3*AW-1:0] scrub_address_d;
            reg  [3*T-1:0]  scrub_stage_d;
            reg  [3*5-1:0]  hand_d;
            reg  [3*AW-1:0] pending_address_d;
            reg  [3*AW-1:0] last_read_d;
            wire [2:0]      reply_seen;
            wire [5:0]      copy_mismatch;

            // write side: {hit, armed, reply}
            wire [3*3-1:0]  watch_q;
            reg  [3*3-1:0]  watch_d;
            wire [2:0]      request_seen;
            wire [2:0]      write_rst;
            wire            watch_mismatch;

            wire [AW-1:0] window = scrub_high - scrub_low;
            reg           decoded_single;
            reg  [AW-1:0] low_seen;
            wire          low_moved = low_seen != scrub_low;

            always @(posedge read_clk) begin
                decoded_single <= (|single) && !(|double);
                low_seen <= scrub_low;
                if (hand_q[1:0] == SWEEP && scrub_stage_q[T-1] && decoded_single && !low_moved) pending_code <= read_code;
            end

            assign scrub_write = 1'b0;
            assign scrub_decode = scrub_stage_q[SW-1];
            assign port_address = read_enable ? read_address : scrub_address_q[0 +: AW];
            assign back_address = pending_address_q[0 +: AW];

            genvar c;
            for (c = 0; c < 3; c = c + 1) begin : copy
                wire [AW-1:0] address = scrub_address_q[c*AW +: AW];
                wire [T-1:0]  stage = scrub_stage_q[c*T +: T];
                wire [1:0]    phase = hand_q[c*5 +: 2];
                wire          request = hand_q[c*5 + 2];
                wire          confirm = hand_q[c*5 + 3];
                wire          cancel = hand_q[c*5 + 4];
                wire [AW-1:0] pending_address = pending_address_q[c*AW +: AW];
                wire [AW-1:0] last_read = last_read_q[c*AW +: AW];
                wire          answered = reply_seen[c] == request;
                wire [AW-1:0] offset = address - scrub_low;
                wire          in_window = offset < window;
                wire          sweeping = phase == SWEEP;
                wire          reading = !read_enable && sweeping && answered && in_window;
                wire          found = sweeping && stage[T-1] && decoded_single && !low_moved;
                wire [AW-1:0] lead = pending_address - last_read;
                wire          safe = !cancel && !low_moved && lead >= LEAD;
                reg  [T*AW-1:0] address_in_flight;

                if (c == 0) begin : port
                    assign scrub_read = reading;
                end

                always @(posedge read_clk) address_in_flight <= (address_in_flight << AW) | {{(T-1)*AW{1'b0}}, address};

                always @* begin
                    scrub_address_d[c*AW +: AW] = address;
                    if (reading || (!in_window && sweeping))
                        scrub_address_d[c*AW +: AW] = in_window ? ((address == DEPTH - 1) ? {AW{1'b0}} : address + 1'b1) : scrub_low;
                    scrub_stage_d[c*T +: T] = (low_moved ? {T{1'b0}} : stage << 1) | (reading ? START : {T{1'b0}});
                    hand_d[c*5 +: 5] = {cancel, confirm, request, phase};
                    pending_address_d[c*AW +: AW] = pending_address;
                    last_read_d[c*AW +: AW] = read_enable ? read_address : last_read;
                    case (phase)
                        SWEEP:
                            if (found) begin
                                hand_d[c*5 +: 5] = {1'b0, 1'b0, !request, ARM};
                                pending_address_d[c*AW +: AW] = address_in_flight[(T-1)*AW +: AW];
                            end
                        ARM:
                            if (answered) hand_d[c*5 +: 5] = {1'b0, safe, !request, FINISH};
                            else if (low_moved) hand_d[c*5 + 4] = 1'b1;
                        default:
                            if (answered) hand_d[c*5 +: 2] = SWEEP;
                    endcase
                end

                // write side; the phase, decision and address are held while a request is
                // pending and while the watch is armed
                wire          reply = watch_q[c*3];
                wire          armed = watch_q[c*3 + 1];
                wire          hit = watch_q[c*3 + 2];
                wire          message = request_seen[c] != reply;
                wire          touch = write_enable && write_address == pending_address;

                always @* begin
                    watch_d[c*3 +: 3] = {hit || (armed && touch), armed, reply};
                    if (message) watch_d[c*3 +: 3] = {touch, phase == ARM, !reply};
                end

                if (c == 0) begin : write_port
                    assign back_write = message && phase == FINISH && confirm && armed && !hit && !write_enable;
                end
            end

            tmr_reg #(.W(AW)) scrub_address_r (.clk(read_clk), .rst(read_rst), .d(scrub_address_d), .q(scrub_address_q), .mismatch(copy_mismatch[0]));
            tmr_reg #(.W(T))  scrub_stage_r (.clk(read_clk), .rst(read_rst), .d(scrub_stage_d), .q(scrub_stage_q), .mismatch(copy_mismatch[1]));
            tmr_reg #(.W(5))  hand_r (.clk(read_clk), .rst(read_rst), .d(hand_d), .q(hand_q), .mismatch(copy_mismatch[2]));
            tmr_reg #(.W(AW)) pending_address_r (.clk(read_clk), .rst(read_rst), .d(pending_address_d), .q(pending_address_q), .mismatch(copy_mismatch[3]));
            tmr_reg #(.W(AW)) last_read_r (.clk(read_clk), .rst(read_rst), .d(last_read_d), .q(last_read_q), .mismatch(copy_mismatch[4]));
            tmr_sync #(.W(1)) reply_sync (.clk(read_clk), .rst(read_rst), .d({watch_q[6], watch_q[3], watch_q[0]}), .q(reply_seen));

            // the write side has no reset of its own and follows the read side's
            tmr_sync #(.W(1)) reset_sync (.clk(write_clk), .rst(3'b000), .d(read_rst), .q(write_rst));
            tmr_sync #(.W(1)) request_sync (.clk(write_clk), .rst(write_rst), .d({hand_q[12], hand_q[7], hand_q[2]}), .q(request_seen));
            tmr_reg #(.W(3))  watch_r (.clk(write_clk), .rst(write_rst), .d(watch_d), .q(watch_q), .mismatch(watch_mismatch));

            // a write side disagreement crosses as a toggle
            wire write_rst_voted = (write_rst[0] & write_rst[1]) | (write_rst[0] & write_rst[2]) | (write_rst[1] & write_rst[2]);
            reg                 disagree_toggle;
            (* keep *) reg [2:0] disagree_sync;
            always @(posedge write_clk) disagree_toggle <= write_rst_voted ? 1'b0 : disagree_toggle ^ watch_mismatch;
            always @(posedge read_clk) disagree_sync <= read_rst_voted ? 3'b000 : {disagree_sync[1:0], disagree_toggle};
            assign copy_mismatch[5] = disagree_sync[2] ^ disagree_sync[1];
            assign mismatch = |copy_mismatch;

`ifndef SYNTHESIS
            // the block RAM returns an undefined word to a read that meets the write-back
            always @(posedge read_clk)
                if (read_enable && read_address == back_address && hand_q[1:0] == FINISH && hand_q[3]) begin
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
