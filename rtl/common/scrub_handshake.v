module scrub_handshake #(
    parameter AW = 10
) (
    input  wire            read_clk,
    input  wire [2:0]      read_rst,
    // per copy: a corrected word waits at found_address, the window's low end moved
    // this cycle, and the write-back may be confirmed
    input  wire [2:0]      found,
    input  wire [3*AW-1:0] found_address,
    input  wire [2:0]      moved,
    input  wire [2:0]      allowed,
    // per copy: no write-back in hand and every message answered, so the scrub may read
    output wire [2:0]      sweeping,
    output wire [3*AW-1:0] held_address,
    // copy 0 is sending the decision to write back
    output wire            deciding,
    output wire            mismatch,

    input  wire            write_clk,
    input  wire            write_enable,
    input  wire [AW-1:0]   write_address,
    output wire            back_write,
    output wire [AW-1:0]   back_address
);

    // The read side holds the corrected word and its address. A first request toggle
    // asks the write side to watch that address for writes. Once that is answered, a
    // second toggle carries the decision, and the write side writes the word in its
    // next cycle if that cycle is idle and nothing wrote the word since the watch
    // began. A write before the watch began needs a release of the word, which would
    // have moved the window's low end before the first answer, so a move in that time
    // cancels the write-back. Held values cross unsynchronized because they are
    // stable while the write side uses them.
    localparam [1:0] SWEEP = 2'd0;
    localparam [1:0] ARM = 2'd1;
    localparam [1:0] FINISH = 2'd2;

    // read side: {cancel, confirm, request, phase} and the held address
    wire [3*5-1:0]  hand_q;
    wire [3*AW-1:0] pending_address_q;
    reg  [3*5-1:0]  hand_d;
    reg  [3*AW-1:0] pending_address_d;
    wire [2:0]      reply_seen;
    wire [2:0]      copy_mismatch;

    // write side: {hit, armed, reply}
    wire [3*3-1:0]  watch_q;
    reg  [3*3-1:0]  watch_d;
    wire [2:0]      request_seen;
    wire [2:0]      write_rst;
    wire            watch_mismatch;

    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : copy
            wire [1:0]    phase = hand_q[c*5 +: 2];
            wire          request = hand_q[c*5 + 2];
            wire          confirm = hand_q[c*5 + 3];
            wire          cancel = hand_q[c*5 + 4];
            wire [AW-1:0] pending_address = pending_address_q[c*AW +: AW];
            wire          answered = reply_seen[c] == request;
            wire          safe = !cancel && !moved[c] && allowed[c];

            assign sweeping[c] = phase == SWEEP && answered;

            always @* begin
                hand_d[c*5 +: 5] = {cancel, confirm, request, phase};
                pending_address_d[c*AW +: AW] = pending_address;
                case (phase)
                    SWEEP:
                        if (found[c] && !moved[c]) begin
                            hand_d[c*5 +: 5] = {1'b0, 1'b0, !request, ARM};
                            pending_address_d[c*AW +: AW] = found_address[c*AW +: AW];
                        end
                    ARM:
                        if (answered) hand_d[c*5 +: 5] = {1'b0, safe, !request, FINISH};
                        else if (moved[c]) hand_d[c*5 + 4] = 1'b1;
                    default:
                        if (answered) hand_d[c*5 +: 2] = SWEEP;
                endcase
            end

            // write side; the phase, decision and address are held while a request is
            // pending and while the watch is armed
            wire reply = watch_q[c*3];
            wire armed = watch_q[c*3 + 1];
            wire hit = watch_q[c*3 + 2];
            wire message = request_seen[c] != reply;
            wire touch = write_enable && write_address == pending_address;

            always @* begin
                watch_d[c*3 +: 3] = {hit || (armed && touch), armed, reply};
                if (message) watch_d[c*3 +: 3] = {touch, phase == ARM, !reply};
            end

            if (c == 0) begin : write_port
                assign back_write = message && phase == FINISH && confirm && armed && !hit && !write_enable;
            end
        end
    endgenerate

    assign held_address = pending_address_q;
    assign back_address = pending_address_q[0 +: AW];
    assign deciding = hand_q[1:0] == FINISH && hand_q[3];

    tmr_reg #(.W(5))  hand_r (.clk(read_clk), .rst(read_rst), .d(hand_d), .q(hand_q), .mismatch(copy_mismatch[0]));
    tmr_reg #(.W(AW)) pending_address_r (.clk(read_clk), .rst(read_rst), .d(pending_address_d), .q(pending_address_q),
                                         .mismatch(copy_mismatch[1]));
    tmr_sync #(.W(1)) reply_sync (.clk(read_clk), .rst(read_rst), .d({watch_q[6], watch_q[3], watch_q[0]}), .q(reply_seen));

    // the write side has no reset of its own and follows the read side's
    tmr_sync #(.W(1)) reset_sync (.clk(write_clk), .rst(3'b000), .d(read_rst), .q(write_rst));
    tmr_sync #(.W(1)) request_sync (.clk(write_clk), .rst(write_rst), .d({hand_q[12], hand_q[7], hand_q[2]}), .q(request_seen));
    tmr_reg #(.W(3))  watch_r (.clk(write_clk), .rst(write_rst), .d(watch_d), .q(watch_q), .mismatch(watch_mismatch));

    // a write side disagreement crosses as a toggle
    wire read_rst_voted = (read_rst[0] & read_rst[1]) | (read_rst[0] & read_rst[2]) | (read_rst[1] & read_rst[2]);
    wire write_rst_voted = (write_rst[0] & write_rst[1]) | (write_rst[0] & write_rst[2]) | (write_rst[1] & write_rst[2]);
    reg                 disagree_toggle;
    (* keep *) reg [2:0] disagree_sync;
    always @(posedge write_clk) disagree_toggle <= write_rst_voted ? 1'b0 : disagree_toggle ^ watch_mismatch;
    always @(posedge read_clk) disagree_sync <= read_rst_voted ? 3'b000 : {disagree_sync[1:0], disagree_toggle};
    assign copy_mismatch[2] = disagree_sync[2] ^ disagree_sync[1];
    assign mismatch = |copy_mismatch;

endmodule
