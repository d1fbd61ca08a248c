module regbus_stats (
    input  wire          clk,
    input  wire [2:0]    rst,

    input  wire [63:0]   ingress_events,
    input  wire [7:0]    congestion_drop,
    input  wire [8:0]    lookup_events,
    input  wire [15:0]   buffer_events,
    input  wire [3:0]    merge_events,
    input  wire [15:0]   egress_events,
    input  wire [14:0]   unit_ecc_corrected,
    input  wire [14:0]   unit_ecc_uncorrectable,
    input  wire [14:0]   unit_voter_error,

    input  wire [15:0]   read_address,
    output reg           read_hit,
    output wire [31:0]   read_value,

    output reg           ecc_corrected,
    output reg           ecc_uncorrectable,
    output wire          mismatch
);

    // three 32-bit counts share a (104,96) RAM word. counter slot 48 * lane + word holds
    // lane's count in that word. one word is folded every cycle, so a counter is folded
    // every 48 cycles and gathers at most 48 events in between, fewer than the 64 states
    // of its pending count.
    localparam WORDS = 48;
    localparam SLOTS = 3 * WORDS;
    localparam BITS = 6;
    localparam LATENCY = 4;

    // a < b, spelled out so that it maps to LUTs rather than a short carry chain
    function below;
        input [5:0] a, b;
        integer bit_index;
        reg equal;
        begin
            below = 1'b0;
            equal = 1'b1;
            for (bit_index = 5; bit_index >= 0; bit_index = bit_index - 1) begin
                below = below | (equal & !a[bit_index] & b[bit_index]);
                equal = equal & (a[bit_index] ~^ b[bit_index]);
            end
        end
    endfunction

    // slot order: lane 0 holds tap ports 0 to 5, lane 1 ports 6 and 7 and then the
    // lookup, buffer, merge and egress events, lane 2 the ECC counts and from word 32 the
    // voter counts, with lookup event 8 in slot 126. slots 127 and 143 are idle.
    wire [SLOTS-1:0] events;
    genvar n;
    generate
        for (n = 0; n < 8; n = n + 1) begin : port
            assign events[8*n +: 8] = {congestion_drop[n], ingress_events[8*n +: 7]};
        end
        for (n = 0; n < 15; n = n + 1) begin : unit
            assign events[96 + 2*n] = unit_ecc_corrected[n];
            assign events[97 + 2*n] = unit_ecc_uncorrectable[n];
        end
    endgenerate
    assign events[64 +: 8] = lookup_events[7:0];
    assign events[72 +: 13] = buffer_events[12:0];
    assign events[85 +: 3] = merge_events[2:0];
    assign events[88 +: 4] = egress_events[3:0];
    assign events[92 +: 4] = egress_events[11:8];
    assign events[126] = lookup_events[8];
    assign events[127] = 1'b0;
    assign events[128 +: 15] = unit_voter_error;
    assign events[143] = 1'b0;

    // reserved event bits carry nothing and have no counter
    /* verilator lint_off UNUSEDSIGNAL */
    wire [19:0] reserved_events = {ingress_events[63], ingress_events[55], ingress_events[47],
                                   ingress_events[39], ingress_events[31], ingress_events[23],
                                   ingress_events[15], ingress_events[7], buffer_events[15:13],
                                   merge_events[3], egress_events[15:12], egress_events[7:4]};
    /* verilator lint_on UNUSEDSIGNAL */

    // pending counts: a six-bit LFSR with the all-zero state spliced in (a de Bruijn
    // counter) steps on each event. it takes two LUTs where a binary count takes six, and no
    // upset can lock it up. the clock enable carries the event. the polynomial and the
    // start state were chosen for the smallest position decoder among the two-LUT forms.
    localparam [BITS-1:0] START = 6'b010000;

    function [BITS-1:0] advance;
        input [BITS-1:0] state;
        advance = {state[BITS-2:0], state[5] ^ state[0] ^ (state[4:0] == 5'd0)};
    endfunction

    function [64*BITS-1:0] positions;
        input integer length;
        integer step;
        reg [BITS-1:0] state;
        begin
            positions = {64*BITS{1'b0}};
            state = START;
            for (step = 0; step < length; step = step + 1) begin
                positions[state*BITS +: BITS] = step[BITS-1:0];
                state = advance(state);
            end
        end
    endfunction
    localparam [64*BITS-1:0] POSITION = positions(64);

    wire rst_voted = (rst[0] & rst[1]) | (rst[0] & rst[2]) | (rst[1] & rst[2]);
    wire [SLOTS*BITS-1:0] pending;
    genvar i;
    generate
        for (i = 0; i < SLOTS; i = i + 1) begin : counter
            reg [BITS-1:0] state;
            always @(posedge clk)
                if (rst_voted) state <= START;
                else if (events[i]) state <= advance(state);
            assign pending[i*BITS +: BITS] = state;
        end
    endgenerate

    // sequencer: the slot counts 0 to 47 as a digit 0 to 2 over a digit 0 to 15, whose
    // steps map to a few LUTs. a clearing round after reset writes every word from zero, and
    // the RAM is held in reset until the folds of that round are done, so that nothing looks
    // at words that were never written.
    function [5:0] next_slot;
        input [5:0] slot;
        next_slot = {&slot[3:0] ? {slot[4] && !slot[5], !slot[4] && !slot[5]} : slot[5:4],
                     slot[3] ^ &slot[2:0], slot[2] ^ &slot[1:0], slot[1] ^ slot[0], !slot[0]};
    endfunction

    wire [17:0] slot_q, slot_d;
    wire [2:0]  clearing_q, clearing_d;
    wire [2:0]  zeroing_q, zeroing_d;
    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : sequencer
            wire [5:0] slot = slot_q[6*c +: 6];
            wire       last = slot == WORDS - 1;
            assign slot_d[6*c +: 6] = next_slot(slot);
            assign clearing_d[c] = clearing_q[c] && !last;
            assign zeroing_d[c] = clearing_q[c] || (zeroing_q[c] && slot != LATENCY - 2);
        end
    endgenerate

    wire [3:0] control_mismatch;
    tmr_reg #(.W(6)) slot_r (.clk(clk), .rst(rst), .d(slot_d), .q(slot_q), .mismatch(control_mismatch[0]));
    tmr_reg #(.W(1), .RESET(1'b1)) clearing_r (.clk(clk), .rst(rst), .d(clearing_d), .q(clearing_q), .mismatch(control_mismatch[1]));
    tmr_reg #(.W(1), .RESET(1'b1)) zeroing_r (.clk(clk), .rst(rst), .d(zeroing_d), .q(zeroing_q), .mismatch(control_mismatch[2]));

    // the RAM ports take copy 0. a word read in cycle t is written in cycle t + LATENCY,
    // and the write address, the slot four steps back, is derived rather than carried along.
    wire [5:0] read_slot = slot_q[5:0];
    wire       borrow = !read_slot[3] && !read_slot[2];
    wire [5:0] write_slot = {borrow ? {!read_slot[5] && !read_slot[4], read_slot[5]} : read_slot[5:4],
                             read_slot[3] ^ !read_slot[2], !read_slot[2], read_slot[1:0]};
    wire       zero_word = zeroing_q[0];

    // pending states of the word's three counters, gathered in two registered steps. a
    // flop held in reset while its line is not selected is the AND of a wide AND-OR
    // multiplexer, so only the OR trees take LUTs.
    reg [SLOTS*BITS-1:0] taken;
    reg [1:0] group_select;
    generate
        for (i = 0; i < SLOTS; i = i + 1) begin : take
            localparam integer LINE = i % 16;
            always @(posedge clk)
                if (read_slot[3:0] != LINE[3:0]) taken[i*BITS +: BITS] <= {BITS{1'b0}};
                else taken[i*BITS +: BITS] <= pending[i*BITS +: BITS];
        end
    endgenerate
    always @(posedge clk) group_select <= read_slot[5:4];

    reg [9*BITS-1:0] group_state;
    genvar h, j;
    generate
        for (j = 0; j < 3; j = j + 1) begin : lane
            for (h = 0; h < 3; h = h + 1) begin : group
                localparam integer FIRST = j * WORDS + 16 * h;
                wire [16*BITS-1:0] members = taken[FIRST*BITS +: 16*BITS];
                reg  [BITS-1:0] merged;
                integer m;
                always @* begin
                    merged = {BITS{1'b0}};
                    for (m = 0; m < 16; m = m + 1) merged = merged | members[m*BITS +: BITS];
                end
                always @(posedge clk)
                    if (group_select != h) group_state[(3*j + h)*BITS +: BITS] <= {BITS{1'b0}};
                    else group_state[(3*j + h)*BITS +: BITS] <= merged;
            end
        end
    endgenerate

    // positions of the three pending states, three cycles after the word was read
    reg [3*BITS-1:0] position;
    generate
        for (j = 0; j < 3; j = j + 1) begin : decode
            wire [BITS-1:0] state = group_state[3*j*BITS +: BITS] | group_state[(3*j + 1)*BITS +: BITS] |
                                    group_state[(3*j + 2)*BITS +: BITS];
            always @(posedge clk) position[j*BITS +: BITS] <= POSITION[state*BITS +: BITS];
        end
    endgenerate

    // RAM, one read and one write every cycle, in one clock. every word is read, corrected
    // and rewritten once per round, which is its scrub, so the RAM's own scrub gets an empty
    // window and never writes back.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [103:0] read_code;
    wire         read_valid, read_uncorrectable;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [95:0]  count_word;
    wire [103:0] write_code;
    wire         corrected_event, uncorrectable_event;

    secded_enc #(.K(96)) encoder (.data(count_word), .code(write_code));

    ecc_ram_2c #(.K(96), .AW(6), .DEPTH(WORDS), .WRITE_BACK(0), .OUTPUT_REGISTER(1), .SCRUB(0)) ram (
        .write_clk(clk), .write_enable(1'b1), .write_address(write_slot), .write_code(write_code),
        .read_clk(clk), .read_rst(rst | zeroing_q), .read_enable(1'b1), .read_address(read_slot), .read_zero(1'b0),
        .read_valid(read_valid), .read_code(read_code), .read_uncorrectable(read_uncorrectable),
        .scrub_low(6'd0), .scrub_high(6'd0),
        .corrected_event(corrected_event), .uncorrectable_event(uncorrectable_event),
        .mismatch(control_mismatch[3])
    );

    // fold: the new count takes the pending position as its low bits and carries into the
    // stored upper bits when the position has wrapped since the last fold. in the clearing
    // round the synchronous reset of the upper bits stands for a zero word. the count word
    // waits a cycle in a plain register ahead of the encoder, where an upset is not corrected.
    generate
        for (j = 0; j < 3; j = j + 1) begin : fold
            wire [31:0]      stored = read_code[32*j +: 32];
            wire [BITS-1:0]  low = position[j*BITS +: BITS];
            wire             carry = below(low, stored[BITS-1:0]);
            always @(posedge clk) begin
                if (zero_word) count_word[32*j + BITS +: 32 - BITS] <= {(32-BITS){1'b0}};
                else count_word[32*j + BITS +: 32 - BITS] <= stored[31:BITS] + {{(31-BITS){1'b0}}, carry};
                count_word[32*j +: BITS] <= low;
            end
        end
    endgenerate

    // host reads: the counter addressed by the SPI target is followed by a tracker that
    // takes the folded count as it passes and adds the counter's own events after it.
    // its value in cycle t is the count as of cycle t - 3.
    wire [15:0] at = read_address;
    wire [3:0]  k = at[3:0];
    reg         hit;
    reg  [1:0]  lane_of;
    reg  [5:0]  word_of;
    always @(posedge clk) begin
        hit <= 1'b0;
        lane_of <= 2'd0;
        word_of <= 6'd0;
        if (at[15:7] == 9'h002 && at[6:4] <= 3'd5 && (k <= 4'd6 || k == 4'd8)) begin
            hit <= 1'b1;
            word_of <= {at[6:4], k[3] ? 3'd7 : k[2:0]};
        end
        if (at[15:5] == 11'h00B && (k <= 4'd6 || k == 4'd8)) begin
            hit <= 1'b1;
            lane_of <= 2'd1;
            word_of <= {2'b00, at[4], k[3] ? 3'd7 : k[2:0]};
        end
        if (at[15:3] == 13'h0030) begin
            hit <= 1'b1;
            lane_of <= 2'd1;
            word_of <= {3'b010, k[2:0]};
        end
        if (at == 16'h0188) begin
            hit <= 1'b1;
            lane_of <= 2'd2;
            word_of <= 6'd30;
        end
        if (at[15:4] == 12'h019 && k <= 4'd12) begin
            hit <= 1'b1;
            lane_of <= 2'd1;
            word_of <= k[3] ? {3'b100, k[2:0]} : {3'b011, k[2:0]};
        end
        if (at[15:4] == 12'h01A && k <= 4'd2) begin
            hit <= 1'b1;
            lane_of <= 2'd1;
            word_of <= {4'b1001, k[1] || k[0], k[1] || !k[0]};
        end
        if (at[15:4] == 12'h01B && !k[2]) begin
            hit <= 1'b1;
            lane_of <= 2'd1;
            word_of <= {3'b101, k[3], k[1:0]};
        end
        if (at[15:5] == 11'h010 && at[4:0] <= 5'd29) begin
            hit <= 1'b1;
            lane_of <= 2'd2;
            word_of <= {1'b0, at[4:0]};
        end
        if (at[15:4] == 12'h024 && k <= 4'd14) begin
            hit <= 1'b1;
            lane_of <= 2'd2;
            word_of <= {2'b10, k};
        end
    end

    reg       target_hit;
    reg [1:0] target_lane;
    reg [5:0] target_word;
    always @(posedge clk) begin
        read_hit <= hit;
        target_hit <= hit;
        target_lane <= lane_of;
        target_word <= word_of;
    end

    // the counter's events, three cycles late, selected like the pending states
    reg [SLOTS-1:0] event_taken;
    reg [1:0]       event_late;
    wire [8:0]      event_group;
    generate
        for (i = 0; i < SLOTS; i = i + 1) begin : event_take
            localparam integer LINE = i % 16;
            always @(posedge clk)
                if (word_of[3:0] != LINE[3:0]) event_taken[i] <= 1'b0;
                else event_taken[i] <= events[i];
        end
        for (h = 0; h < 9; h = h + 1) begin : event_or
            localparam integer LANE = h / 3;
            localparam integer PART = h % 3;
            assign event_group[h] = lane_of == LANE[1:0] && word_of[5:4] == PART[1:0] && |event_taken[16*h +: 16];
        end
    endgenerate
    always @(posedge clk) event_late <= {event_late[0], |event_group};
    wire event_now = event_late[1];
    reg  event_before;
    always @(posedge clk) event_before <= event_now;

    // a load takes the count of the word read four cycles back, as of that read, and the
    // two events since. the count is held per lane in flops that are cleared on a load
    // unless they take the target, so the lane select is an OR, and the events after the
    // load are counted apart and added on the way out.
    reg  [3:0] match;
    always @(posedge clk) match <= {match[2:0], target_hit && read_slot == target_word};
    wire load = match[3];

    reg  [95:0] held;
    generate
        for (j = 0; j < 3; j = j + 1) begin : hold
            always @(posedge clk)
                if (rst_voted || (load && target_lane != j)) held[32*j +: 32] <= 32'd0;
                else if (load) held[32*j +: 32] <= count_word[32*j +: 32];
        end
    endgenerate

    // at most 48 folds' worth of events and the two catch-up events arrive between loads
    reg  [5:0] since;
    wire [5:0] since_step = {since[5] ^ &since[4:0], since[4] ^ &since[3:0], since[3] ^ &since[2:0],
                             since[2] ^ &since[1:0], since[1] ^ since[0], !since[0]};
    always @(posedge clk)
        if (rst_voted) since <= 6'd0;
        else if (load) since <= {4'd0, event_now && event_before, event_now ^ event_before};
        else if (event_now) since <= since_step;

    assign read_value = (held[31:0] | held[63:32] | held[95:64]) + {26'd0, since};

    always @(posedge clk) begin
        ecc_corrected <= corrected_event;
        ecc_uncorrectable <= uncorrectable_event;
    end

    reg control_disagree;
    always @(posedge clk) control_disagree <= |control_mismatch;
    assign mismatch = control_disagree;

endmodule
