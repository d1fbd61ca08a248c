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
    output reg  [31:0]   read_value,

    output reg           ecc_corrected,
    output reg           ecc_uncorrectable,
    output wire          mismatch
);

    // each counter keeps its low bits in a free-running triplicated count, and its RAM
    // word holds the whole count as of the last fold. a fold adds the carry out of the
    // low bits, which is exact while fewer than 32 events arrive between two folds of a
    // word. a word is folded every 26 cycles.
    localparam COUNTERS = 141;
    localparam BITS = 5;
    localparam SLOTS = 24;
    localparam ROUND = 26;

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

    // low bits
    wire [COUNTERS*BITS-1:0] low_bits;
    wire [COUNTERS-1:0]      low_mismatch;
    genvar i, c;
    generate
        for (i = 0; i < COUNTERS; i = i + 1) begin : counter
            wire [3*BITS-1:0] count_q;
            wire [3*BITS-1:0] count_d;
            for (c = 0; c < 3; c = c + 1) begin : copy
                assign count_d[c*BITS +: BITS] = count_q[c*BITS +: BITS] + {{(BITS-1){1'b0}}, events[i]};
            end
            tmr_reg #(.W(BITS)) count_r (.clk(clk), .rst(rst), .d(count_d), .q(count_q), .mismatch(low_mismatch[i]));
            assign low_bits[i*BITS +: BITS] = count_q[0 +: BITS];
        end
    endgenerate

    // host address to counter and RAM location, refreshed every cycle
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

    // low bits of the counter being read, selected in two registered steps
    wire [144*BITS-1:0] low_padded_bits = {{(3*BITS){1'b0}}, low_bits};
    reg  [9*BITS-1:0]   group_low;
    generate
        for (n = 0; n < 9; n = n + 1) begin : group
            wire [16*BITS-1:0] members = low_padded_bits[16*n*BITS +: 16*BITS];
            always @(posedge clk) group_low[n*BITS +: BITS] <= members[index[3:0]*BITS +: BITS];
        end
    endgenerate

    wire [6:0] host_word = index[7:1];
    reg  [1:0] host_bank;
    reg  [4:0] host_slot;
    reg        host_half;
    reg  [BITS-1:0] host_low;
    always @(posedge clk) begin
        read_hit <= index_hit;
        host_half <= index[0];
        host_low <= group_low[index[7:4]*BITS +: BITS];
        if (host_word >= 7'd48) begin
            host_bank <= 2'd2;
            host_slot <= host_word[4:0] - 5'd16;
        end else if (host_word >= 7'd24) begin
            host_bank <= 2'd1;
            host_slot <= host_word[4:0] - 5'd24;
        end else begin
            host_bank <= 2'd0;
            host_slot <= host_word[4:0];
        end
    end

    // round robin after a clearing pass over all 32 words. slot 24 rewrites one of the
    // unused words 24 to 31 with zero, so that a double upset there is counted once and
    // not on every scrub pass. slot 25 leaves the read port to the scrub.
    wire [14:0] slot_q, slot_d;
    wire [2:0]  clearing_q, clearing_d;
    wire [8:0]  spare_q, spare_d;
    wire [20:0] issue_d;
    generate
        for (c = 0; c < 3; c = c + 1) begin : sequencer
            wire [4:0] slot = slot_q[5*c +: 5];
            wire       clearing = clearing_q[c];
            wire       last = clearing ? slot == 5'd31 : slot == ROUND - 1;
            wire       spare = !clearing && slot == SLOTS;
            assign slot_d[5*c +: 5] = last ? 5'd0 : slot + 5'd1;
            assign clearing_d[c] = clearing && !last;
            assign spare_d[3*c +: 3] = spare_q[3*c +: 3] + {2'b00, spare};
            assign issue_d[7*c +: 7] = {clearing || spare, spare ? {2'b11, spare_q[3*c +: 3]} : slot,
                                        clearing || slot <= SLOTS};
        end
    endgenerate

    // pipeline stages {clear, slot, valid}: issue, two RAM read stages in which the low
    // bits are taken, count, encode, write
    wire [20:0] first_q, second_q;
    wire [98:0] low_d;
    // the RAM ports and the adders take copy 0, the other copies only keep the state
    /* verilator lint_off UNUSEDSIGNAL */
    wire [20:0] count_stage_q, encode_stage_q, write_q;
    wire [98:0] low_q;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [9:0]  control_mismatch;
    tmr_reg #(.W(5)) slot_r (.clk(clk), .rst(rst), .d(slot_d), .q(slot_q), .mismatch(control_mismatch[0]));
    tmr_reg #(.W(1), .RESET(1'b1)) clearing_r (.clk(clk), .rst(rst), .d(clearing_d), .q(clearing_q), .mismatch(control_mismatch[1]));
    tmr_reg #(.W(3)) spare_r (.clk(clk), .rst(rst), .d(spare_d), .q(spare_q), .mismatch(control_mismatch[2]));
    tmr_reg #(.W(7)) first_r (.clk(clk), .rst(rst), .d(issue_d), .q(first_q), .mismatch(control_mismatch[3]));
    tmr_reg #(.W(7)) second_r (.clk(clk), .rst(rst), .d(first_q), .q(second_q), .mismatch(control_mismatch[4]));
    tmr_reg #(.W(7)) count_stage_r (.clk(clk), .rst(rst), .d(second_q), .q(count_stage_q), .mismatch(control_mismatch[5]));
    tmr_reg #(.W(7)) encode_stage_r (.clk(clk), .rst(rst), .d(count_stage_q), .q(encode_stage_q), .mismatch(control_mismatch[6]));
    tmr_reg #(.W(7)) write_r (.clk(clk), .rst(rst), .d(encode_stage_q), .q(write_q), .mismatch(control_mismatch[7]));
    tmr_reg #(.W(33)) low_r (.clk(clk), .rst(rst), .d(low_d), .q(low_q), .mismatch(control_mismatch[8]));

    wire       issue_valid = issue_d[0];
    wire       issue_clear = issue_d[6];
    wire [4:0] issue_slot = issue_d[5:1];
    wire [2:0] first_member = first_q[3:1];
    wire [1:0] second_group = second_q[5:4];
    wire [4:0] encode_slot = encode_stage_q[5:1];
    wire       write_valid = write_q[0];
    wire [4:0] write_slot = write_q[5:1];

    wire [191:0] bank_word;
    wire [2:0]   bank_corrected;
    wire [2:0]   bank_uncorrectable;
    wire [2:0]   ram_mismatch;
    genvar b, s;
    generate
        for (b = 0; b < 3; b = b + 1) begin : bank
            wire [32*BITS-1:0] even_bits;
            wire [32*BITS-1:0] odd_bits;
            for (s = 0; s < 32; s = s + 1) begin : word
                if (s < SLOTS && 48*b + 2*s < COUNTERS) begin : even
                    assign even_bits[s*BITS +: BITS] = low_bits[(48*b + 2*s)*BITS +: BITS];
                end else begin : even_none
                    assign even_bits[s*BITS +: BITS] = {BITS{1'b0}};
                end
                if (s < SLOTS && 48*b + 2*s + 1 < COUNTERS) begin : odd
                    assign odd_bits[s*BITS +: BITS] = low_bits[(48*b + 2*s + 1)*BITS +: BITS];
                end else begin : odd_none
                    assign odd_bits[s*BITS +: BITS] = {BITS{1'b0}};
                end
            end

            // low bits, taken in two steps of eight words and then four, the first of them
            // in a plain register
            reg [8*BITS-1:0] group_bits;
            for (s = 0; s < 4; s = s + 1) begin : group
                wire [8*BITS-1:0] even_group = even_bits[8*s*BITS +: 8*BITS];
                wire [8*BITS-1:0] odd_group = odd_bits[8*s*BITS +: 8*BITS];
                always @(posedge clk)
                    group_bits[2*s*BITS +: 2*BITS] <= {odd_group[first_member*BITS +: BITS],
                                                       even_group[first_member*BITS +: BITS]};
            end
            wire [2*BITS-1:0] taken = group_bits[second_group*2*BITS +: 2*BITS];
            for (c = 0; c < 3; c = c + 1) begin : copy
                assign low_d[33*c + 11*b +: 11] = {second_q[7*c + 6], taken};
            end

            /* verilator lint_off UNUSEDSIGNAL */
            wire [71:0] read_code;
            wire        read_valid, read_uncorrectable;
            /* verilator lint_on UNUSEDSIGNAL */
            reg  [71:0] write_code;
            wire        corrected_event, uncorrectable_event;

            // the RAM is held in reset through the clearing pass so that neither the scrub
            // nor the event outputs look at words that were never written
            ecc_ram #(.K(64), .AW(5), .OUTPUT_REGISTER(1)) ram (
                .clk(clk), .rst(rst | clearing_q),
                .write_enable(write_valid), .write_address(write_slot), .write_code(write_code),
                .read_enable(issue_valid && !issue_clear), .read_address(issue_slot),
                .read_valid(read_valid), .read_code(read_code), .read_uncorrectable(read_uncorrectable),
                .corrected_event(corrected_event), .uncorrectable_event(uncorrectable_event),
                .mismatch(ram_mismatch[b])
            );

            // the new count takes the live low bits and carries into the stored upper bits.
            // the increment is formed from the RAM word alone to keep the carry off the chain.
            wire [63:0]      stored = read_code[63:0];
            wire             clear_word = low_q[11*b + 10];
            wire [BITS-1:0]  even_low = low_q[11*b +: BITS];
            wire [BITS-1:0]  odd_low = low_q[11*b + BITS +: BITS];
            wire [31-BITS:0] even_upper = stored[31:BITS];
            wire [31-BITS:0] odd_upper = stored[63:32+BITS];
            wire [31-BITS:0] even_upper_next = even_upper + 1'b1;
            wire [31-BITS:0] odd_upper_next = odd_upper + 1'b1;
            wire even_carry = even_low < stored[BITS-1:0];
            wire odd_carry = odd_low < stored[32 +: BITS];
            wire [31:0] even_count = {clear_word ? {(32-BITS){1'b0}} : even_carry ? even_upper_next : even_upper, even_low};
            wire [31:0] odd_count = {clear_word ? {(32-BITS){1'b0}} : odd_carry ? odd_upper_next : odd_upper, odd_low};
            // the encoder has a stage of its own, so the count word waits a cycle in a plain
            // register. an upset there or in read_code is not corrected.
            reg  [63:0] count_word;
            wire [71:0] code;
            always @(posedge clk) count_word <= {odd_count, even_count};
            secded_enc #(.K(64)) encoder (.data(count_word), .code(code));
            always @(posedge clk) write_code <= code;

            assign bank_word[64*b +: 64] = count_word;
            assign bank_corrected[b] = corrected_event;
            assign bank_uncorrectable[b] = uncorrectable_event;
        end
    endgenerate

    // a host read takes the fold of its word as it passes, plus the low bits of the last
    // cycle before the SCK edge that samples it, so the value is exact. the copy is at
    // most one round old and follows a new address within 31 cycles, well inside a byte
    // at 10 MHz.
    wire [63:0] passing = bank_word[64*host_bank +: 64];
    wire [31:0] passing_count = host_half ? passing[63:32] : passing[31:0];
    wire [95:0] seen_q, seen_d;
    generate
        for (c = 0; c < 3; c = c + 1) begin : seen
            wire take = encode_stage_q[7*c] && encode_slot == host_slot;
            assign seen_d[32*c +: 32] = take ? passing_count : seen_q[32*c +: 32];
        end
    endgenerate
    tmr_reg #(.W(32)) seen_r (.clk(clk), .rst(rst), .d(seen_d), .q(seen_q), .mismatch(control_mismatch[9]));

    wire [31:0] seen_count = seen_q[31:0];
    wire [31-BITS:0] seen_upper_next = seen_count[31:BITS] + 1'b1;
    always @(posedge clk)
        read_value <= {host_low < seen_count[BITS-1:0] ? seen_upper_next : seen_count[31:BITS], host_low};

    always @(posedge clk) begin
        ecc_corrected <= |bank_corrected;
        ecc_uncorrectable <= |bank_uncorrectable;
    end

    // disagreements, gathered in registered groups to keep the tree short
    wire [143:0] low_padded = {3'b000, low_mismatch};
    reg  [8:0]   counter_disagree;
    reg          control_disagree;
    integer      g;
    always @(posedge clk) begin
        for (g = 0; g < 9; g = g + 1) counter_disagree[g] <= |low_padded[16*g +: 16];
        control_disagree <= |control_mismatch || |ram_mismatch;
    end
    assign mismatch = |counter_disagree || control_disagree;

endmodule
