module ingress_rx #(
    parameter [2:0] PORT = 3'd0,
    parameter RING_AW = 4,
    parameter CW = RING_AW + 1
) (
    input  wire                 clk,
    input  wire [2:0]           rst_por,
    input  wire [2:0]           rst,

    input  wire [7:0]           rx_byte,
    input  wire                 rx_dv,
    input  wire                 rx_er,
    input  wire [95:0]          timebase_gray,

    output wire                 write_enable,
    output wire [9:0]           write_address,
    output wire [71:0]          write_code,

    output wire [2:0]           ring_write_enable,
    output wire [3*RING_AW-1:0] ring_write_address,
    output wire [29:0]          ring_write_data,
    // per copy, in alternate cycles: the oldest live frame's start and the pending frame's start
    output wire [3*RING_AW-1:0] ring_read_address,
    input  wire [29:0]          ring_read_data,

    output wire [3*CW-1:0]      commit_gray,
    input  wire [3*CW-1:0]      release_gray,

    output reg  [3:0]           frame_events,
    output wire                 key_corrected,
    output wire                 key_uncorrectable,
    output wire                 rx_toggle,
    output reg                  mismatch
);

    localparam [1:0] MAC_IDLE = 2'd0, MAC_FRAME = 2'd1, MAC_WAIT = 2'd2;
    localparam [2:0] COMMIT_IDLE = 3'd0, COMMIT_HEAD = 3'd1, COMMIT_HASH = 3'd2, COMMIT_H1 = 3'd3,
                     COMMIT_H2 = 3'd4, COMMIT_LAND = 3'd5, COMMIT_RING = 3'd6;
    localparam [31:0] FCS_RESIDUE = 32'hDEBB20E3;

    // Registers that only pipeline a function of voted state are held once per copy in
    // ingress_stage and rewritten every cycle or two, so an upset lasts at most two cycles
    // in one copy; single logic reads them through a vote.

    // receive MAC; the byte count runs 16 ahead, so that bits 10:3 are the word offset
    // past the header
    wire [5:0]  mac_state_q;
    reg  [5:0]  mac_state_d;
    wire [32:0] count_q;
    reg  [32:0] count_d;
    wire [2:0]  error_q;
    reg  [2:0]  error_d;
    wire [2:0]  overflow_q;
    reg  [2:0]  overflow_d;
    wire [2:0]  word_full_q;
    reg  [2:0]  word_full_d;

    // timebase; each copy goes through its own two flops and one vote
    (* keep *) reg [95:0] timebase_meta;
    (* keep *) reg [95:0] timebase_sync;
    wire [31:0] timebase;

    // commit; the frame count is held in gray only
    wire [8:0]      commit_state_q;
    reg  [8:0]      commit_state_d;
    wire [29:0]     tail_q;
    reg  [29:0]     tail_d;
    wire [3*CW-1:0] committed_q;
    reg  [3*CW-1:0] committed_d;
    wire [3*CW-1:0] release_sync;

    // per copy: the end checks, free space, count step, held counts, next ring entry, write
    // address and enable over two cycles, and the frame checks
    localparam PW = 38 + RING_AW + 3*CW;
    wire [3*PW-1:0]      pipe_d;
    wire [3*PW-1:0]      pipe_q;
    wire [29:0]          limit_q;
    wire [29:0]          pending_start_q;
    wire [2:0]           limit_loads;
    wire [2:0]           pending_loads;
    wire [2:0]           sweep_loads;
    wire [29:0]          sweep_read_q;

    reg  [3*RING_AW-1:0] ring_address;
    reg  [3*RING_AW-1:0] ring_read;
    wire [29:0]          store_address;
    wire [2:0]           store;

    // start ring sweep: per copy the entry and the read phase, and the ring copies to rewrite;
    // each copy takes its own rewrite flag, and copy 0 all three for the count
    localparam SW = RING_AW + 2;
    wire [3*SW-1:0]      sweep_q;
    wire [3*SW-1:0]      sweep_d;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [8:0]           repair_q;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [8:0]           repair_d;
    reg  [2:0]           ring_enable;
    reg  [29:0]          ring_data;
    wire [2:0]           ring_differs;
    wire [9:0]           ring_voted;
    reg  [9:0]           ring_held;

    // per-copy decisions that the data path and the key unit follow
    wire        start0;
    wire        take0;
    wire [2:0]  accept;
    wire [2:0]  hash_done;
    wire        word0;
    wire        ending0;
    wire        error0;
    wire        length_ok0;
    wire        rewrite0;

    wire [17:0] bucket0;
    wire [17:0] bucket1;
    wire [59:0] fingerprint;
    wire        key_mismatch;
    wire        key_poisoned;
    wire [9:0]  copy_mismatch;
    wire [5:0]  capture_q;
    wire [5:0]  capture_d;
    wire [2:0]  captures;

    reg  [31:0] fcs;
    wire [31:0] fcs_next;
    reg         fcs_ok;

    function [CW-1:0] gray_to_binary;
        input [CW-1:0] gray;
        integer i;
        begin
            gray_to_binary[CW-1] = gray[CW-1];
            for (i = CW - 2; i >= 0; i = i - 1)
                gray_to_binary[i] = gray_to_binary[i+1] ^ gray[i];
        end
    endfunction

    // The late-sampling model is instantiated only where simulation asks for it. Its output
    // is zero otherwise, and a synthesis that keeps the hierarchy would still map the XOR
    // with it as 96 LUTs.
