module egress_transmit (
    input  wire          tx_clk,
    input  wire [2:0]    tx_rst_por,
    input  wire [2:0]    tx_rst,
    input  wire [8:0]    commit_gray,
    input  wire [71:0]   ring,
    output wire [8:0]    release_gray,
    output reg           read_enable,
    output reg  [8:0]    read_address,
    input  wire [143:0]  read_code,
    input  wire          read_uncorrectable,
    output reg  [7:0]    tx_data,
    output reg           tx_enable,
    output reg           tx_error,
    output wire [2:0]    frame_sent,
    output wire [2:0]    frame_cut,
    output wire [2:0]    frame_inverted,
    output reg           header_corrected,
    output reg           header_uncorrectable,
    output wire          mismatch
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] PREAMBLE = 3'd1;
    localparam [2:0] DATA = 3'd2;
    localparam [2:0] FCS = 3'd3;
    localparam [2:0] GAP = 3'd4;

    localparam [2:0] NONE = 3'd0;
    localparam [2:0] WAIT = 3'd1;
    localparam [2:0] CAPTURED = 3'd2;
    localparam [2:0] CHECKED = 3'd3;
    localparam [2:0] DECODED = 3'd4;
    localparam [2:0] READY = 3'd5;

    // a read returns four cycles after its issue: request register, memory,
    // output register and decoder
    localparam RL = 4;

    // position {fetch_offset, frame_start, release}, kept over a tx_clk reset; a frame
    // takes at most 127 words, so the offset of the next read fits in 7 bits
    localparam PW = 19;
    wire [3*PW-1:0] position_q;
    wire [3*PW-1:0] position_d;

    // frame state {at_end, has_words, has_stored, data_flight, header_flight, next_valid,
    // header, error, cut, last_word, pad, remaining, count, state}; the count is the
    // byte of the word in the data bytes
    localparam FW = 48;
    wire [3*FW-1:0] frame_q;
    wire [3*FW-1:0] frame_d;

    // a reset leaves the mac in the gap, so a cut frame is followed by a full gap
    localparam [FW-1:0] FRAME_RESET = {{(FW - 3){1'b0}}, GAP};

    // Beats of the frame at the head, taken from the ring while the frame is
    // committed. An entry that the core may be writing is never sampled, so the
    // copies cannot catch different values. The value is a cycle late after a
    // release, long before its next use.
    wire [17:0] span_q;
    wire [17:0] span_d;

    wire [8:0] committed_gray;
    wire [8:0] committed_q;
    wire [8:0] committed_d;
    wire [3:0] copy_mismatch;

    tmr_sync #(.W(3)) commit_sync (.clk(tx_clk), .rst(tx_rst_por), .d(commit_gray), .q(committed_gray));

    function [5:0] entry_at;
        input [23:0] entries;
        input [1:0]  index;
        case (index)
            2'd0: entry_at = entries[5:0];
            2'd1: entry_at = entries[11:6];
            2'd2: entry_at = entries[17:12];
            default: entry_at = entries[23:18];
        endcase
    endfunction

    // Short sums are written out as gates so that synthesis maps them to LUTs. A
    // carry chain costs its cells plus about five more to enter and leave the
    // chain, which is more than the LUTs of a short sum or of a step by a constant.
    function [10:0] add;
        input [10:0] a;
        input [10:0] b;
        input        carry;
        integer i;
        reg c;
        begin
            c = carry;
            for (i = 0; i < 11; i = i + 1) begin
                add[i] = a[i] ^ b[i] ^ c;
                c = (a[i] & b[i]) | (c & (a[i] ^ b[i]));
            end
        end
    endfunction

    // what a byte entering the low end of the FCS adds to it after eight shifts
    function [31:0] crc_table;
        input [7:0] data;
        integer i;
        reg [31:0] value;
        begin
            value = {24'd0, data};
            for (i = 0; i < 8; i = i + 1)
                value = value[0] ? (value >> 1) ^ 32'hedb88320 : value >> 1;
            crc_table = value;
        end
    endfunction

    // header fields, and the frame parameters derived from them in two steps,
    // loaded once per frame into the three copies
    reg  [5:0]  frame_beats;
    reg  [10:0] head_length;
    reg  [1:0]  head_kind;
    reg         head_flag;
    reg         head_bad;
    reg  [6:0]  head_beats;
    reg  [10:0] check_length;
    reg         check_cut;
    reg         check_error;
    reg         param_stored;
    reg  [5:0]  param_pad;
    reg  [10:0] param_last;
    reg  [6:0]  param_last_word;
    reg         param_more;
    reg         param_cut;
    reg         param_error;

    // frame bytes with a parity bit per byte, so that an upset between the ram
    // decoder and the pins turns into an inverted FCS rather than a good one
    reg  [127:0] next_data;
    reg  [15:0]  next_parity;
    reg  [127:0] current_data;
    reg  [15:0]  current_parity;
    reg  [31:0]  crc;

    wire [7:0] stored_raw = current_data[7:0];
    wire       parity_bad = ^{stored_raw, current_parity[0]};

    wire [2:0] issue;
    wire [2:0] header_return;
    wire [2:0] data_return;
    wire [2:0] load_word;
    wire [2:0] capture;
    wire [2:0] stored;
    wire [5:0] beats0;
    wire [7:0] out_byte;
    wire [7:0] crc_in;

    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : copy
            wire [2:0]    release_count = position_q[c*PW +: 3];
            wire [8:0]    frame_start = position_q[c*PW + 3 +: 9];
            wire [6:0]    fetch_offset = position_q[c*PW + 12 +: 7];

            wire [2:0]    state = frame_q[c*FW +: 3];
            wire [3:0]    count = frame_q[c*FW + 3 +: 4];
            wire [10:0]   remaining = frame_q[c*FW + 7 +: 11];
            wire [5:0]    pad = frame_q[c*FW + 18 +: 6];
            wire [6:0]    last_word = frame_q[c*FW + 24 +: 7];
            wire          cut = frame_q[c*FW + 31];
            wire          error = frame_q[c*FW + 32];
            wire [2:0]    header = frame_q[c*FW + 33 +: 3];
            wire          next_valid = frame_q[c*FW + 36];
            wire [RL-1:0] header_flight = frame_q[c*FW + 37 +: RL];
            wire [RL-1:0] data_flight = frame_q[c*FW + 37 + RL +: RL];
            wire          has_stored = frame_q[c*FW + 37 + 2*RL];
            wire          has_words = frame_q[c*FW + 38 + 2*RL];
            wire          at_end = frame_q[c*FW + 39 + 2*RL];

            wire [2:0]    gray = committed_gray[c*3 +: 3];
            wire          available = committed_q[c*3 +: 3] != release_count;
            wire [5:0]    beats = span_q[c*6 +: 6];

            // short sums, each taking the low bits of add()
            wire [8:0]    frame_end;
            wire [6:0]    fetch_step;
            wire [3:0]    count_step;
            wire [10:0]   remaining_less;
            wire [2:0]    release_step;
            /* verilator lint_off WIDTHEXPAND */
            /* verilator lint_off WIDTHTRUNC */
            assign count_step = add(count, 4'd0, 1'b1);
            assign release_step = add(release_count, 3'd0, 1'b1);
            assign fetch_step = add(fetch_offset, 7'd0, 1'b1);
            // the bytes left step down only while data is sent, so the sum is their next value
            assign remaining_less = add(remaining, {11{state == DATA}}, 1'b0);
            /* verilator lint_on WIDTHTRUNC */
            /* verilator lint_on WIDTHEXPAND */

            // the frame start steps on a carry chain, because the release decision
            // ahead of it leaves no time for a ripple through LUTs at tx_clk
            assign frame_end = frame_start + {2'd0, beats, 1'b1};

            wire          sending = state == PREAMBLE || state == DATA;
            wire          between = state == IDLE || state == GAP;
            wire          quiet = header_flight == {RL{1'b0}} && data_flight == {RL{1'b0}};

            // The first data word is fetched right behind the header, before
            // its length is known, because every frame has at least two words.
            wire          issue_header = available && header == NONE && quiet && between;
            wire          issue_data = (header == WAIT || header == READY) && has_words &&
                                       !next_valid && data_flight == {RL{1'b0}};
            wire          start = header == READY && next_valid;
            wire          data_end = state == DATA && at_end;
            // a reset in the last byte time sends the error byte there, so the frame is cut
            wire          frame_done = !tx_rst[c] && ((data_end && !cut) || (state == FCS && count == 4'd3));
            wire          step = data_end || (tx_rst[c] && sending);

            reg  [2:0]    next_release;
            reg  [8:0]    next_frame_start;
            reg  [6:0]    next_fetch_offset;
            reg  [2:0]    next_state;
            reg  [3:0]    next_count;
            reg  [10:0]   next_remaining;
            reg  [5:0]    next_pad;
            reg  [6:0]    next_last_word;
            reg           next_cut, next_error, next_valid_d, next_has_stored, next_has_words, next_at_end;
            reg  [2:0]    next_header;
            (* keep *) reg [2:0] release_flop;

            assign issue[c] = issue_header || issue_data;
            assign header_return[c] = header_flight[RL-1];
            assign data_return[c] = data_flight[RL-1];
            assign capture[c] = header == WAIT && header_return[c];
            assign load_word[c] = next_valid && ((state == PREAMBLE && count == 4'd7) ||
                                                 (state == DATA && count == 4'd15));
            assign stored[c] = has_stored;

            always @* begin
                next_release = release_count;
                next_frame_start = frame_start;
                next_fetch_offset = fetch_offset;
                next_state = state;
                next_count = count_step;
                next_remaining = remaining_less;
                next_pad = pad;
                next_last_word = last_word;
                next_cut = cut;
                next_error = error;
                next_header = header;
                next_valid_d = next_valid;
                next_has_stored = has_stored;
                next_has_words = has_words;
                next_at_end = at_end;

                // fetch
                if (issue[c]) next_fetch_offset = fetch_step;
                if (issue_header) begin
                    next_header = WAIT;
                    next_has_words = 1'b1;
                end
                // The last word's offset is loaded with the frame parameters. The first
                // data word is fetched before them and is the last one fetched until then.
                if (issue_data) next_has_words = header == READY && fetch_offset != last_word;
                if (capture[c]) next_header = CAPTURED;
                if (header == CAPTURED) next_header = CHECKED;
                if (header == CHECKED) next_header = DECODED;
                if (header == DECODED && between) begin
                    next_header = READY;
                    next_cut = param_cut;
                    next_error = param_error || error;
                    next_remaining = param_last;
                    next_pad = param_pad;
                    next_has_stored = param_stored;
                    // only the header and at most the first data word have been fetched
                    next_last_word = param_last_word;
                    next_has_words = param_more || fetch_offset[0];
                    next_at_end = 1'b0;
                end
                if (data_return[c]) begin
                    next_valid_d = 1'b1;
                    next_error = next_error || read_uncorrectable;
                end
                if (load_word[c]) next_valid_d = 1'b0;

                // transmit
                case (state)
                    IDLE:
                        if (start) begin
                            next_state = PREAMBLE;
                            next_count = 4'd0;
                        end
                    PREAMBLE:
                        if (count == 4'd7) begin
                            next_state = DATA;
                            next_count = 4'd0;
                        end
                    DATA: begin
                        next_at_end = remaining == 11'd1;
                        // the stored bytes run out where the bytes left equal the pad bytes
                        if (stored[c]) next_has_stored = remaining != {5'd0, pad};
                        if (stored[c] && parity_bad) next_error = 1'b1;
                        if (data_end) begin
                            next_state = cut ? FCS : GAP;
                            next_count = 4'd0;
                        end
                    end
                    FCS:
                        if (count == 4'd3) begin
                            next_state = GAP;
                            next_count = 4'd0;
                        end
                    default:
                        if (count == 4'd11) begin
                            next_state = start ? PREAMBLE : IDLE;
                            next_count = 4'd0;
                        end
                endcase

                // release the frame once its last stored byte is out, or when a reset cuts it
                if (step) begin
                    next_release = release_step;
                    next_frame_start = frame_end;
                    next_fetch_offset = 7'd0;
                    next_header = NONE;
                    next_valid_d = 1'b0;
                    next_has_words = 1'b0;
                end
                if (frame_done) next_error = 1'b0;
                if (tx_rst[c]) next_fetch_offset = 7'd0;
            end

            assign position_d[c*PW +: PW] = {next_fetch_offset, next_frame_start, next_release};
            assign committed_d[c*3 +: 3] = {gray[2], ^gray[2:1], ^gray[2:0]};
            assign span_d[c*6 +: 6] = available ? entry_at(ring[c*24 +: 24], release_count[1:0]) : beats;
            assign frame_d[c*FW +: FW] = {next_at_end, next_has_words, next_has_stored, data_flight[RL-2:0], issue_data, header_flight[RL-2:0], issue_header,
                                          next_valid_d, next_header, next_error, next_cut,
                                          next_last_word, next_pad, next_remaining, next_count, next_state};

            assign frame_sent[c] = frame_done;
            assign frame_cut[c] = frame_done && cut;
            assign frame_inverted[c] = frame_done && error;

            always @(posedge tx_clk)
                release_flop <= tx_rst_por[c] ? 3'd0 : next_release ^ (next_release >> 1);
            assign release_gray[c*3 +: 3] = release_flop;

            if (c == 0) begin : port
                assign beats0 = beats;

                // a data byte is the FCS table input undone, and an FCS byte is the low
                // byte of the FCS, whose table input is zero
                wire flip = state == DATA ? error && !cut && remaining < 11'd4 : !error;
                assign out_byte = state == PREAMBLE ? {count == 4'd7, 7'h55} :
                                  state == DATA || state == FCS ? crc_in ^ crc[7:0] ^ {8{flip}} : 8'd0;
            end
        end
    endgenerate

    tmr_reg #(.W(PW)) position_r (.clk(tx_clk), .rst(tx_rst_por), .d(position_d), .q(position_q), .mismatch(copy_mismatch[0]));
    tmr_reg #(.W(FW), .RESET(FRAME_RESET)) frame_r (.clk(tx_clk), .rst(tx_rst), .d(frame_d), .q(frame_q), .mismatch(copy_mismatch[1]));
    tmr_reg #(.W(6)) span_r (.clk(tx_clk), .rst(tx_rst_por), .d(span_d), .q(span_q), .mismatch(copy_mismatch[2]));
    tmr_reg #(.W(3)) committed_r (.clk(tx_clk), .rst(tx_rst_por), .d(committed_d), .q(committed_q), .mismatch(copy_mismatch[3]));
    assign mismatch = |copy_mismatch;

    wire tx_rst_voted = (tx_rst[0] & tx_rst[1]) | (tx_rst[0] & tx_rst[2]) | (tx_rst[1] & tx_rst[2]);

    // read requests leave from a register so that the memory address is a flop
    always @(posedge tx_clk) begin
        read_enable <= issue[0] && !tx_rst_voted;
        read_address <= position_q[3 +: 9] + {2'd0, position_q[12 +: 7]};
    end

    // header word: the output queue entry codeword in bits [35:0], the frame error in bit 36
    /* verilator lint_off UNUSEDSIGNAL */
    wire [35:0] entry_corrected;
    wire [28:0] entry;
    wire [11:0] entry_rounded = {1'b0, entry[22:12]} + 12'd31;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        entry_single, entry_double;
    secded_dec #(.K(29)) entry_dec (
        .code(read_code[35:0]), .corrected(entry_corrected), .data(entry),
        .single(entry_single), .double(entry_double)
    );

    // frame parameters, checked against the beats that the ring gives for the frame
    wire        mismatched = head_length == 11'd0 || head_beats != {1'b0, frame_beats};
    wire        bad = head_bad || head_kind == 2'd0 || mismatched;
    wire        short = check_length < (check_cut ? 11'd60 : 11'd64);
    wire [10:0] length_last = add(check_length, 11'h7ff, 1'b0);

    wire [2:0]  state0 = frame_q[2:0];
    wire [2:0]  header0 = frame_q[33 +: 3];

    // the low byte of the FCS enters its table only while data is sent, so the same
    // step shifts the FCS out
    assign crc_in = (crc[7:0] ^ (stored[0] ? stored_raw : 8'd0)) & {8{state0 == DATA}};

    integer k;
    always @(posedge tx_clk) begin
        header_corrected <= capture[0] && !read_uncorrectable && entry_single;
        header_uncorrectable <= capture[0] && !read_uncorrectable && entry_double;
        if (capture[0]) begin
            frame_beats <= beats0;
            head_length <= entry[22:12];
            head_kind <= entry[24:23];
            head_flag <= entry[25] | read_code[36];
            head_bad <= read_uncorrectable | entry_double;
            head_beats <= entry_rounded[11:5];
        end
        if (header0 == CAPTURED) begin
            check_length <= bad ? {frame_beats, 5'd0} : head_length;
            check_cut <= !bad && head_kind == 2'd2;
            check_error <= bad || head_flag;
        end
        if (header0 == CHECKED) begin
            param_stored <= check_length != 11'd0;
            param_pad <= short ? (check_cut ? 6'd60 : 6'd0) - check_length[5:0] : 6'd0;
            param_last <= short ? (check_cut ? 11'd59 : 11'd63) : length_last;
            param_last_word <= check_length[10:4] + {6'd0, check_length[3:0] != 4'd0};
            param_more <= check_length > 11'd16;
            param_cut <= check_cut;
            param_error <= check_error || (short && !check_cut);
        end

        if (data_return[0]) begin
            next_data <= {read_code[135:72], read_code[63:0]};
            for (k = 0; k < 8; k = k + 1) begin
                next_parity[k] <= ^read_code[8*k +: 8];
                next_parity[8 + k] <= ^read_code[72 + 8*k +: 8];
            end
        end

        if (load_word[0]) begin
            current_data <= next_data;
            current_parity <= next_parity;
        end else if (state0 == DATA) begin
            current_data <= {8'd0, current_data[127:8]};
            current_parity <= {1'b0, current_parity[15:1]};
        end

        // the new FCS is data like the frame bytes, and an upset in it makes
        // the frame arrive with a bad FCS
        if (state0 == PREAMBLE) crc <= 32'hffffffff;
        else if (state0 == DATA || state0 == FCS) crc <= (crc >> 8) ^ crc_table(crc_in);
    end

    // pins: a reset in mid-frame sends one cycle of TX_ER before TX_EN falls
    wire on_wire = state0 == PREAMBLE || state0 == DATA || state0 == FCS;
    always @(posedge tx_clk) begin
        tx_enable <= on_wire;
        tx_error <= tx_rst_voted && on_wire;
        tx_data <= tx_rst_voted ? 8'd0 : out_byte;
    end

endmodule
