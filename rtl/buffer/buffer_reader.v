module buffer_reader #(
    parameter CAPTURE = 0,
    parameter DELAY = 4
) (
    input  wire          clk,
    input  wire [2:0]    rst,
    input  wire [2:0]    flush_next,
    input  wire [2:0]    slot,

    // output queue
    input  wire [2:0]    queue_ready,
    output wire [2:0]    queue_read,
    input  wire          entry_valid,
    input  wire [35:0]   entry_code,
    input  wire          entry_uncorrectable,

    // buffer data and link reads, results DELAY cycles after the request
    output wire [2:0]    beat_read,
    output wire [38:0]   beat_address,
    input  wire [287:0]  beat_code,
    input  wire          beat_uncorrectable,
    output wire [2:0]    link_read,
    output wire [35:0]   link_address,
    input  wire [11:0]   link_cell,
    input  wire          link_uncorrectable,

    // quarantine cells passed by this reader, the capture reader's count less the
    // monitor reader's, and a pass in the previous cycle
    output wire [38:0]   passed,
    input  wire [38:0]   capture_lead,
    output wire [2:0]    advanced,
    input  wire [2:0]    other_advanced,

    output wire [2:0]    free,
    output wire [35:0]   free_cell,

    output wire          egress_valid,
    output wire [287:0]  egress_beat,
    output wire [35:0]   egress_info,
    output wire          egress_first,
    output wire          egress_last,
    output wire          egress_error,
    input  wire          egress_ready,

    output wire          sent,
    output wire          discarded,
    output wire          mismatch
);

    localparam [1:0] IDLE = 2'd0, WALK = 2'd1;
    localparam [1:0] EMPTY = 2'd0, FETCH = 2'd1, READY = 2'd2;

    // frame walk: [1:0] mode, [13:2] cell, [25:14] next cell, [26] second beat,
    // [27] next cell due, [28] next cell known, [29] no beat read yet,
    // [35:30] beats to go, [36] discard, [37] quarantine, [38] frame parity
    localparam WW = 39;
    // next entry: [1:0] state, [13:2] first cell, [19:14] beats, [20] discard, [21] quarantine
    localparam AW = 22;
    // read tag: [0] valid, [1] first, [2] last, [3] frame parity
    localparam TW = 4;
    // beat flags per output slot: [3:0] first, [7:4] last, [11:8] error

    wire [3*WW-1:0]       walk_q;
    wire [3*AW-1:0]       ahead_q;
    wire [38:0]           passed_q;
    wire [5:0]            trail_q;
    wire [2:0]            advanced_q, flushing;
    wire [3*TW*DELAY-1:0] tag_q;
    wire [3*DELAY-1:0]    link_tag_q;
    wire [23:0]           out_q;
    wire [35:0]           flag_q;
    reg  [3*WW-1:0]       walk_d;
    reg  [3*AW-1:0]       ahead_d;
    reg  [38:0]           passed_d;
    reg  [5:0]            trail_d;
    reg  [2:0]            advanced_d;
    reg  [3*TW*DELAY-1:0] tag_d;
    reg  [3*DELAY-1:0]    link_tag_d;
    reg  [23:0]           out_d;
    reg  [35:0]           flag_d;

    reg  [2:0]  queue_read_c, beat_read_c, link_read_c, free_c;
    wire [2:0]  offer;
    reg  [38:0] beat_address_c;
    reg  [35:0] link_address_c, free_cell_c;
    // events and the data registers follow copy 0
    /* verilator lint_off UNUSEDSIGNAL */
    reg  [2:0]  sent_c, discarded_c;
    /* verilator lint_on UNUSEDSIGNAL */

    // entry codewords of the frame being read and of the one before it
    (* ram_style = "logic" *) reg [35:0] entry [0:1];

    wire [10:0] entry_length = entry_code[22:12];
    wire [1:0]  entry_kind = entry_code[24:23];
    wire [5:0]  entry_beats = entry_length[10:5] + {5'd0, |entry_length[4:0]};

    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : copy
            wire [1:0]  mode = walk_q[c*WW +: 2];
            wire [11:0] at_cell = walk_q[c*WW + 2 +: 12];
            wire [11:0] next_cell = walk_q[c*WW + 14 +: 12];
            wire        half = walk_q[c*WW + 26];
            wire        advance = walk_q[c*WW + 27];
            wire        next_valid = walk_q[c*WW + 28];
            wire        opening = walk_q[c*WW + 29];
            wire [5:0]  beats = walk_q[c*WW + 30 +: 6];
            wire        discard = walk_q[c*WW + 36];
            wire        quarantine = walk_q[c*WW + 37];
            wire        parity = walk_q[c*WW + 38];
            wire [1:0]  ahead = ahead_q[c*AW +: 2];
            wire [12:0] count_passed = passed_q[c*13 +: 13];
            wire [TW*DELAY-1:0] tags = tag_q[c*TW*DELAY +: TW*DELAY];
            wire [2:0]  arrival = tags[TW*(DELAY-1) +: 3];
            wire [DELAY-1:0] link_tags = link_tag_q[c*DELAY +: DELAY];
            wire        link_arrival = link_tags[DELAY-1] && !link_uncorrectable;
            wire [2:0]  stored = out_q[c*8 +: 3];
            wire [1:0]  out_read = out_q[c*8 + 3 +: 2];
            wire [1:0]  out_write = out_q[c*8 + 5 +: 2];
            wire        landed = out_q[c*8 + 7];
            wire [11:0] flags = flag_q[c*12 +: 12];

            // reads in flight, and whether the previous frame still has some
            reg  [2:0]  inflight;
            reg         old_frame;
            integer     i;
            always @* begin
                inflight = 3'd0;
                old_frame = 1'b0;
                for (i = 0; i < DELAY; i = i + 1) begin
                    inflight = inflight + {2'd0, tags[TW*i]};
                    if (tags[TW*i] && tags[TW*i + 3] != parity) old_frame = 1'b1;
                end
            end

            wire        credit = (stored + inflight) < 3'd4;
            wire        own = slot[c] && !flushing[c];

            // a link word is used in the cycle it arrives
            wire [11:0] next_word = next_valid ? next_cell : link_cell;
            wire [11:0] current = advance ? next_word : at_cell;
            wire        linked = !advance || next_valid || link_arrival;
            wire        last = beats == 6'd1;
            wire        more = beats > 6'd2;
            // a discard step passes a cell, a read a beat; the count is not used
            // once the walk has ended
            wire [5:0]  beats_step = beats - {4'd0, discard, !discard};
            // a beat is offered from the second cycle after its arrival, once the
            // block RAM has read it
            assign offer[c] = stored[2] || stored[1] || (stored[0] && !landed);
            wire        take = offer[c] && egress_ready;
            wire [3:0]  last_flags = flags[7:4];
            wire        last_out = last_flags[out_read];

            // the next entry is fetched while the current frame is read
            wire fetch = own && (ahead == EMPTY) && queue_ready[c] && !old_frame;
            wire load = !flushing[c] && (mode == IDLE) && (ahead == READY);
            wire walk_discard = own && (mode == WALK) && linked && discard;
            wire walk_beat = own && (mode == WALK) && linked && !discard && credit;
            wire pass = walk_discard || (walk_beat && (half || last));

            // the read slots alternate between the readers, so the two never pass a
            // cell in the same cycle, and the count comparison for a pass is made in
            // the cycle before it, for both outcomes of the other reader's slot
            wire [12:0] lead = capture_lead[c*13 +: 13];
            wire [1:0]  trail = trail_q[c*2 +: 2];
            wire        trailing = other_advanced[c] ? trail[1] : trail[0];

            reg [1:0]    mode_n;
            reg [11:0]   at_cell_n, next_cell_n;
            reg          half_n, advance_n, next_valid_n, opening_n, discard_n, quarantine_n, parity_n;
            reg [5:0]    beats_n;
            reg [AW-1:0] ahead_n;
            reg [TW-1:0] tag_n;
            reg [3:0]    first_n, last_n, error_n;

            assign passed[c*13 +: 13] = count_passed;

            always @* begin
                queue_read_c[c] = fetch;
                beat_read_c[c] = walk_beat;
                beat_address_c[c*13 +: 13] = {current, half};
                link_read_c[c] = (walk_discard || (walk_beat && !half)) && more;
                link_address_c[c*12 +: 12] = current;
                free_c[c] = pass && (!quarantine || trailing);
                free_cell_c[c*12 +: 12] = current;
                sent_c[c] = take && last_out;
                discarded_c[c] = walk_discard && !more;

                mode_n = mode;
                at_cell_n = at_cell;
                next_cell_n = next_cell;
                half_n = half;
                advance_n = advance;
                next_valid_n = next_valid;
                opening_n = opening;
                beats_n = beats;
                discard_n = discard;
                quarantine_n = quarantine;
                parity_n = parity;
                ahead_n = ahead_q[c*AW +: AW];
                tag_n = {TW{1'b0}};

                // next entry
                if (fetch) ahead_n[1:0] = FETCH;
                if (ahead == FETCH && entry_valid) begin
                    ahead_n = {CAPTURE || (entry_kind == 2'd3), !CAPTURE && (entry_kind == 2'd0), entry_beats,
                               entry_code[11:0], entry_uncorrectable ? EMPTY : READY};
                end

                // next frame
                if (load) begin
                    mode_n = WALK;
                    at_cell_n = ahead_q[c*AW + 2 +: 12];
                    beats_n = ahead_q[c*AW + 14 +: 6];
                    discard_n = ahead_q[c*AW + 20];
                    quarantine_n = ahead_q[c*AW + 21];
                    half_n = 1'b0;
                    advance_n = 1'b0;
                    next_valid_n = 1'b0;
                    opening_n = 1'b1;
                    parity_n = !parity;
                    ahead_n[1:0] = EMPTY;
                end

                if (link_arrival) begin
                    next_cell_n = link_cell;
                    next_valid_n = 1'b1;
                end

                // discard walk, one cell per step
                if (walk_discard) begin
                    at_cell_n = current;
                    advance_n = more;
                    next_valid_n = 1'b0;
                    beats_n = beats_step;
                    if (!more) mode_n = IDLE;
                end

                // one beat per step
                if (walk_beat) begin
                    at_cell_n = current;
                    half_n = !half;
                    advance_n = half;
                    if (advance) next_valid_n = 1'b0;
                    opening_n = 1'b0;
                    beats_n = beats_step;
                    tag_n = {parity, last, opening, 1'b1};
                    if (last) mode_n = IDLE;
                end

                // a rebuild abandons the frame; reads in flight still reach the
                // egress, which drops a frame that the next first beat cuts short
                if (flushing[c]) begin
                    mode_n = IDLE;
                    next_valid_n = 1'b0;
                    ahead_n[1:0] = EMPTY;
                end

                walk_d[c*WW +: WW] = {parity_n, quarantine_n, discard_n, beats_n, opening_n, next_valid_n, advance_n, half_n,
                                      next_cell_n, at_cell_n, mode_n};
                ahead_d[c*AW +: AW] = ahead_n;
                passed_d[c*13 +: 13] = count_passed + {12'd0, pass && quarantine};
                // the other reader's lead, plus one for its pass, is above zero unless
                // it is negative or the largest positive value; the capture reader's
                // lead is the given one negated
                if (CAPTURE)
                    trail_d[c*2 +: 2] = {(lead == 13'd0) || (lead[12] && (lead[11:1] != 11'd0)),
                                         lead[12] && (lead[11:0] != 12'd0)};
                else
                    trail_d[c*2 +: 2] = {!lead[12] && !(&lead[11:0]), (lead != 13'd0) && !lead[12]};
                advanced_d[c] = pass && quarantine;
                tag_d[c*TW*DELAY +: TW*DELAY] = {tags[0 +: TW*(DELAY-1)], tag_n};
                link_tag_d[c*DELAY +: DELAY] = {link_tags[0 +: DELAY-1], link_read_c[c]};

                // beats waiting for the egress
                out_d[c*8 +: 8] = {arrival[0], out_write + {1'b0, arrival[0]}, out_read + {1'b0, take},
                                   stored + {2'd0, arrival[0]} - {2'd0, take}};
                first_n = flags[3:0];
                last_n = flags[7:4];
                error_n = flags[11:8];
                if (arrival[0]) begin
                    first_n[out_write] = arrival[1];
                    last_n[out_write] = arrival[2];
                    error_n[out_write] = beat_uncorrectable;
                end
                flag_d[c*12 +: 12] = {error_n, last_n, first_n};
            end
        end
    endgenerate

    // a rebuild clears the pass counts and the link reads through the register resets
    wire [2:0] clear = rst | flushing;
    wire [9:0] copy_mismatch;
    tmr_reg #(.W(WW))       walk_r (.clk(clk), .rst(rst), .d(walk_d), .q(walk_q), .mismatch(copy_mismatch[0]));
    tmr_reg #(.W(AW))       ahead_r (.clk(clk), .rst(rst), .d(ahead_d), .q(ahead_q), .mismatch(copy_mismatch[1]));
    tmr_reg #(.W(13))       passed_r (.clk(clk), .rst(clear), .d(passed_d), .q(passed_q), .mismatch(copy_mismatch[2]));
    tmr_reg #(.W(2))        trail_r (.clk(clk), .rst(rst), .d(trail_d), .q(trail_q), .mismatch(copy_mismatch[7]));
    tmr_reg #(.W(1))        advanced_r (.clk(clk), .rst(clear), .d(advanced_d), .q(advanced_q), .mismatch(copy_mismatch[8]));
    tmr_reg #(.W(1))        flushing_r (.clk(clk), .rst(rst), .d(flush_next), .q(flushing), .mismatch(copy_mismatch[9]));
    tmr_reg #(.W(TW*DELAY)) tag_r (.clk(clk), .rst(rst), .d(tag_d), .q(tag_q), .mismatch(copy_mismatch[3]));
    tmr_reg #(.W(DELAY))    link_tag_r (.clk(clk), .rst(clear), .d(link_tag_d), .q(link_tag_q), .mismatch(copy_mismatch[4]));
    tmr_reg #(.W(8))        out_r (.clk(clk), .rst(rst), .d(out_d), .q(out_q), .mismatch(copy_mismatch[5]));
    tmr_reg #(.W(12))       flag_r (.clk(clk), .rst(rst), .d(flag_d), .q(flag_q), .mismatch(copy_mismatch[6]));

    // frame data, held as codewords
    wire parity0 = walk_q[38];
    wire arrival_valid = tag_q[TW*(DELAY-1)];
    wire arrival_parity = tag_q[TW*(DELAY-1) + 3];
    always @(posedge clk) begin
        if (ahead_q[1:0] == FETCH && entry_valid && !flushing[0]) entry[!parity0] <= entry_code;
    end

    // beats waiting for the egress, in block RAM read at the next head in every cycle
    // so that the head leaves from the block's output register. A slot read in the
    // cycle it is written returns an unknown word. That happens only when the written
    // beat becomes the head, which is not offered until the read that follows.
    (* ram_style = "block", no_rw_check *) reg [323:0] beats_out [0:3];
    reg  [323:0] head;
    wire [3:0]   first_flags = flag_q[3:0];
    wire [3:0]   last_flags = flag_q[7:4];
    wire [3:0]   error_flags = flag_q[11:8];
    wire [1:0]   head_next = out_q[4:3] + {1'b0, offer[0] && egress_ready};
    always @(posedge clk) begin
        if (arrival_valid) beats_out[out_q[6:5]] <= {entry[arrival_parity], beat_code};
        head <= beats_out[head_next];
    end

`ifndef SYNTHESIS
    // armed by the first reset, because the flops start at random values
    reg armed, collided;
    initial armed = 1'b0;
    always @(posedge clk) begin
        if (rst[0]) armed <= 1'b1;
        collided <= arrival_valid && head_next == out_q[6:5];
        if (armed && !rst[0] && collided && egress_valid) begin
            $display("buffer_reader: %m offers slot %0d in the cycle after its write", out_q[4:3]);
            $fatal(1, "buffer_reader head read during write");
        end
    end
`endif

    assign egress_valid = offer[0];
    assign egress_beat = head[287:0];
    assign egress_info = head[323:288];
    assign egress_first = first_flags[out_q[4:3]];
    assign egress_last = last_flags[out_q[4:3]];
    assign egress_error = error_flags[out_q[4:3]];

    assign queue_read = queue_read_c;
    assign beat_read = beat_read_c;
    assign beat_address = beat_address_c;
    assign link_read = link_read_c;
    assign link_address = link_address_c;
    assign free = free_c;
    assign advanced = advanced_q;
    assign free_cell = free_cell_c;
    assign sent = sent_c[0];
    assign discarded = discarded_c[0];
    assign mismatch = |copy_mismatch;

endmodule