`ifdef SYNC_MIX
    wire [95:0] timebase_late;
    sync_late #(.W(96)) timebase_mix (.clk(clk), .d(timebase_gray), .meta(timebase_meta), .late(timebase_late));
`else
    wire [95:0] timebase_late = 96'd0;
`endif

    always @(posedge clk) begin
        timebase_meta <= timebase_gray ^ timebase_late;
        timebase_sync <= timebase_meta;
    end

    tmr_vote #(.W(32)) timebase_vote (.a(timebase_sync[31:0]), .b(timebase_sync[63:32]), .c(timebase_sync[95:64]),
                                      .y(timebase));

    // the release count synchronizer has no reset, like the timebase's, so that no clear
    // sits between its two flops; it settles two cycles into the power-up reset
    tmr_sync #(.W(CW)) release_sync_r (.clk(clk), .rst(3'b000), .d(release_gray), .q(release_sync));

    wire rst_por_voted = (rst_por[0] & rst_por[1]) | (rst_por[0] & rst_por[2]) | (rst_por[1] & rst_por[2]);
    wire rst_voted = (rst[0] & rst[1]) | (rst[0] & rst[2]) | (rst[1] & rst[2]);

    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : copy
            wire [1:0]    state = mac_state_q[c*2 +: 2];
            wire [10:0]   count = count_q[c*11 +: 11];
            wire [2:0]    commit_state = commit_state_q[c*3 +: 3];
            wire [9:0]    tail = tail_q[c*10 +: 10];
            wire [CW-1:0] committed = committed_q[c*CW +: CW];
            wire [CW-1:0] released = release_sync[c*CW +: CW];
            wire [CW-1:0] committed_binary = gray_to_binary(committed);
            wire [CW-1:0] released_binary = gray_to_binary(released);
            wire          reset = rst[c];

            // pipeline registers of this copy
            wire [PW-1:0] pipe = pipe_q[c*PW +: PW];
            wire          passed = pipe[0];
            wire          room = pipe[1];
            wire          ring_ok = pipe[2];
            wire          store_next = pipe[3];
            wire          store_last = pipe[4];
            wire [9:0]    address = pipe[5 +: 10];
            wire [9:0]    address_last = pipe[15 +: 10];
            wire [RING_AW-1:0] ring_next = pipe[25 +: RING_AW];
            wire [CW-1:0] committed_held = pipe[25 + RING_AW +: CW];
            wire [CW-1:0] released_held = pipe[25 + RING_AW + CW +: CW];
            wire [CW-1:0] committed_step = pipe[25 + RING_AW + 2*CW +: CW];
            wire          short_end = pipe[PW-1];
            wire          long_end = pipe[PW-2];
            wire          partial_end = pipe[PW-3];
            wire [9:0]    free = pipe[PW-13 +: 10];
            wire [9:0]    limit = limit_q[c*10 +: 10];
            wire [9:0]    pending_start = pending_start_q[c*10 +: 10];
            wire [1:0]    capture = capture_q[c*2 +: 2];

            // short sums in LUTs
            wire [CW-1:0] committed_next;
            wire [CW-1:0] ring_used;
            wire [9:0]    frame_end;
            wire [10:0]   count_next;

            ingress_add #(.W(CW), .CONSTANT(1)) committed_step_add (.a(committed_held), .b({CW{1'b0}}),
                                                                    .carry(1'b1), .sum(committed_next));
            ingress_add #(.W(CW)) ring_used_add (.a(committed_held), .b(~released_held), .carry(1'b1), .sum(ring_used));
            // the last word's address, held from the end of the frame, is one below its end
            ingress_add #(.W(10), .CONSTANT(1)) frame_end_add (.a(address), .b(10'd0), .carry(1'b1), .sum(frame_end));
            ingress_add #(.W(11), .CONSTANT(1)) count_add (.a(count), .b(11'd0), .carry(1'b1), .sum(count_next));

            wire sfd = !reset && state == MAC_IDLE && rx_dv && rx_byte == 8'hD5;
            wire byte_in = !reset && state == MAC_FRAME && rx_dv;
            wire ends = !reset && state == MAC_FRAME && !rx_dv;

            // a word is complete in the cycle after its eighth byte, or at the end of the frame
            wire last_word = ends && count[2:0] != 3'd0;
            wire word = word_full_q[c] || last_word;

            // 64 to 1,536 bytes with the FCS, a count of 80 to 1,552; words beyond 1,536 bytes
            // are never written
            wire long = count[10:9] == 2'b11 && (count[8:5] != 4'd0 || (count[4] && count[3:0] != 4'd0));
            wire stored = word && room && !long;

            // the same checks for a frame that ends now, from the count a cycle before its
            // last byte was counted, so that they do not wait for the count
            wire short_next = sfd || (count[10:7] == 4'd0 && !(count[6] && (count[5:4] != 2'b00 || count[3:0] == 4'hF)));
            wire long_next = !sfd && count[10:9] == 2'b11 && count[8:4] != 5'd0;
            wire partial_next = !sfd && count[2:0] != 3'd7;

            // frame checks a cycle after the end, counted by the first failing reason in this
            // order; all but the FCS are settled at the end, the ring check keeps a frame of
            // margin for a commit in flight, and a frame starting in the same cycle clears the
            // flags only after it
            wire pending = commit_state != COMMIT_IDLE;
            wire error = error_q[c];
            wire good = !reset && passed && fcs_ok && !pending;

            // header words take the write port in cycles without a data word
            wire header = !reset && !word && (commit_state == COMMIT_HEAD || commit_state == COMMIT_H1 ||
                                              commit_state == COMMIT_H2);

            // the oldest live frame starts at the ring entry of the release count, and the
            // frame waiting for its commit at the entry of the frame count; with no live
            // frame the FIFO is empty
            wire       live = committed != released || pending;

            assign pipe_d[c*PW +: PW] = {
                short_next,
                long_next,
                partial_next,
                // the free space is a cycle older than the check, which only leaves less room,
                // and the next frame's first word comes at least nine cycles after a commit
                limit - tail,
                // the count steps only at the end of a commit, many cycles after the last step,
                // so the step and the next ring entry come from its held binary value
                committed_next ^ (committed_next >> 1),
                // the ring check is two cycles old, while commits are many cycles apart
                released_binary,
                committed_binary,
                committed_next[RING_AW-1:0],
                address,
                header ? pending_start + {8'd0, commit_state == COMMIT_H2, commit_state == COMMIT_H1} :
                         tail + {2'b00, count[10:3]} + {9'd0, count[2:0] != 3'd0},
                store_next,
                stored || header,
                // fewer than 14 frames in the ring
                !ring_used[CW-1] && !(&ring_used[CW-2:1]),
                // a frame is written only while a longest frame fits from its start (195 words)
                !live || free[9:8] != 2'b00 || (free[7:6] == 2'b11 && (free[5:2] != 4'd0 || free[1:0] == 2'b11)),
                ends && !error && !short_end && !long_end && !overflow_q[c] && ring_ok &&
                    (room || (!word_full_q[c] && !partial_end))
            };

`ifndef SYNTHESIS
            // the reader compares only the low eight bits of a frame's end; the check
            // starts after the first reset, which sets up the count and the tail
            wire [9:0] frame_span = frame_end - tail;
            reg        reset_seen;
            initial reset_seen = 1'b0;

            always @(posedge clk) begin
                if (rst_voted) reset_seen <= 1'b1;
                if (reset_seen && !rst_voted && good && frame_span > 10'd195)
                    $fatal(1, "ingress_rx: copy %0d accepts a frame of %0d words", c, frame_span);
            end
`endif

            // the power-up reset writes the start of frame 0 from the tail, which it holds at zero
            wire ring_write = rst_por[c] || (!reset && commit_state == COMMIT_RING);
            wire rewrite = repair_q[c*3 + c] && !ring_write;

            // The read port of each ring copy reads the sweep entry in phase 0, the pending
            // start in phases 1 and 3 and the limit in phase 2. The sweep read is held per copy
            // and compared in phase 1, and a rewrite lands in phase 2 at the same entry, since
            // the entry steps after phase 3. A write by the writer in any of these three cycles
            // sends the sweep back to phase 0 of the same entry, since the held reads may be
            // stale; writes are many cycles apart, so the read again and its rewrite meet no
            // write.
            wire [SW-1:0]      sweep = sweep_q[c*SW +: SW];
            wire [1:0]         ring_phase = sweep[1:0];
            wire [RING_AW-1:0] sweep_entry = sweep[SW-1:2];
            wire [SW-1:0]      sweep_next;

            ingress_add #(.W(SW), .CONSTANT(1)) sweep_add (.a(sweep), .b({SW{1'b0}}), .carry(1'b1), .sum(sweep_next));

            assign sweep_d[c*SW +: SW] = {sweep_next[SW-1:2], ring_write && ring_phase != 2'd3 ? 2'b00 : sweep_next[1:0]};
            assign limit_loads[c] = ring_phase == 2'd2;
            assign pending_loads[c] = ring_phase[0];
            assign sweep_loads[c] = ring_phase == 2'd0;

            assign capture_d[c*2 +: 2] = {capture[0], sfd};
            assign captures[c] = capture[1];

            assign accept[c] = good;
            assign store[c] = store_last;
            assign store_address[c*10 +: 10] = address_last;

            // the lead signals drive the single data path, so they take the voted reset
            // and not this copy's own; the end flag only feeds the event counts
            if (c == 0) begin : lead
                wire lead_ends = !rst_voted && state == MAC_FRAME && !rx_dv;
                reg  ending;

                always @(posedge clk)
                    ending <= lead_ends;

                assign word0 = word_full_q[c] || (lead_ends && count[2:0] != 3'd0);
                assign start0 = !rst_voted && state == MAC_IDLE && rx_dv && rx_byte == 8'hD5;
                assign take0 = !rst_voted && state == MAC_FRAME && rx_dv;
                assign ending0 = !rst_voted && ending;
                assign error0 = error;
                assign length_ok0 = !long && !(count[10:7] == 4'd0 && !(count[6] && count[5:4] != 2'b00));
                assign rewrite0 = |repair_q[2:0] && !ring_write;
            end

            always @* begin
                mac_state_d[c*2 +: 2] = state;
                if (sfd) mac_state_d[c*2 +: 2] = MAC_FRAME;
                else if (state == MAC_IDLE && rx_dv && rx_byte != 8'h55) mac_state_d[c*2 +: 2] = MAC_WAIT;
                else if (state != MAC_IDLE && !rx_dv) mac_state_d[c*2 +: 2] = MAC_IDLE;
                // a reset that ends inside a frame must not take its bytes for a preamble
                if (reset) mac_state_d[c*2 +: 2] = rx_dv ? MAC_WAIT : MAC_IDLE;

                count_d[c*11 +: 11] = count;
                error_d[c] = error;
                overflow_d[c] = overflow_q[c] || (word && !stored);
                word_full_d[c] = byte_in && count[2:0] == 3'd7;
                if (byte_in) begin
                    if (count != 11'h7FF) count_d[c*11 +: 11] = count_next;
                    if (rx_er) error_d[c] = 1'b1;
                end
                if (sfd) begin
                    count_d[c*11 +: 11] = 11'd16;
                    error_d[c] = 1'b0;
                    overflow_d[c] = 1'b0;
                end

                commit_state_d[c*3 +: 3] = commit_state;
                case (commit_state)
                    COMMIT_IDLE: if (good) commit_state_d[c*3 +: 3] = COMMIT_HEAD;
                    COMMIT_HEAD: if (!word) commit_state_d[c*3 +: 3] = COMMIT_HASH;
                    COMMIT_HASH: if (hash_done[c]) commit_state_d[c*3 +: 3] = COMMIT_H1;
                    COMMIT_H1: if (!word) commit_state_d[c*3 +: 3] = COMMIT_H2;
                    COMMIT_H2: if (!word) commit_state_d[c*3 +: 3] = COMMIT_LAND;
                    COMMIT_LAND: commit_state_d[c*3 +: 3] = COMMIT_RING;
                    default: commit_state_d[c*3 +: 3] = COMMIT_IDLE;
                endcase

                // the tail is the start of the frame in reception until that frame is
                // accepted; the writer rewinds to its last commit on its own reset
                tail_d[c*10 +: 10] = good ? frame_end : tail;
                if (reset && pending) tail_d[c*10 +: 10] = pending_start;

                // the ring entry is written in the cycle the count steps, which is also the
                // cycle H2 lands in the FIFO, and the count reaches the reader two synchronizer
                // cycles later
                committed_d[c*CW +: CW] = (!reset && commit_state == COMMIT_RING) ? committed_step : committed;

                // the held counts keep the vote and gray decode off the read port; a late
                // limit only leaves less room, and the pending start is next used at the
                // next acceptance, long after a step
                ring_read[c*RING_AW +: RING_AW] = ring_phase == 2'd0 ? sweep_entry :
                                                  ring_phase[0] ? committed_held[RING_AW-1:0] :
                                                  released_held[RING_AW-1:0];

                // a disagreement is rewritten in the next cycle unless the writer writes
                repair_d[c*3 +: 3] = ring_phase == 2'd1 && !ring_write ? ring_differs : 3'b000;
                ring_enable[c] = ring_write || rewrite;
                ring_address[c*RING_AW +: RING_AW] = rewrite ? sweep_entry : rst_por[c] ? {RING_AW{1'b0}} : ring_next;
                ring_data[c*10 +: 10] = rewrite ? ring_held : tail_q[c*10 +: 10];
            end
        end
    endgenerate

    // The ring is read for the limit at least once in six cycles and for the pending start
    // at least once in three, and each is held until its next read. A late limit only leaves
    // less room, and the tail moves at least nine cycles before the first word of the next
    // frame. The pending start is read within two cycles of the count step, long before the
    // next acceptance.
    ingress_stage #(.W(PW)) pipe_r (.clk(clk), .en(3'b111), .d(pipe_d), .q(pipe_q));
    ingress_stage #(.W(10)) limit_r (.clk(clk), .en(limit_loads), .d(ring_read_data), .q(limit_q));
    ingress_stage #(.W(10)) pending_start_r (.clk(clk), .en(pending_loads), .d(ring_read_data), .q(pending_start_q));
    ingress_stage #(.W(10)) sweep_read_r (.clk(clk), .en(sweep_loads), .d(ring_read_data), .q(sweep_read_q));

    tmr_reg #(.W(2), .RESET(MAC_WAIT)) mac_state_r (.clk(clk), .rst(rst_por), .d(mac_state_d), .q(mac_state_q), .mismatch(copy_mismatch[0]));
    tmr_reg #(.W(11)) count_r (.clk(clk), .rst(rst), .d(count_d), .q(count_q), .mismatch(copy_mismatch[1]));
    tmr_reg #(.W(1)) error_r (.clk(clk), .rst(rst), .d(error_d), .q(error_q), .mismatch(copy_mismatch[2]));
    tmr_reg #(.W(1)) overflow_r (.clk(clk), .rst(rst), .d(overflow_d), .q(overflow_q), .mismatch(copy_mismatch[3]));
    tmr_reg #(.W(1)) word_full_r (.clk(clk), .rst(rst), .d(word_full_d), .q(word_full_q), .mismatch(copy_mismatch[4]));
    tmr_reg #(.W(3)) commit_state_r (.clk(clk), .rst(rst), .d(commit_state_d), .q(commit_state_q), .mismatch(copy_mismatch[5]));
    // The core reads the commit count and the starts written from the tail, and its
    // power-up reset may end while rx_clk is stopped, so the power-up reset clears
    // these two at once rather than on the next rx_clk edge.
    tmr_reg #(.W(10), .ASYNC_RESET(1)) tail_r (.clk(clk), .rst(rst_por), .d(tail_d), .q(tail_q), .mismatch(copy_mismatch[6]));
    tmr_reg #(.W(CW), .ASYNC_RESET(1)) committed_r (.clk(clk), .rst(rst_por), .d(committed_d), .q(committed_q),
                                                   .mismatch(copy_mismatch[7]));
    ingress_stage #(.W(2)) capture_r (.clk(clk), .en(3'b111), .d(capture_d), .q(capture_q));
    tmr_reg #(.W(SW)) sweep_r (.clk(clk), .rst(rst_por), .d(sweep_d), .q(sweep_q), .mismatch(copy_mismatch[8]));
    tmr_reg #(.W(3)) repair_r (.clk(clk), .rst(rst_por), .d(repair_d), .q(repair_q), .mismatch(copy_mismatch[9]));

    // The three held reads of the sweep entry are compared pairwise and voted once, and a
    // copy that differs from both others takes the held vote, so a rewrite never writes a
    // copy that agrees with another. Each rewrite counts once as a voter disagreement.
    wire [9:0] ring_copy0 = sweep_read_q[9:0];
    wire [9:0] ring_copy1 = sweep_read_q[19:10];
    wire [9:0] ring_copy2 = sweep_read_q[29:20];
    wire       differ01 = ring_copy0 != ring_copy1;
    wire       differ02 = ring_copy0 != ring_copy2;
    wire       differ12 = ring_copy1 != ring_copy2;

    assign ring_differs = {differ02 && differ12, differ01 && differ12, differ01 && differ02};
    assign ring_voted = (ring_copy0 & ring_copy1) | (ring_copy0 & ring_copy2) | (ring_copy1 & ring_copy2);

    always @(posedge clk)
        ring_held <= ring_voted;

    // the clock monitor only looks for edges, so a flipped divider bit does no harm; the
    // divider clears on the vote of the reset copies, because a clear by one copy alone
    // can shift its edges out of the monitor's window and reset the whole domain
    reg [3:0] toggle;
    always @(posedge clk)
        if (rst_por_voted) toggle <= 4'd0;
        else toggle <= toggle + 4'd1;

    assign ring_write_enable = ring_enable;
    assign ring_write_address = ring_address;
    assign ring_write_data = ring_data;
    assign ring_read_address = ring_read;
    assign commit_gray = committed_q;
    assign rx_toggle = toggle[3];

    // the single data path follows the vote of the copies' decisions
    wire accepted;

    tmr_vote #(.W(1)) accept_vote (.a(accept[0]), .b(accept[1]), .c(accept[2]), .y(accepted));

    ingress_key key (
        .clk(clk), .rst(rst),
        .frame_byte(rx_byte), .frame_start(start0), .frame_take(take0), .frame_count(count_q[10:0]),
        .accepted(accepted),
        .accept(accept), .done(hash_done), .bucket0(bucket0), .bucket1(bucket1), .fingerprint(fingerprint),
        .corrected(key_corrected), .uncorrectable(key_uncorrectable), .poisoned(key_poisoned),
        .mismatch(key_mismatch)
    );

    // events from copy 0, a cycle late because they only feed counters; an overflow is a
    // frame that passes the other checks but is not accepted
    reg [4:0] outcome;

    always @(posedge clk) begin
        outcome <= {ending0, error0, length_ok0, fcs_ok, accepted};
        frame_events[0] <= outcome[4] && !outcome[3] && outcome[2] && !outcome[1];
        frame_events[1] <= outcome[4] && !outcome[3] && !outcome[2];
        frame_events[2] <= outcome[4] && outcome[3];
        frame_events[3] <= outcome[4] && !outcome[3] && outcome[2] && outcome[1] && !outcome[0];
        mismatch <= (|copy_mismatch) || key_mismatch || rewrite0;
    end

    // frame check sequence, compared a cycle behind the bytes in time for the checks
    ingress_crc #(.W(32), .POLY(32'hEDB88320)) fcs_step (.crc(fcs), .data(rx_byte), .next(fcs_next));

    always @(posedge clk) begin
        if (start0) fcs <= 32'hFFFFFFFF;
        else if (take0) fcs <= fcs_next;
        fcs_ok <= fcs == FCS_RESIDUE;
    end

    // word assembly; the first byte of a word clears the others, so bytes above the last
    // one of a frame stay zero, and the first byte of a frame always lands in lane 0.
    // Lanes 1 to 7 load a gated byte rather than take a clear, because a clear would put
    // their flip-flops, which have no logic before them, on a reset net of their own.
    reg  [63:0] assembly;
    wire [2:0]  lane = count_q[2:0];
    wire        word_clear = take0 && lane == 3'd0;
    wire [7:0]  upper_byte;

    zero_gate #(.W(8)) upper_zero (.zero(word_clear), .d(rx_byte), .q(upper_byte));

    always @(posedge clk)
        if (word_clear) assembly[7:0] <= rx_byte;

    genvar b;
    generate
        for (b = 1; b < 8; b = b + 1) begin : lanes
            always @(posedge clk)
                if (word_clear || (take0 && lane == b)) assembly[b*8 +: 8] <= upper_byte;
        end
    endgenerate

    // The voted timebase is converted to binary and encoded in the same cycle, and the
    // codeword is taken at the SFD. No register sits inside the conversion, because a
    // bit there feeds several bits of the stamp or its check bits, and one upset would
    // then give a valid codeword of a wrong stamp.
    reg  [31:0] timebase_partial;
    reg  [31:0] timebase_binary;
    wire [38:0] timebase_code;
    reg  [38:0] stamp_early;
    wire        capture_now;

    integer i;
    always @* begin
        for (i = 0; i < 32; i = i + 1)
            timebase_partial[i] = ^(timebase[8 * (i / 8) +: 8] >> (i % 8));
        for (i = 0; i < 32; i = i + 1)
            timebase_binary[i] = timebase_partial[i] ^ ^(parities(timebase_partial) >> (i / 8 + 1));
    end

    function [3:0] parities;
        input [31:0] partial;
        integer n;
        begin
            for (n = 0; n < 4; n = n + 1)
                parities[n] = partial[8 * n];
        end
    endfunction

    secded_enc #(.K(32)) stamp_encode (.data(timebase_binary), .code(timebase_code));

    always @(posedge clk)
        if (start0) stamp_early <= timebase_code;

    tmr_vote #(.W(1)) capture_vote (.a(captures[0]), .b(captures[1]), .c(captures[2]), .y(capture_now));

    // The stamp rides along into H0 as data with its own check bits, and is never encoded
    // again, so a flip while it waits is corrected by the FIFO decoder. It is copied two
    // cycles after the SFD, after the H0 write of a frame that ended just before. The
    // (72,64) check bits of a word whose upper half is zero are those of the (39,32) code
    // with a zero seventh Hamming bit.
    reg [31:0] stamp;
    reg [7:0]  stamp_check;

    always @(posedge clk)
        if (capture_now) begin
            stamp <= stamp_early[31:0];
            stamp_check <= {stamp_early[38], 1'b0, stamp_early[37:32]};
        end

    // H0 waits without the stamp, its length held from the acceptance, and H1 and H2 come
    // straight from the hashes, which hold until the next acceptance
    wire [2:0]  commit0 = commit_state_q[2:0];
    reg  [42:32] head_length;
    wire [6:0]  length_high;

    // the count runs 16 ahead of the length
    ingress_add #(.W(7), .CONSTANT(1), .B(7'h7F)) length_add (.a(count_q[10:4]), .b(7'h7F), .carry(1'b0),
                                                              .sum(length_high));

    always @(posedge clk)
        if (accepted) head_length <= {length_high, count_q[3:0]};

    wire [63:0] h0 = {18'd0, PORT, head_length, 32'd0};
    wire [63:0] h1 = {fingerprint[27:0], bucket1, bucket0};
    wire [63:0] h2 = {32'd0, fingerprint[59:28]};
    wire [63:0] hash_word = (commit0 == COMMIT_HEAD ? h0 : 64'd0) | (commit0 == COMMIT_H1 ? h1 : 64'd0) |
                            (commit0 == COMMIT_H2 ? h2 : 64'd0);

    // FIFO write two cycles after the decision, so that the encoder runs between two
    // registers; the stamp and its check bits join the H0 codeword after the encoder.
    // A frame whose key record had an uncorrectable byte gets check bits 0, 3 and 6 of H1
    // inverted, so the reader drops it and counts it as an uncorrectable header. Their
    // syndrome of 73 with odd parity names no bit, and any one more flip gives even parity
    // with a syndrome other than zero, so the word never decodes as a corrected H1.
    reg  [63:0] store_data;
    reg         store_head;
    reg         store_poison;
    reg  [71:0] store_code;
    wire [71:0] code;

    secded_enc #(.K(64)) store_encode (.data(store_data), .code(code));

    always @(posedge clk) begin
        store_data <= word0 ? assembly : hash_word;
        store_head <= !word0 && commit0 == COMMIT_HEAD;
        store_poison <= !word0 && commit0 == COMMIT_H1 && key_poisoned;
        store_code <= code ^ {store_head ? stamp_check : 8'd0, 32'd0, store_head ? stamp : 32'd0} ^
                      {1'b0, store_poison, 2'b00, store_poison, 2'b00, store_poison, 64'd0};
    end

    assign write_code = store_code;

`ifdef TMR_FAULT
    // codeword fault hooks for the testbench, never synthesized; the stamp site's bits
    // 31:0 are the stamp and 39:32 its check bits
    import "DPI-C" context function int code_fault_register(input string name, input int slot, input int depth,
                                                            input int width);
    export "DPI-C" function code_fault_flip;

    /* verilator lint_off UNUSEDSIGNAL */
    function void code_fault_flip(input int slot, input int address, input int index);
        case (slot)
            0: if (index < 32) stamp[index] = ~stamp[index];
               else stamp_check[index - 32] = ~stamp_check[index - 32];
            1: stamp_early[index] = ~stamp_early[index];
            default: store_code[index] = ~store_code[index];
        endcase
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    int code_fault_id [0:2];
    initial begin
        code_fault_id[0] = code_fault_register("stamp", 0, 1, 40);
        code_fault_id[1] = code_fault_register("stamp_early", 1, 1, 39);
        code_fault_id[2] = code_fault_register("store_code", 2, 1, 72);
    end
`endif

    // the address and enable come from votes of the copies' registers
    tmr_vote #(.W(10)) address_vote (.a(store_address[9:0]), .b(store_address[19:10]), .c(store_address[29:20]),
                                     .y(write_address));
    tmr_vote #(.W(1)) store_vote (.a(store[0]), .b(store[1]), .c(store[2]), .y(write_enable));

endmodule
