module egress_write (
    input  wire          core_clk,
    input  wire [2:0]    core_rst_por,
    input  wire [2:0]    core_rst,
    input  wire          beat_valid,
    input  wire [287:0]  beat_code,
    input  wire [35:0]   beat_info,
    input  wire          beat_first,
    input  wire          beat_last,
    input  wire          beat_error,
    output wire          beat_ready,
    output wire          write_enable,
    output wire [8:0]    write_address,
    output wire [143:0]  write_code,
    output wire [8:0]    commit_gray,
    output wire [71:0]   ring,
    input  wire [8:0]    release_gray,
    output wire          mismatch
);

    // a frame of 1,540 bytes is 49 beats, 99 words with its header
    localparam [5:0] MAX_BEATS = 6'd49;
    localparam [9:0] MAX_OCCUPANCY = 10'd413;

    // what the write port does in a cycle
    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] LOW_HALF = 2'd1;
    localparam [1:0] HIGH_HALF = 2'd2;
    localparam [1:0] COMMIT = 2'd3;

    // A beat is taken in one cycle and placed in the next, and its two words are
    // written in the two cycles after that. The next beat is taken while the
    // first word is written, so the port writes a word in every cycle.
    // frame state {full, took_error, took_last, took_first, took, ready, slot,
    // error, beats, closing, in_frame, port}; slot is the next word to write
    localparam CW = 26;
    localparam READY_BIT = 20;
    localparam ERROR_BIT = 10;
    wire [3*CW-1:0] control_q;
    wire [3*CW-1:0] control_d;

    // crossing state {boundary, applied, frame_start, commit}
    localparam PW = 26;
    wire [3*PW-1:0] pointer_q;
    wire [3*PW-1:0] pointer_d;

    // beats of each of the last four committed frames
    wire [71:0] ring_d;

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

    wire [8:0] released_gray;
    wire [2:0] copy_mismatch;

    tmr_sync #(.W(3)) release_sync (.clk(core_clk), .rst(core_rst_por), .d(release_gray), .q(released_gray));

    wire [2:0] ready;
    wire [2:0] accept;
    wire [2:0] place;

    wire core_rst_voted = (core_rst[0] & core_rst[1]) | (core_rst[0] & core_rst[2]) | (core_rst[1] & core_rst[2]);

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

    // constant compare written out as gates, so that it stays off a carry chain
    function at_most;
        input [9:0] value;
        input [9:0] limit;
        integer i;
        begin
            at_most = 1'b1;
            for (i = 0; i < 10; i = i + 1)
                at_most = (~value[i] & limit[i]) | (~(value[i] ^ limit[i]) & at_most);
        end
    endfunction

    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : copy
            wire [1:0]  port = control_q[c*CW +: 2];
            wire        in_frame = control_q[c*CW + 2];
            wire        closing = control_q[c*CW + 3];
            wire [5:0]  beats = control_q[c*CW + 4 +: 6];
            wire        error = control_q[c*CW + ERROR_BIT];
            wire [8:0]  slot = control_q[c*CW + 11 +: 9];
            wire        ready_q = control_q[c*CW + READY_BIT];
            wire        took = control_q[c*CW + 21];
            wire        took_first = control_q[c*CW + 22];
            wire        took_last = control_q[c*CW + 23];
            wire        took_error = control_q[c*CW + 24];
            wire        full = control_q[c*CW + 25];

            wire [2:0]  commit = pointer_q[c*PW +: 3];
            wire [9:0]  frame_start = pointer_q[c*PW + 3 +: 10];
            wire [2:0]  applied = pointer_q[c*PW + 13 +: 3];
            wire [9:0]  boundary = pointer_q[c*PW + 16 +: 10];
            wire [23:0] entries = ring[c*24 +: 24];

            wire [2:0]  gray = released_gray[c*3 +: 3];
            wire [2:0]  released = {gray[2], ^gray[2:1], ^gray[2:0]};
            wire        apply = applied != released;
            wire [5:0]  applied_beats = entry_at(entries, applied[1:0]) & {6{apply}};

            // the slot steps with each word written, so a beat placed while the high
            // half of the last one is written starts on the slot after it; a first
            // beat starts on the word after the header and restarts the beat count
            wire        writing = port == LOW_HALF || port == HIGH_HALF;
            wire        restart = took && took_first;
            wire [8:0]  slot_base = restart ? frame_start[8:0] : slot;

            // short sums, each taking the low bits of add()
            /* verilator lint_off WIDTHEXPAND */
            /* verilator lint_off WIDTHTRUNC */
            wire [8:0]  slot_step;
            wire [5:0]  beats_step;
            wire [2:0]  commit_step, applied_step;
            /* verilator lint_off UNUSEDSIGNAL */
            wire [2:0]  frames;
            /* verilator lint_on UNUSEDSIGNAL */
            wire [9:0]  frame_end, boundary_end, occupancy;
            assign slot_step = add(slot_base, 9'd0, restart || writing);
            assign beats_step = add(beats & {6{!restart}}, 6'd0, place[c]);
            assign commit_step = add(commit, 3'd0, 1'b1);
            assign applied_step = add(applied, 3'd0, 1'b1);
            assign frames = add(commit, ~applied, 1'b1);
            assign frame_end = add(frame_start, {3'd0, beats, 1'b1}, 1'b0);
            /* verilator lint_on WIDTHTRUNC */
            /* verilator lint_on WIDTHEXPAND */

            // the boundary step and the occupancy are smaller on carry chains, and the
            // chain keeps the release test off a ripple through the boundary
            assign boundary_end = boundary + {3'd0, applied_beats, apply};
            assign occupancy = frame_start - boundary;

            // space is judged only while the port is idle, once the last commit is
            // counted; at most three frames may wait
            wire        idle = port == IDLE && !took && !closing;
            wire        space_ok = idle && at_most(occupancy, MAX_OCCUPANCY) && !frames[2];

            reg  [1:0]  next_port;
            reg         next_in_frame, next_closing, next_error, next_full;
            reg  [5:0]  next_beats;
            reg  [8:0]  next_slot;
            reg  [2:0]  next_commit, next_applied;
            reg  [9:0]  next_frame_start, next_boundary;
            reg  [23:0] next_entries;
            (* keep *) reg [2:0] commit_flop;

            // ready is registered, and a reset takes it down in its first cycle; every copy
            // takes the voted reset, because all three must see the handshake of beat_ready
            assign ready[c] = ready_q && !core_rst_voted;
            assign accept[c] = beat_valid && ready[c];

            // a first beat opens a frame, even over one that was left open
            assign place[c] = took && (took_first || (in_frame && !full));

            always @* begin
                next_port = port == LOW_HALF ? HIGH_HALF : IDLE;
                next_in_frame = in_frame;
                next_closing = closing;
                next_beats = beats_step;
                next_error = error;
                next_full = full;
                next_slot = slot_step;
                next_commit = commit;
                next_frame_start = frame_start;
                next_entries = entries;

                if (port == HIGH_HALF && closing) next_port = COMMIT;

                // place the beat taken in the last cycle
                if (place[c]) begin
                    next_in_frame = 1'b1;
                    next_full = !took_first && beats == MAX_BEATS - 1'b1;
                    next_error = (error && !took_first) || took_error;
                    next_closing = took_last;
                    next_port = LOW_HALF;
                end else if (took && in_frame) begin
                    // a beat past the longest frame is dropped and marks the frame
                    next_error = 1'b1;
                    if (took_last) begin
                        next_closing = 1'b1;
                        next_port = COMMIT;
                    end
                end

                if (port == COMMIT) begin
                    next_in_frame = 1'b0;
                    next_closing = 1'b0;
                    next_commit = commit_step;
                    next_frame_start = frame_end;
                    case (commit[1:0])
                        2'd0: next_entries[5:0] = beats;
                        2'd1: next_entries[11:6] = beats;
                        2'd2: next_entries[17:12] = beats;
                        default: next_entries[23:18] = beats;
                    endcase
                end

                // return the space of frames that the transmitter released; the
                // boundary steps by nothing while no release is due
                next_applied = apply ? applied_step : applied;
                next_boundary = boundary_end;
            end

            assign control_d[c*CW +: CW] = {next_full, accept[c] ? {beat_error, beat_last, beat_first} : {took_error, took_last, took_first},
                                            accept[c], !accept[c] && !next_closing && (next_in_frame || space_ok),
                                            next_slot, next_error, next_beats,
                                            next_closing, next_in_frame, next_port};
            assign pointer_d[c*PW +: PW] = {next_boundary, next_applied, next_frame_start, next_commit};
            assign ring_d[c*24 +: 24] = next_entries;

            always @(posedge core_clk)
                commit_flop <= core_rst_por[c] ? 3'd0 : next_commit ^ (next_commit >> 1);
            assign commit_gray[c*3 +: 3] = commit_flop;
        end
    endgenerate

    // a commit completes even when a core reset arrives in its cycle
    tmr_reg #(.W(CW)) control_r (.clk(core_clk), .rst(core_rst), .d(control_d), .q(control_q), .mismatch(copy_mismatch[0]));
    tmr_reg #(.W(PW)) pointer_r (.clk(core_clk), .rst(core_rst_por), .d(pointer_d), .q(pointer_q), .mismatch(copy_mismatch[1]));
    tmr_reg #(.W(24)) ring_r (.clk(core_clk), .rst(core_rst_por), .d(ring_d), .q(ring), .mismatch(copy_mismatch[2]));
    assign mismatch = |copy_mismatch;

    assign beat_ready = ready[0];

    // the data registers load through the voter of copy 1, which gives the value of
    // copy 0; an enable on copy 0 is the same function as the buffer reader's take,
    // and synthesis would share that LUT and place it here, on the reader's own loop
    wire load = beat_valid && control_q[CW + READY_BIT] && !core_rst_voted;

    // beat, high half and frame information
    reg [287:0] hold;
    reg [143:0] high;
    reg [35:0]  info;
    wire [1:0]  port0 = control_q[1:0];
    always @(posedge core_clk) begin
        if (load) hold <= beat_code;
        if (load && beat_first) info <= beat_info;
        if (port0 == LOW_HALF) high <= hold[287:144];
    end

    wire [71:0] header_code;
    secded_enc #(.K(64)) header_enc (.data({27'd0, control_q[ERROR_BIT], info}), .code(header_code));

    // ram writes follow copy 0, and the second codeword of a header word is the all-zero
    // codeword; the low half goes straight from the beat, which stays until it is written
    assign write_enable = port0 != IDLE;
    assign write_address = port0 == COMMIT ? pointer_q[3 +: 9] : control_q[11 +: 9];
    assign write_code = port0 == COMMIT ? {72'd0, header_code} :
                        port0 == LOW_HALF ? hold[143:0] : high;

endmodule
