module regbus_stats (
    input  wire          clk,
    input  wire [2:0]    rst,

    input  wire [63:0]   ingress_events,
    input  wire [7:0]    congestion_drop,
    input  wire [7:0]    lookup_events,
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

    // counter i sits in lane i / 47 of RAM word i % 47, three 32-bit counts to a (104,96)
    // codeword. every cycle folds one word, so a counter is folded every 47 cycles and
    // gathers at most 47 events in between, fewer than the 64 states of its pending count.
    localparam COUNTERS = 141;
    localparam WORDS = 47;
    localparam BITS = 6;
    localparam LATENCY = 4;

    // counter order
    wire [COUNTERS-1:0] events;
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
    assign events[64 +: 8] = lookup_events;
    assign events[72 +: 13] = buffer_events[12:0];
    assign events[85 +: 3] = merge_events[2:0];
    assign events[88 +: 4] = egress_events[3:0];
    assign events[92 +: 4] = egress_events[11:8];
    assign events[126 +: 15] = unit_voter_error;

    // reserved event bits carry nothing and have no counter
    /* verilator lint_off UNUSEDSIGNAL */
    wire [19:0] reserved_events = {ingress_events[63], ingress_events[55], ingress_events[47],
                                   ingress_events[39], ingress_events[31], ingress_events[23],
                                   ingress_events[15], ingress_events[7], buffer_events[15:13],
                                   merge_events[3], egress_events[15:12], egress_events[7:4]};
    /* verilator lint_on UNUSEDSIGNAL */

    // position of each pending state in the sequence
    function [64*BITS-1:0] positions;
        input integer length;
        integer step;
        reg [BITS-1:0] state;
        begin
            positions = {64*BITS{1'b0}};
            state = {BITS{1'b0}};
            for (step = 0; step < length; step = step + 1) begin
                positions[state*BITS +: BITS] = step[BITS-1:0];
                state = {state[BITS-2:0], state[5] ^ state[4] ^ (state[4:0] == 5'd0)};
            end
        end
    endfunction
    localparam [64*BITS-1:0] POSITION = positions(64);

    // pending counts: a six-bit LFSR with the all-zero state spliced in (a de Bruijn
    // counter) steps on each event. it takes two LUTs where a binary count takes six, and no
    // upset can lock it up. the clock enable carries the event.
    wire [COUNTERS*BITS-1:0] pending;
    genvar i;
    generate
        for (i = 0; i < COUNTERS; i = i + 1) begin : counter
            reg  [BITS-1:0] state;
            wire feedback = state[5] ^ state[4] ^ (state[4:0] == 5'd0);
            always @(posedge clk)
                if (rst[0]) state <= {BITS{1'b0}};
                else if (events[i]) state <= {state[BITS-2:0], feedback};
            assign pending[i*BITS +: BITS] = state;
        end
    endgenerate

    // sequencer: a clearing round after reset writes every word from zero, and the RAM is
    // held in reset until the folds of that round are done, so that nothing looks at words
    // that were never written
    wire [17:0] slot_q, slot_d;
    wire [2:0]  clearing_q, clearing_d;
    wire [2:0]  zeroing_q, zeroing_d;
    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : sequencer
            wire [5:0] slot = slot_q[6*c +: 6];
            wire       last = slot == WORDS - 1;
            assign slot_d[6*c +: 6] = last ? 6'd0 : slot + 6'd1;
            assign clearing_d[c] = clearing_q[c] && !last;
            assign zeroing_d[c] = clearing_q[c] || (zeroing_q[c] && slot != LATENCY - 2);
        end
    endgenerate

    wire [3:0] control_mismatch;
    tmr_reg #(.W(6)) slot_r (.clk(clk), .rst(rst), .d(slot_d), .q(slot_q), .mismatch(control_mismatch[0]));
    tmr_reg #(.W(1), .RESET(1'b1)) clearing_r (.clk(clk), .rst(rst), .d(clearing_d), .q(clearing_q), .mismatch(control_mismatch[1]));
    tmr_reg #(.W(1), .RESET(1'b1)) zeroing_r (.clk(clk), .rst(rst), .d(zeroing_d), .q(zeroing_q), .mismatch(control_mismatch[2]));

    // the RAM ports take copy 0. a word read in cycle t is written in cycle t + LATENCY,
    // and the write address is derived from the slot rather than carried along.
    wire [5:0] read_slot = slot_q[5:0];
    wire [5:0] write_slot = read_slot >= LATENCY ? read_slot - LATENCY : read_slot + (WORDS - LATENCY);
    wire       zero_word = zeroing_q[0];

    // pending state of the three counters of the word, gathered in two registered steps.
    // a flop with its synchronous reset on the unselected line is the AND of a wide AND-OR
    // multiplexer, so only the OR trees take LUTs.
    reg [COUNTERS*BITS-1:0] taken;
    reg [1:0] group_select;
    generate
        for (i = 0; i < COUNTERS; i = i + 1) begin : take
            localparam integer LINE = (i % WORDS) % 16;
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
                localparam FIRST = j * WORDS + 16 * h;
                localparam SIZE = h < 2 ? 16 : WORDS - 32;
                wire [SIZE*BITS-1:0] members = taken[FIRST*BITS +: SIZE*BITS];
                reg  [BITS-1:0] merged;
                integer m;
                always @* begin
                    merged = {BITS{1'b0}};
                    for (m = 0; m < SIZE; m = m + 1) merged = merged | members[m*BITS +: BITS];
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

    ecc_ram_2c #(.K(96), .AW(6), .DEPTH(WORDS), .WRITE_BACK(0), .OUTPUT_REGISTER(1)) ram (
        .write_clk(clk), .write_enable(1'b1), .write_address(write_slot), .write_code(write_code),
        .read_clk(clk), .read_rst(rst | zeroing_q), .read_enable(1'b1), .read_address(read_slot),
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
            wire             carry = low < stored[BITS-1:0];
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
    reg       index_hit;
    reg [7:0] index;
    always @(posedge clk) begin
        index_hit <= 1'b0;
        index <= 8'd0;
        if (read_address[15:7] == 9'h002 && (read_address[3:0] <= 4'd6 || read_address[3:0] == 4'd8)) begin
            index_hit <= 1'b1;
            index <= {2'b00, read_address[6:4], read_address[3] ? 3'd7 : read_address[2:0]};
        end
        if (read_address[15:3] == 13'h0030) begin
            index_hit <= 1'b1;
            index <= {5'b01000, read_address[2:0]};
        end
        if (read_address[15:4] == 12'h019 && read_address[3:0] <= 4'd12) begin
            index_hit <= 1'b1;
            index <= 8'd72 + {4'd0, read_address[3:0]};
        end
        if (read_address[15:4] == 12'h01A && read_address[3:0] <= 4'd2) begin
            index_hit <= 1'b1;
            index <= 8'd85 + {6'd0, read_address[1:0]};
        end
        if (read_address[15:4] == 12'h01B && !read_address[2]) begin
            index_hit <= 1'b1;
            index <= {5'b01011, read_address[3], read_address[1:0]};
        end
        if (read_address[15:5] == 11'h010 && read_address[4:0] <= 5'd29) begin
            index_hit <= 1'b1;
            index <= 8'd96 + {3'd0, read_address[4:0]};
        end
        if (read_address[15:4] == 12'h024 && read_address[3:0] <= 4'd14) begin
            index_hit <= 1'b1;
            index <= 8'd126 + {4'd0, read_address[3:0]};
        end
    end

    reg [1:0] target_lane;
    reg [5:0] target_word;
    always @(posedge clk) begin
        read_hit <= index_hit;
        target_lane <= index >= 8'd94 ? 2'd2 : index >= 8'd47 ? 2'd1 : 2'd0;
        target_word <= index >= 8'd94 ? index[5:0] - 6'd30 : index >= 8'd47 ? index[5:0] - 6'd47 : index[5:0];
    end

    // the counter's events, three cycles late, selected like the pending states
    reg [COUNTERS-1:0] event_taken;
    reg [1:0]          event_late;
    wire [8:0]         event_group;
    generate
        for (i = 0; i < COUNTERS; i = i + 1) begin : event_take
            localparam integer LINE = i % 16;
            always @(posedge clk)
                if (index[3:0] != LINE[3:0]) event_taken[i] <= 1'b0;
                else event_taken[i] <= events[i];
        end
        for (h = 0; h < 9; h = h + 1) begin : event_or
            localparam integer FIRST = 16 * h;
            localparam integer SIZE = h < 8 ? 16 : COUNTERS - 128;
            localparam [3:0] GROUP = h;
            assign event_group[h] = index[7:4] == GROUP && |event_taken[FIRST +: SIZE];
        end
    endgenerate
    always @(posedge clk) event_late <= {event_late[0], |event_group};
    wire event_now = event_late[1];
    reg  event_before;
    always @(posedge clk) event_before <= event_now;

    // a load takes the count as of the capture, four cycles back, and the two events since
    wire load = read_hit && write_slot == target_word;
    reg  [31:0] tracker;
    wire [31:0] base = !load ? tracker : target_lane == 2'd2 ? count_word[95:64] :
                       target_lane == 2'd1 ? count_word[63:32] : count_word[31:0];
    wire [1:0]  step = load ? {1'b0, event_now} + {1'b0, event_before} : {1'b0, event_now};
    always @(posedge clk)
        if (rst[0]) tracker <= 32'd0;
        else tracker <= base + {30'd0, step};
    assign read_value = tracker;

    always @(posedge clk) begin
        ecc_corrected <= corrected_event;
        ecc_uncorrectable <= uncorrectable_event;
    end

    reg control_disagree;
    always @(posedge clk) control_disagree <= |control_mismatch;
    assign mismatch = control_disagree;

endmodule
