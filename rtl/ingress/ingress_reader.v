module ingress_reader #(
    parameter RING_AW = 4,
    parameter CW = RING_AW + 1
) (
    input  wire                 clk,
    input  wire [2:0]           rst_por,
    input  wire [2:0]           rst,

    input  wire [3*CW-1:0]      commit_gray,
    output wire [3*CW-1:0]      release_gray,
    // per copy: the oldest frame's start, the start of the next header and the low bits
    // of the oldest frame's end
    output wire [9*RING_AW-1:0] ring_address,
    input  wire [83:0]          ring_data,

    output wire                 read_enable,
    output wire [9:0]           read_address,
    output wire                 read_zero,
    input  wire [71:0]          read_code,
    input  wire                 read_uncorrectable,
    output wire [9:0]           scrub_low,
    output wire [9:0]           scrub_high,

    output wire                 header_valid,
    output wire [215:0]         header_code,
    input  wire                 header_take,

    input  wire                 copy_valid,
    input  wire [5:0]           copy_beats,
    output wire                 copy_ready,
    output wire                 beat_valid,
    output wire [287:0]         beat_code,
    output wire                 beat_last,
    output wire                 beat_uncorrectable,
    input  wire                 beat_ready,
    input  wire                 flush,

    output reg                  commit_event,
    output reg                  drop_event,
    output reg                  release_event,
    output reg                  mismatch
);

    localparam [2:0] H_IDLE = 3'd0, H_READ = 3'd1, H_WAIT = 3'd2, H_PRESENT = 3'd3, H_DROP = 3'd4;
    localparam [1:0] D_IDLE = 2'd0, D_COPY = 2'd1, D_DRAIN = 2'd2, D_RELEASE = 2'd3;
    localparam [1:0] TAG_NONE = 2'd0, TAG_HEADER = 2'd1, TAG_DATA = 2'd2, TAG_PAD = 2'd3;

    // Registers that only pipeline a function of voted state are held once per copy in
    // ingress_stage and rewritten every cycle, so an upset lasts a cycle in one copy;
    // single logic reads them through a vote.

    // frame counts, kept through a core reset
    wire [3*CW-1:0] commit_sync;
    wire [3*CW-1:0] released_q;
    reg  [3*CW-1:0] released_d;
    wire [3*CW-1:0] taken_q;
    reg  [3*CW-1:0] taken_d;
    wire [2:0]      skipping_q;
    reg  [2:0]      skipping_d;

    // header engine
    wire [8:0]  header_state_q;
    reg  [8:0]  header_state_d;
    wire [2:0]  header_bad_q;
    reg  [2:0]  header_bad_d;

    // data engine
    wire [5:0]  data_state_q;
    reg  [5:0]  data_state_d;
    wire [23:0] words_left_q;
    reg  [23:0] words_left_d;
    wire [29:0] data_address_q;
    reg  [29:0] data_address_d;
    wire [8:0]  assembled_q;
    reg  [8:0]  assembled_d;
    wire [2:0]  out_valid_q;
    reg  [2:0]  out_valid_d;
    wire [2:0]  out_last_q;
    reg  [2:0]  out_last_d;
    wire [2:0]  real_q;
    reg  [2:0]  real_d;
    wire [2:0]  primed_q;
    reg  [2:0]  primed_d;

    // per copy: the reset of the cycle before, the turn flags, the tags, the held ring reads
    // and the release count in gray
    localparam PW = 30 + CW;
    wire [3*PW-1:0]      pipe_d;
    wire [3*PW-1:0]      pipe_q;
    reg  [9*RING_AW-1:0] ring_read;
    wire [29:0]          held_low;
    wire [29:0]          held_base;
    wire [3*CW-1:0]      release_code;
    wire [17:0]          tags;
    wire [8:0]           turn_flags;
    wire [5:0]           tag;
    wire [2:0]           turn;
    wire [9:0]           base;
    wire [12:0]          copy_mismatch;

    // copy 0 decisions that steer the single data path
    wire [9:0] data_address0;
    wire       real_word0;
    wire       word_arrival;
    wire       transfer;
    wire       entering_copy;
    wire       priming_start;
    wire       releasing;
    wire       dropping;

    function [CW-1:0] gray_to_binary;
        input [CW-1:0] gray;
        integer i;
        begin
            gray_to_binary[CW-1] = gray[CW-1];
            for (i = CW - 2; i >= 0; i = i - 1)
                gray_to_binary[i] = gray_to_binary[i+1] ^ gray[i];
        end
    endfunction

    // beats - 2 + quads for quads of 0 to 2, in gates
    function [5:0] beats_minus;
        input [5:0] beats;
        input [1:0] quads;
        reg   [6:1] borrow;
        integer i;
        begin
            beats_minus[0] = beats[0] ^ (quads == 2'd1);
            borrow[1] = quads == 2'd0 || (quads == 2'd1 && !beats[0]);
            for (i = 1; i < 6; i = i + 1) begin
                beats_minus[i] = beats[i] ^ borrow[i];
                borrow[i+1] = !beats[i] && borrow[i];
            end
        end
    endfunction

    tmr_sync #(.W(CW)) commit_sync_r (.clk(clk), .rst(rst_por), .d(commit_gray), .q(commit_sync));

    wire rst_voted = (rst[0] & rst[1]) | (rst[0] & rst[2]) | (rst[1] & rst[2]);

    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : copy
            wire          reset = rst[c];
            wire [CW-1:0] top = gray_to_binary(commit_sync[c*CW +: CW]);
            wire [CW-1:0] released = released_q[c*CW +: CW];
            wire [CW-1:0] taken = taken_q[c*CW +: CW];
            wire          skipping = skipping_q[c];
            wire [2:0]    header_state = header_state_q[c*3 +: 3];
            wire [1:0]    data_state = data_state_q[c*2 +: 2];
            wire [7:0]    words_left = words_left_q[c*8 +: 8];
            wire [9:0]    data_address = data_address_q[c*10 +: 10];
            wire [2:0]    assembled = assembled_q[c*3 +: 3];
            wire          out_valid = out_valid_q[c];

            // this copy's ring entries at this copy's counts
            wire [9:0] low = ring_data[c*28 +: 10];
            // A committed frame spans at most 195 words, so the low eight bits of the
            // address first match those of the end at the end itself.
            wire [7:0] frame_end = ring_data[c*28 + 20 +: 8];

            // pipeline registers of this copy; the data turn flags are worked out a cycle
            // ahead from the next state, so that the read enable does not wait for them
            wire [PW-1:0] pipe = pipe_q[c*PW +: PW];
            wire          go = pipe[0];
            wire          credit_free = pipe[1];
            wire          header_next = pipe[2];
            wire [1:0]    tag1 = pipe[3 +: 2];
            wire [1:0]    tag2 = pipe[5 +: 2];
            wire [1:0]    tag3 = pipe[7 +: 2];
            wire          was_reset = pipe[PW-1];

            wire released_at_top = released == top;
            wire released_at_taken = released == taken;
            wire taken_at_top = taken == top;

            // the three header reads run in consecutive cycles, so the tags count them
            wire       header_read = !reset && header_next;
            wire [1:0] issued = {tag1 == TAG_HEADER && tag2 == TAG_HEADER, tag1 == TAG_HEADER && tag2 != TAG_HEADER};
            wire       header_arrival = tag3 == TAG_HEADER;
            wire       header_last = header_arrival && tag2 != TAG_HEADER;

            // a word for the next beat may be asked for only while the output is free or
            // is being taken, because it lands in the slot that the current beat leaves;
            // no more than seven words are ever pending, so that is the whole condition
            wire data_turn = !reset && go && (credit_free || beat_ready) && !flush && !header_read;
            // past the next frame's start the words are padding; a frame has at least
            // eight data words, so its first word is always real
            wire       real_word = real_q[c];
            wire [9:0]    next_address;
            wire [9:0]    first_address;
            wire [CW-1:0] released_next;
            wire [CW-1:0] taken_next;
            wire [7:0]    words_next;

            // short sums in LUTs
            ingress_add #(.W(10), .CONSTANT(1)) next_address_add (.a(data_address), .b(10'd0), .carry(1'b1),
                                                                  .sum(next_address));
            ingress_add #(.W(10), .CONSTANT(1), .B(10'd3)) first_address_add (.a(low), .b(10'd3), .carry(1'b0),
                                                                               .sum(first_address));
            ingress_add #(.W(CW), .CONSTANT(1)) released_add (.a(released), .b({CW{1'b0}}), .carry(1'b1),
                                                              .sum(released_next));
            ingress_add #(.W(CW), .CONSTANT(1)) taken_add (.a(taken), .b({CW{1'b0}}), .carry(1'b1), .sum(taken_next));
            ingress_add #(.W(8), .CONSTANT(1), .B(8'hFF)) words_add (.a(words_left), .b(8'hFF), .carry(1'b0),
                                                                     .sum(words_next));
            wire       in_flight = tag1[1] || tag2[1] || tag3[1];
            // words asked for and not yet moved out of assembly in the next cycle
            wire [3:0] pending_next = {1'b0, assembled_d[c*3 +: 3]} + {3'd0, data_turn} + {3'd0, tag1[1]} +
                                      {3'd0, tag2[1]};

            // The first two beats of the next frame are read ahead in D_IDLE once its header
            // is taken, and the first is offered, so that the buffer can take it as soon as
            // its command has left. A command copies no beats or at least two, because no
            // frame or truncation is shorter than 64 bytes; one of no beats discards the
            // words read ahead and drains the reads in flight.
            wire primed = primed_q[c];
            // A command loads four words a beat less the words already read ahead,
            // which are at most eight, so only the low four bits of the count take part.
            wire [3:0] ahead_left = !primed ? 4'd8 : data_turn ? words_next[3:0] : words_left[3:0];
            wire [7:0] command_words = copy_beats == 6'd0 ? 8'd0 :
                                       {beats_minus(copy_beats, ahead_left[3:2]), ahead_left[1:0]};

            wire reading = data_state == D_COPY || (data_state == D_IDLE && primed);
            wire prime = !reset && data_state == D_IDLE && !primed && !skipping && !released_at_taken && !copy_valid;
            wire priming = data_state == D_IDLE && primed && !copy_valid;
            wire arrival = reading && tag3[1];
            // a take counts only once the copy has begun, because the beat read ahead is
            // offered before its command; a read ahead is never held back by the credit,
            // since its eight words fit the output and the assembly
            wire taken_now = beat_ready && data_state == D_COPY;
            wire move = reading && assembled == 3'd4 && (!out_valid || taken_now);
            wire beat_taken = out_valid && taken_now;
            wire accept_copy = !reset && data_state == D_IDLE && copy_valid && !skipping && !released_at_taken;
`ifndef SYNTHESIS
            always @(posedge clk)
                if (!reset && data_state == D_IDLE && primed && words_left > 8'd8)
                    $fatal(1, "ingress_reader: copy %0d counts more than eight words to read ahead", c);
`endif
            wire draining = flush && data_state == D_COPY;
            // a copy asks for its first word a cycle after it starts
            wire copy_stays = data_state == D_COPY && !(beat_taken && out_last_q[c]) && !draining;

            // one release per cycle: a copied frame, a dropped header, or the skip after a reset
            wire drop_ready = header_state == H_DROP && released_at_taken && data_state == D_IDLE;
            wire release_now = (!released_at_top && (data_state == D_RELEASE || drop_ready)) ||
                               (skipping && !released_at_taken);

            // the scrub window and the header address take the ring a cycle late; the
            // header engine waits a cycle in H_IDLE after every change of the taken count
            assign pipe_d[c*PW +: PW] = {
                reset,
                rst_por[c] ? {CW{1'b0}} : released ^ (released >> 1),
                ring_data[c*28 + 10 +: 10],
                low,
                reset ? TAG_NONE : tag2,
                reset ? TAG_NONE : tag1,
                reset ? TAG_NONE : header_read ? TAG_HEADER : data_turn ? (real_word ? TAG_DATA : TAG_PAD) : TAG_NONE,
                !reset && header_state_d[c*3 +: 3] == H_READ,
                pending_next < 4'd4 || !out_valid_d[c],
                !reset && (prime || ((copy_stays || priming) && (data_turn ? words_left != 8'd1 : words_left != 8'd0)))
            };

            assign held_low[c*10 +: 10] = pipe[9 +: 10];
            assign held_base[c*10 +: 10] = pipe[19 +: 10];
            assign release_code[c*CW +: CW] = pipe[29 +: CW];
            assign tags[c*6 +: 6] = {tag3, tag2, tag1};
            assign turn_flags[c*3 +: 3] = {header_next, credit_free, go};

            if (c == 0) begin : lead
                assign data_address0 = data_address;
                assign real_word0 = real_word;
                assign word_arrival = reading && tag[5];
                assign transfer = move;
                assign entering_copy = !rst_voted && data_state == D_IDLE && copy_valid && !skipping && !released_at_taken;
                assign priming_start = !rst_voted && prime;
                assign releasing = release_now;
                assign dropping = release_now && drop_ready;
            end

            always @* begin
                ring_read[c*3*RING_AW +: RING_AW] = released[RING_AW-1:0];
                ring_read[c*3*RING_AW + RING_AW +: RING_AW] = taken[RING_AW-1:0];
                ring_read[c*3*RING_AW + 2*RING_AW +: RING_AW] = released_next[RING_AW-1:0];

                released_d[c*CW +: CW] = release_now ? released_next : released;

                // a header drop releases a frame whose header was never taken
                taken_d[c*CW +: CW] = taken;
                if (release_now && released_at_taken) taken_d[c*CW +: CW] = taken_next;
                else if (!reset && header_state == H_PRESENT && header_take) taken_d[c*CW +: CW] = taken_next;

                // A core reset takes every frame committed in its first cycle and skips
                // them one at a time. Frames committed later stay in the FIFO and are read
                // after the reset.
                if (reset && !was_reset) taken_d[c*CW +: CW] = top;
                skipping_d[c] = reset || (skipping && !released_at_taken);

                header_state_d[c*3 +: 3] = header_state;
                header_bad_d[c] = header_state != H_IDLE && (header_bad_q[c] || (header_arrival && read_uncorrectable));
                case (header_state)
                    H_IDLE: if (!skipping && !taken_at_top) header_state_d[c*3 +: 3] = H_READ;
                    H_READ: if (issued == 2'd2) header_state_d[c*3 +: 3] = H_WAIT;
                    H_WAIT:
                        if (header_last)
                            header_state_d[c*3 +: 3] = (header_bad_q[c] || read_uncorrectable) ? H_DROP : H_PRESENT;
                    H_PRESENT: if (header_take) header_state_d[c*3 +: 3] = H_IDLE;
                    H_DROP: if (release_now && released_at_taken) header_state_d[c*3 +: 3] = H_IDLE;
                    default: header_state_d[c*3 +: 3] = H_IDLE;
                endcase

                data_state_d[c*2 +: 2] = data_state;
                words_left_d[c*8 +: 8] = data_turn ? words_next : words_left;
                data_address_d[c*10 +: 10] = data_turn && real_word ? next_address : data_address;
                real_d[c] = data_turn && real_word ? next_address[7:0] != frame_end : real_word;
                assembled_d[c*3 +: 3] = move ? {2'd0, arrival} : assembled + {2'd0, arrival};
                out_valid_d[c] = move || (out_valid && !taken_now);
                // the beat is the last when nothing is left to ask for beyond it; a move
                // takes a full assembly, so no word may be in flight
                out_last_d[c] = move ? data_state == D_COPY && words_left == 8'd0 && !in_flight : out_last_q[c];
                case (data_state)
                    D_IDLE:
                        if (accept_copy && primed) begin
                            words_left_d[c*8 +: 8] = command_words;
                            if (copy_beats == 6'd0) begin
                                assembled_d[c*3 +: 3] = 3'd0;
                                out_valid_d[c] = 1'b0;
                            end
                            data_state_d[c*2 +: 2] = copy_beats == 6'd0 ? D_DRAIN : D_COPY;
                        end else if (accept_copy) begin
                            words_left_d[c*8 +: 8] = command_words;
                            data_address_d[c*10 +: 10] = first_address;
                            real_d[c] = 1'b1;
                            assembled_d[c*3 +: 3] = 3'd0;
                            data_state_d[c*2 +: 2] = copy_beats == 6'd0 ? D_RELEASE : D_COPY;
                        end else if (prime) begin
                            words_left_d[c*8 +: 8] = 8'd8;
                            out_valid_d[c] = 1'b0;
                            data_address_d[c*10 +: 10] = first_address;
                            real_d[c] = 1'b1;
                            assembled_d[c*3 +: 3] = 3'd0;
                        end
                    D_COPY:
                        if (beat_taken && out_last_q[c]) data_state_d[c*2 +: 2] = D_RELEASE;
                    D_DRAIN:
                        if (!in_flight) data_state_d[c*2 +: 2] = D_RELEASE;
                    default:
                        if (release_now) data_state_d[c*2 +: 2] = D_IDLE;
                endcase
                primed_d[c] = !reset && (prime || priming);
                if (draining) begin
                    data_state_d[c*2 +: 2] = D_DRAIN;
                    out_valid_d[c] = 1'b0;
                    assembled_d[c*3 +: 3] = 3'd0;
                end
            end
        end
    endgenerate

    ingress_stage #(.W(PW)) pipe_r (.clk(clk), .en(3'b111), .d(pipe_d), .q(pipe_q));

    tmr_reg #(.W(CW)) released_r (.clk(clk), .rst(rst_por), .d(released_d), .q(released_q), .mismatch(copy_mismatch[0]));
    tmr_reg #(.W(CW)) taken_r (.clk(clk), .rst(rst_por), .d(taken_d), .q(taken_q), .mismatch(copy_mismatch[1]));
    tmr_reg #(.W(1), .RESET(1'b1)) skipping_r (.clk(clk), .rst(rst_por), .d(skipping_d), .q(skipping_q), .mismatch(copy_mismatch[2]));
    tmr_reg #(.W(3)) header_state_r (.clk(clk), .rst(rst), .d(header_state_d), .q(header_state_q), .mismatch(copy_mismatch[3]));
    tmr_reg #(.W(1)) header_bad_r (.clk(clk), .rst(rst), .d(header_bad_d), .q(header_bad_q), .mismatch(copy_mismatch[4]));
    tmr_reg #(.W(2)) data_state_r (.clk(clk), .rst(rst), .d(data_state_d), .q(data_state_q), .mismatch(copy_mismatch[5]));
    tmr_reg #(.W(8)) words_left_r (.clk(clk), .rst(rst), .d(words_left_d), .q(words_left_q), .mismatch(copy_mismatch[6]));
    tmr_reg #(.W(10)) data_address_r (.clk(clk), .rst(rst), .d(data_address_d), .q(data_address_q), .mismatch(copy_mismatch[7]));
    tmr_reg #(.W(3)) assembled_r (.clk(clk), .rst(rst), .d(assembled_d), .q(assembled_q), .mismatch(copy_mismatch[8]));
    tmr_reg #(.W(1)) out_valid_r (.clk(clk), .rst(rst), .d(out_valid_d), .q(out_valid_q), .mismatch(copy_mismatch[9]));
    tmr_reg #(.W(1)) out_last_r (.clk(clk), .rst(rst), .d(out_last_d), .q(out_last_q), .mismatch(copy_mismatch[10]));
    tmr_reg #(.W(1)) real_r (.clk(clk), .rst(rst), .d(real_d), .q(real_q), .mismatch(copy_mismatch[11]));
    tmr_reg #(.W(1)) primed_r (.clk(clk), .rst(rst), .d(primed_d), .q(primed_q), .mismatch(copy_mismatch[12]));

    assign scrub_high = base;
    assign ring_address = ring_read;
    assign release_gray = release_code;

    // the scrub window and the header address feed single logic, so the three held ring
    // reads are voted for them; the window ends at the next header to read, which is
    // committed and not yet read
    tmr_vote #(.W(10)) low_vote (.a(held_low[9:0]), .b(held_low[19:10]), .c(held_low[29:20]), .y(scrub_low));
    tmr_vote #(.W(10)) high_vote (.a(held_base[9:0]), .b(held_base[19:10]), .c(held_base[29:20]), .y(base));

    // the read port follows copy 0 and the votes of the copies' pipeline registers
    tmr_vote #(.W(6)) tag_vote (.a(tags[5:0]), .b(tags[11:6]), .c(tags[17:12]), .y(tag));
    tmr_vote #(.W(3)) turn_vote (.a(turn_flags[2:0]), .b(turn_flags[5:3]), .c(turn_flags[8:6]), .y(turn));

    wire [1:0] header_issued = {tag[1:0] == TAG_HEADER && tag[3:2] == TAG_HEADER,
                                tag[1:0] == TAG_HEADER && tag[3:2] != TAG_HEADER};
    wire       header_issue = !rst_voted && turn[2];
    wire       data_issue = !rst_voted && turn[0] && (turn[1] || beat_ready) && !flush && !turn[2] && real_word0;

    assign read_enable = header_issue || data_issue;
    assign read_address = header_issue ? base + {8'd0, header_issued} : data_address0;

    // header words shift in as they arrive, H0 first
    reg [215:0] header_words;
    always @(posedge clk)
        if (tag[5:4] == TAG_HEADER) header_words <= {read_code, header_words[215:72]};

    assign header_valid = header_state_q[2:0] == H_PRESENT && !rst_voted;
    assign header_code = header_words;

    // beat assembly; a pad word is written as zero, the codeword of zero, and each beat
    // writes all four slots in turn, so no slot is cleared. A clear of its own on each
    // slot would leave 72 flip-flops with no logic on one reset net, which the placer
    // can only put in tiles of their own, so the FIFO clears its output register instead,
    // behind the decoder, in the cycle in which the pad arrives.
    reg [287:0] assembly;
    reg         assembly_bad;
    reg [287:0] out_code;
    reg         out_bad;
    wire        arriving_pad = tag[5:4] == TAG_PAD;
    wire        arriving_bad = !arriving_pad && read_uncorrectable;
    wire        flushing = flush && data_state_q[1:0] == D_COPY;
    wire [71:0] arriving_word = read_code;

    // a tag moves from the second stage to the third in every cycle, so a pad word
    // arrives in the cycle after its tag is seen in the second stage
    assign read_zero = tag[3:2] == TAG_PAD;

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : slot
            always @(posedge clk)
                if (word_arrival && assembled_q[1:0] == s) assembly[72*s +: 72] <= arriving_word;
        end
    endgenerate

`ifndef SYNTHESIS
    // every slot is written between two transfers, and a pad arrives as zero once a
    // reset has set up the read stages
    reg [3:0] slots_written;
    reg       reset_seen;
    initial reset_seen = 1'b0;
    always @(posedge clk) begin
        if (rst_voted) reset_seen <= 1'b1;
        if (reset_seen && !rst_voted && word_arrival && arriving_pad && read_code != 72'd0)
            $fatal(1, "ingress_reader: a pad word arrived as %h", read_code);
        if (transfer && !rst_voted && slots_written != 4'hf) begin
            $fatal(1, "ingress_reader: a beat moved on with slots %b written", slots_written);
        end
        if (transfer || flushing || rst_voted) slots_written <= 4'd0;
        if (word_arrival) slots_written[assembled_q[1:0]] <= 1'b1;
    end
`endif

    always @(posedge clk) begin
        if (priming_start || (entering_copy && !primed_q[0])) assembly_bad <= 1'b0;
        else if (transfer) assembly_bad <= word_arrival && arriving_bad;
        else if (word_arrival && arriving_bad) assembly_bad <= 1'b1;
        if (transfer) begin
            out_code <= assembly;
            out_bad <= assembly_bad;
        end
    end

    assign copy_ready = data_state_q[1:0] == D_IDLE && !skipping_q[0] && released_q[CW-1:0] != taken_q[CW-1:0] && !rst_voted;
    assign beat_valid = out_valid_q[0] && (data_state_q[1:0] == D_COPY || (data_state_q[1:0] == D_IDLE && primed_q[0])) &&
                        !rst_voted;
    assign beat_code = out_code;
    assign beat_last = out_last_q[0];
    assign beat_uncorrectable = out_bad && beat_valid;

    // a commit is counted when the count seen steps
    wire rst_por_voted = (rst_por[0] & rst_por[1]) | (rst_por[0] & rst_por[2]) | (rst_por[1] & rst_por[2]);
    reg [CW-1:0] commit_seen;
    always @(posedge clk) begin
        commit_seen <= rst_por_voted ? {CW{1'b0}} : commit_sync[CW-1:0];
        commit_event <= !rst_por_voted && commit_seen != commit_sync[CW-1:0];
        release_event <= releasing;
        drop_event <= dropping;
        mismatch <= |copy_mismatch;
    end

endmodule
