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
    localparam [2:0] MAX_FRAMES = 3'd3;

    // what the write port does in a cycle
    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] LOW_HALF = 2'd1;
    localparam [1:0] HIGH_HALF = 2'd2;
    localparam [1:0] COMMIT = 2'd3;

    // A beat is taken in one cycle and placed in the next, and its two words are
    // written in the two cycles after that. The next beat is taken while the
    // first word is written, so the port writes a word in every cycle.
    // frame state {full, took_error, took_last, took_first, took, ready, slot,
    // address, error, beats, closing, in_frame, port}
    localparam CW = 36;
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

    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : copy
            wire [1:0]  port = control_q[c*CW +: 2];
            wire        in_frame = control_q[c*CW + 2];
            wire        closing = control_q[c*CW + 3];
            wire [5:0]  beats = control_q[c*CW + 4 +: 6];
            wire        error = control_q[c*CW + 10];
            wire [9:0]  address = control_q[c*CW + 11 +: 10];
            wire [8:0]  slot = control_q[c*CW + 21 +: 9];
            wire        ready_q = control_q[c*CW + 30];
            wire        took = control_q[c*CW + 31];
            wire        took_first = control_q[c*CW + 32];
            wire        took_last = control_q[c*CW + 33];
            wire        took_error = control_q[c*CW + 34];
            wire        full = control_q[c*CW + 35];

            wire [2:0]  commit = pointer_q[c*PW +: 3];
            wire [9:0]  frame_start = pointer_q[c*PW + 3 +: 10];
            wire [2:0]  applied = pointer_q[c*PW + 13 +: 3];
            wire [9:0]  boundary = pointer_q[c*PW + 16 +: 10];
            wire [23:0] entries = ring[c*24 +: 24];

            wire [2:0]  gray = released_gray[c*3 +: 3];
            wire [2:0]  released = {gray[2], ^gray[2:1], ^gray[2:0]};
            wire [5:0]  applied_beats = entry_at(entries, applied[1:0]);
            wire [9:0]  occupancy = frame_start - boundary;
            wire [2:0]  frames = commit - applied;

            // space is judged only while the port is idle, once the last commit is counted
            wire        idle = port == IDLE && !took && !closing;
            wire        space_ok = idle && occupancy <= MAX_OCCUPANCY && frames <= MAX_FRAMES;
            wire [9:0]  start_address = took_first ? frame_start + 1'b1 : address;

            reg  [1:0]  next_port;
            reg         next_in_frame, next_closing, next_error, next_full;
            reg  [5:0]  next_beats;
            reg  [9:0]  next_address;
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
                next_beats = beats;
                next_error = error;
                next_full = full;
                next_address = address;
                next_slot = port == LOW_HALF ? slot + 1'b1 : slot;
                next_commit = commit;
                next_frame_start = frame_start;
                next_entries = entries;

                if (port == HIGH_HALF && closing) next_port = COMMIT;

                // place the beat taken in the last cycle
                if (place[c]) begin
                    next_in_frame = 1'b1;
                    next_beats = took_first ? 6'd1 : beats + 1'b1;
                    next_full = !took_first && beats == MAX_BEATS - 1'b1;
                    next_error = (error && !took_first) || took_error;
                    next_closing = took_last;
                    next_slot = start_address[8:0];
                    next_address = start_address + 10'd2;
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
                    next_commit = commit + 1'b1;
                    next_frame_start = frame_start + {3'd0, beats, 1'b1};
                    case (commit[1:0])
                        2'd0: next_entries[5:0] = beats;
                        2'd1: next_entries[11:6] = beats;
                        2'd2: next_entries[17:12] = beats;
                        default: next_entries[23:18] = beats;
                    endcase
                end

                // return the space of frames that the transmitter released
                next_applied = applied;
                next_boundary = boundary;
                if (applied != released) begin
                    next_applied = applied + 1'b1;
                    next_boundary = boundary + {3'd0, applied_beats, 1'b1};
                end
            end

            assign control_d[c*CW +: CW] = {next_full, accept[c] ? {beat_error, beat_last, beat_first} : {took_error, took_last, took_first},
                                            accept[c], !accept[c] && !next_closing && (next_in_frame || space_ok),
                                            next_slot, next_address, next_error, next_beats,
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
    wire load = beat_valid && control_q[CW + 30] && !core_rst_voted;

    // beat, next word and frame information
    reg [287:0] hold;
    reg [143:0] word;
    reg [35:0]  info;
    wire [1:0]  port0 = control_q[1:0];
    always @(posedge core_clk) begin
        if (load) hold <= beat_code;
        if (load && beat_first) info <= beat_info;
        if (place[0]) word <= hold[143:0];
        else if (port0 == LOW_HALF) word <= hold[287:144];
    end

    wire [71:0] header_code;
    secded_enc #(.K(64)) header_enc (.data({27'd0, control_q[10], info}), .code(header_code));

    // ram writes follow copy 0, and the second codeword of a header word is the all-zero codeword
    assign write_enable = port0 != IDLE;
    assign write_address = port0 == COMMIT ? pointer_q[3 +: 9] : control_q[21 +: 9];
    assign write_code = port0 == COMMIT ? {72'd0, header_code} : word;

endmodule
