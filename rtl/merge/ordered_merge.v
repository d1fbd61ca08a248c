module ordered_merge (
    input  wire          core_clk,
    input  wire [2:0]    core_rst,
    input  wire [95:0]   now,             // timebase, three copies
    /* verilator lint_off UNUSEDSIGNAL */
    // copies 1 and 2 of the release delay are not read
    input  wire [95:0]   cfg_release_delay,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire          flush,
    input  wire          descriptor_valid,
    input  wire [2:0]    descriptor_port,
    input  wire [71:0]   descriptor_code,
    output wire [7:0]    merge_pop,
    output wire          queue_error,     // uncorrectable head read (dropped) or head stamp
    output wire          release_valid,
    output wire [35:0]   release_code,
    output wire          release_capture,
    output wire          release_unreserve_capture,
    output wire [3:0]    events,          // 0 released, 1 late discard, 2 clamp applied, 3 reserved
    output wire          voter_error,
    output wire          ecc_corrected,
    output wire          ecc_uncorrectable
);

    // position of the pair (low, high), low < high, in the 28-bit order table
    function integer pair;
        input integer low;
        input integer high;
        pair = low * 7 - low * (low - 1) / 2 + high - low - 1;
    endfunction

    function [2:0] encode;
        input [7:0] bits;
        integer i;
        begin
            encode = 3'd0;
            for (i = 0; i < 8; i = i + 1)
                encode = encode | ({3{bits[i]}} & i[2:0]);
        end
    endfunction

    function [7:0] lowest;
        input [7:0] bits;
        integer i;
        begin
            lowest = 8'd0;
            for (i = 7; i >= 0; i = i - 1)
                if (bits[i]) lowest = 8'd1 << i;
        end
    endfunction

    // triplicated state
    wire [14:0]  phase_q;          wire [14:0]  phase_d;
    wire [23:0]  valid_q;          wire [23:0]  valid_d;
    wire [23:0]  status_q;         wire [23:0]  status_d;
    wire [83:0]  order_q;          wire [83:0]  order_d;
    wire [95:0]  chosen_q;         wire [95:0]  chosen_d;
    wire [167:0] read_pointer_q;   wire [167:0] read_pointer_d;
    wire [167:0] write_pointer_q;  wire [167:0] write_pointer_d;
    wire [23:0]  port_q;           wire [23:0]  port_d;
    wire [95:0]  last_released_q;  wire [95:0]  last_released_d;
    wire [2:0]   clamped_q;        wire [2:0]   clamped_d;
    /* verilator lint_off UNUSEDSIGNAL */
    // loaded every cycle from the shared path; not every voter output is read
    wire [23:0]  request_q;
    wire [23:0]  flight_q;
    wire [11:0]  arrival_q;
    wire [17:0]  verdict_q;
    wire [2:0]   clamp_event_q;
    /* verilator lint_on UNUSEDSIGNAL */

    // queue RAM, port n at words 128n to 128n+127
    wire        ram_write;
    wire [9:0]  ram_write_address;
    wire        ram_read_valid;
    wire        ram_read_uncorrectable;
    wire        ram_corrected, ram_uncorrectable;
    wire        ram_mismatch;
    /* verilator lint_off UNUSEDSIGNAL */
    // check bits, verdict and the spare bit are not carried into the entry
    wire [71:0] ram_read_code;
    /* verilator lint_on UNUSEDSIGNAL */

    // voted state read by the shared path
    wire [7:0]   valid0 = valid_q[7:0];
    wire [7:0]   status0 = status_q[7:0];
    wire [27:0]  order0 = order_q[27:0];
    wire [55:0]  read_pointer0 = read_pointer_q[55:0];
    wire [55:0]  write_pointer0 = write_pointer_q[55:0];
    wire [7:0]   port0 = port_q[7:0];
    wire [7:0]   port1 = port_q[15:8];
    wire [7:0]   port2 = port_q[23:16];
    wire [7:0]   request0 = request_q[7:0];
    wire [7:0]   request1 = request_q[15:8];
    wire [7:0]   flight0 = flight_q[7:0];
    wire [3:0]   arrival0 = arrival_q[3:0];
    wire [3:0]   arrival1 = arrival_q[7:4];
    wire [3:0]   arrival2 = arrival_q[11:8];
    wire [5:0]   verdict0 = verdict_q[5:0];
    wire [31:0]  last_released0 = last_released_q[31:0];
    wire [31:0]  chosen_stamp = chosen_q[31:0];

    // Decisions, wide compares and increments are made once, from the voted state
    // and from voted inputs. Each copy takes their results or holds its own voted
    // value. All voters of a register give the same value, so the wide loads of the
    // port and arrival registers are spread over their three voters. The timebase
    // copies come straight from registers and are voted here; copy 0 of the release
    // delay is already a voter output.
    wire [31:0] time_now;
    tmr_vote #(.W(32)) now_vote (.a(now[31:0]), .b(now[63:32]), .c(now[95:64]), .y(time_now));
    wire [31:0] delay = cfg_release_delay[31:0];
    wire        core_rst_voted = (core_rst[0] & core_rst[1]) | (core_rst[0] & core_rst[2]) | (core_rst[1] & core_rst[2]);

    // decision phases, one-hot: RELOAD, VERDICT, RELEASE, RELOADED, CHOOSE
    wire in_reload = phase_q[0];
    wire in_verdict = phase_q[1];
    wire in_release = phase_q[2];
    wire in_choose = phase_q[4];

    // The port register holds the chosen head from CHOOSE to the next CHOOSE. The
    // request register names the queue read in the next cycle: the reload of the
    // chosen head in RELOAD, landing in RELOADED, or else the fill of an empty head.
    // A word lands three cycles after its read, and its read pointer steps then.
    wire [7:0] choice0 = port0;

    // word landing from the queue RAM, announced a cycle ahead; its range is taken here,
    // because refreshes wait for a cycle in which no word lands
    wire        landing = arrival2[3];
    wire [7:0]  landing_onehot = landing ? 8'd1 << arrival2[2:0] : 8'd0;
    wire [7:0]  loaded = ram_read_uncorrectable ? 8'd0 : landing_onehot;
    wire [31:0] load_stamp = ram_read_code[31:0];
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] load_age = time_now - load_stamp;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        load_in_range = !load_age[31];

    // Head stamps are descriptor data, held as two (22,16) codewords each and
    // corrected in front of every compare.
    wire [43:0]  load_stamp_code;
    secded_enc #(.K(16)) stamp_low_encoder (.data(load_stamp[15:0]), .code(load_stamp_code[21:0]));
    secded_enc #(.K(16)) stamp_high_encoder (.data(load_stamp[31:16]), .code(load_stamp_code[43:22]));

    reg  [351:0] head_code;
    wire [255:0] head_stamp;
    wire [7:0]   chosen_single, live_double;
    genvar p, q;
    generate
        for (p = 0; p < 8; p = p + 1) begin : head
            always @(posedge core_clk)
                if (core_rst_voted) head_code[p*44 +: 44] <= 44'd0;
                else if (loaded[p]) head_code[p*44 +: 44] <= load_stamp_code;

            wire [1:0] single, double;
            merge_stamp_decoder low_decoder (.code(head_code[p*44 +: 22]), .data(head_stamp[p*32 +: 16]),
                                             .single(single[0]), .double(double[0]));
            merge_stamp_decoder high_decoder (.code(head_code[p*44 + 22 +: 22]), .data(head_stamp[p*32 + 16 +: 16]),
                                              .single(single[1]), .double(double[1]));
            merge_lut #(.INIT(16'hE0E0)) single_select (.a(single[0]), .b(single[1]), .c(choice0[p]), .d(1'b0),
                                                        .z(chosen_single[p]));
            merge_lut #(.INIT(16'hE0E0)) double_select (.a(double[0]), .b(double[1]), .c(valid0[p]), .d(1'b0),
                                                        .z(live_double[p]));
        end
    endgenerate

    // one compare per head: with the landing stamp when a word lands, else with now
    wire [31:0] operand = arrival0[3] ? load_stamp : time_now;
    wire [7:0]  later;
    generate
        for (p = 0; p < 8; p = p + 1) begin : compare
            // tie: a word lands for a lower port, one LUT from the voters
            localparam [7:0] BELOW = (8'd1 << p) - 8'd1;
            wire tie;
            if (p == 0) begin : first
                assign tie = 1'b0;
            end else begin : other
                merge_lut #(.INIT({BELOW, 8'd0})) tie_bit (.a(arrival0[0]), .b(arrival0[1]), .c(arrival0[2]),
                                                          .d(arrival0[3]), .z(tie));
            end
            /* verilator lint_off UNUSEDSIGNAL */
            wire [32:0] difference = {head_stamp[p*32 +: 32], tie} - {operand, 1'b1};
            /* verilator lint_on UNUSEDSIGNAL */
            // landing: the loaded head goes before head p; otherwise head p is out of range
            assign later[p] = !difference[32];
        end
    endgenerate

    // oldest head in range
    wire [7:0] oldest;
    generate
        for (p = 0; p < 8; p = p + 1) begin : rank
            wire [7:0] beaten;
            for (q = 0; q < 8; q = q + 1) begin : rival
                if (q == p) begin : self
                    assign beaten[q] = 1'b1;
                end else if (p < q) begin : above
                    assign beaten[q] = !status0[q] || order0[pair(p, q)];
                end else begin : below
                    assign beaten[q] = !status0[q] || !order0[pair(q, p)];
                end
            end
            assign oldest[p] = status0[p] && &beaten;
        end
    endgenerate

    // queue state; an empty head is filled from its queue, lowest port first, unless
    // a read for it is already in flight
    wire [7:0] nonempty;
    wire [7:0] in_flight = request0 | (flight0[3] ? 8'd1 << flight0[2:0] : 8'd0)
                           | (flight0[7] ? 8'd1 << flight0[6:4] : 8'd0) | landing_onehot;
    generate
        for (p = 0; p < 8; p = p + 1) begin : queue
            assign nonempty[p] = write_pointer0[p*7 +: 7] != read_pointer0[p*7 +: 7];
        end
    endgenerate
    wire [7:0] fill_next = lowest(~valid0 & nonempty & ~in_flight);

    // the pointer step decodes the landing port from its own voter, apart from the wide loads
    wire [7:0] landing_step = arrival1[3] ? 8'd1 << arrival1[2:0] : 8'd0;

    // read pointer of the requested queue, and write pointer of the descriptor
    reg  [6:0] request_pointer, landing_pointer, write_address;
    integer i;
    always @* begin
        request_pointer = 7'd0;
        landing_pointer = 7'd0;
        write_address = 7'd0;
        for (i = 0; i < 8; i = i + 1) begin
            request_pointer = request_pointer | ({7{request1[i]}} & read_pointer0[i*7 +: 7]);
            landing_pointer = landing_pointer | ({7{landing_step[i]}} & read_pointer0[i*7 +: 7]);
            write_address = write_address | ({7{descriptor_port == i[2:0]}} & write_pointer0[i*7 +: 7]);
        end
    end

    // queue reads; a read is taken when its queue held a word at the read
    wire       ram_read = |request0;
    // the reload read goes to a fill when the chosen head has nothing queued behind it
    wire       reload_due = |(oldest & nonempty);
    wire [7:0] request_next = flush ? 8'd0 : (in_choose && reload_due) ? oldest : fill_next;
    wire [3:0] issued = {ram_read && |(request0 & nonempty) && !flush, encode(request0)};

    // entry of the chosen head, read in RELOAD; its kind is decoded, because it steers the capture copy
    wire [28:0] load_data = {ram_read_code[62:59], ram_read_code[56:32]};
    wire [35:0] load_entry;
    secded_enc #(.K(29)) entry_encoder (.data(load_data), .code(load_entry));

    reg [35:0] entries [0:7];
    always @(posedge core_clk)
        if (|loaded) entries[arrival2[2:0]] <= load_entry;

    reg [35:0] chosen_entry;
    always @(posedge core_clk)
        if (in_reload) chosen_entry <= entries[encode(choice0)];

    /* verilator lint_off UNUSEDSIGNAL */
    wire [35:0] checked_entry;
    wire [28:0] checked_data;
    wire        entry_single, entry_double;
    /* verilator lint_on UNUSEDSIGNAL */
    secded_dec #(.K(29)) entry_decoder (.code(chosen_entry), .corrected(checked_entry), .data(checked_data),
                                        .single(entry_single), .double(entry_double));

    // Stamp of the chosen head, taken in RELOAD by four pair terms and an OR in mapped
    // LUTs. Its voted copy feeds the tests in VERDICT and the last released stamp in
    // RELEASE, which keeps the decoders off those compares. The chosen head is not
    // reloaded before its release, so the copy stays equal to its stamp until then.
    wire [127:0] stamp_pairs;
    wire [31:0]  selected_stamp;
    genvar b;
    generate
        for (b = 0; b < 32; b = b + 1) begin : stamp_bit
            // spread the port register loads over its three voters
            wire [7:0] select = (b < 11) ? port0 : (b < 22) ? port1 : port2;
            for (p = 0; p < 4; p = p + 1) begin : pair_term
                merge_lut #(.INIT(16'hF888)) term (.a(select[2*p]), .b(head_stamp[2*p*32 + b]),
                                                   .c(select[2*p+1]), .d(head_stamp[(2*p+1)*32 + b]),
                                                   .z(stamp_pairs[p*32 + b]));
            end
            merge_lut #(.INIT(16'hFFFE)) merge (.a(stamp_pairs[b]), .b(stamp_pairs[32 + b]),
                                                .c(stamp_pairs[64 + b]), .d(stamp_pairs[96 + b]),
                                                .z(selected_stamp[b]));
        end
    endgenerate

    // VERDICT: release and late test of the chosen head
    // The cutoff is taken from a wider difference, so that synthesis does not merge the
    // two subtractions into one three-operand sum with an extra LUT level in front.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [32:0] cutoff_wide = {time_now, 1'b1} - {delay, 1'b0};
    wire [31:0] due_difference = cutoff_wide[32:1] - chosen_stamp;
    wire [31:0] late_difference = chosen_stamp - last_released0;
    wire [31:0] last_age = time_now - last_released0;
    /* verilator lint_on UNUSEDSIGNAL */
    // Stamp errors are taken from the head codewords, which hold still from the copy
    // into chosen_r until RELEASE. A corrected stamp of the chosen head is counted as
    // its frame leaves. An uncorrectable stamp in any head holds the release back and
    // raises queue_error, because the order bits and ranges of every head may already
    // rest on it. The flags are ORed in mapped LUTs, four heads at a time, because
    // abc otherwise chains them seven LUTs deep behind the decoders' parity.
    wire [1:0]  single_group, double_group;
    generate
        for (p = 0; p < 2; p = p + 1) begin : flag_group
            merge_lut #(.INIT(16'hFFFE)) single_any (.a(chosen_single[4*p]), .b(chosen_single[4*p + 1]),
                                                     .c(chosen_single[4*p + 2]), .d(chosen_single[4*p + 3]),
                                                     .z(single_group[p]));
            merge_lut #(.INIT(16'hFFFE)) double_any (.a(live_double[4*p]), .b(live_double[4*p + 1]),
                                                     .c(live_double[4*p + 2]), .d(live_double[4*p + 3]),
                                                     .z(double_group[p]));
        end
    endgenerate
    wire        verdict_gate = in_verdict && !flush;
    wire        due_gate = verdict_gate && |choice0 && !delay[31];
    wire        stamp_single = due_gate && |single_group;
    wire        stamp_double = verdict_gate && |double_group;
    wire        due, late;
    merge_lut #(.INIT(16'h0002)) due_bit (.a(due_gate), .b(due_difference[31]), .c(double_group[0]),
                                          .d(double_group[1]), .z(due));
    merge_lut #(.INIT(16'h8888)) late_bit (.a(verdict_gate), .b(late_difference[31]), .c(1'b0), .d(1'b0), .z(late));
    wire [5:0]  verdict_next = {stamp_single, stamp_double, due, late, due_gate ? checked_data[24:23] : 2'd0};

    // RELEASE
    wire        releasing = verdict0[3] && !flush;
    wire        stamp_error = verdict0[4] && !flush;
    wire        kept = releasing && !verdict0[2];
    wire [7:0]  popped = releasing ? choice0 : 8'd0;

    // reads in flight; the reload is dropped in RELEASE when its head stays
    wire [7:0]  flight_next = flush ? 8'd0 : {flight0[3:0], issued};
    wire        reload_in_flight = flight0[7] && |(choice0 & (8'd1 << flight0[6:4]));
    wire [3:0]  arrival_next = {flight0[7] && !flush && !(in_release && !releasing && reload_in_flight), flight0[6:4]};

    // clamp of the last released stamp
    wire [31:0] clamp_stamp = {time_now[31:30] - 2'd1, time_now[29:0]};
    // the low bits are compared beside the subtraction rather than tested after it
    wire        clamp = last_age[31] || (last_age[30] && time_now[29:0] != last_released0[29:0]);
    wire [31:0] released_value = (kept && !core_rst_voted) ? chosen_stamp : clamp_stamp;
    wire        clamp_event = clamp && !clamped_q[0] && !kept;

    // values and take signals for the copies
    wire [7:0]  written = (descriptor_valid && !flush) ? 8'd1 << descriptor_port : 8'd0;
    wire [6:0]  write_value = write_address + 7'd1;
    wire [6:0]  read_value = landing_pointer + 7'd1;
    // the read pointer steps when a taken word lands
    wire [7:0]  stepped = landing_step;
    wire [7:0]  status_take = {8{flush || !landing}} | popped | landing_onehot;
    wire [7:0]  status_keep = ~({8{flush}} | popped);
    wire [7:0]  status_load = status_keep & loaded & {8{load_in_range}};
    wire [7:0]  status_range = status_take & status_keep & valid0;
    wire        port_take = flush || in_choose;
    wire [7:0]  port_value = flush ? 8'd0 : oldest;
    wire [27:0] order_value;
    generate
        for (p = 0; p < 8; p = p + 1) begin : order_pair
            for (q = p + 1; q < 8; q = q + 1) begin : rival
                assign order_value[pair(p, q)] = landing_onehot[p] ? later[q] : !later[p];
            end
        end
    endgenerate

    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : copy
            wire [4:0]  phase = phase_q[c*5 +: 5];
            wire        take_released = core_rst[c] || kept || clamp;

            assign phase_d[c*5 +: 5] = {phase[3:0], phase[4]};
            assign port_d[c*8 +: 8] = port_take ? port_value : port_q[c*8 +: 8];

            // heads
            for (p = 0; p < 8; p = p + 1) begin : head
                assign valid_d[c*8 + p] = !flush && (loaded[p] || (valid_q[c*8 + p] && !popped[p]));
                // status bit: take ? load | (range & !later) : own, with the compare in the last LUT only
                wire status_early = status_take[p] ? status_load[p] : status_q[c*8 + p];
                merge_lut #(.INIT(16'hAEAE)) status_bit (.a(status_early), .b(status_range[p]), .c(later[p]), .d(1'b0),
                                                         .z(status_d[c*8 + p]));
                // pointer bits: flush ? 0 : step ? value : own, one LUT each
                for (b = 0; b < 7; b = b + 1) begin : pointer_bit
                    merge_lut #(.INIT(16'h5140)) read_step (.a(flush), .b(stepped[p]), .c(read_value[b]),
                                                            .d(read_pointer_q[c*56 + p*7 + b]),
                                                            .z(read_pointer_d[c*56 + p*7 + b]));
                    merge_lut #(.INIT(16'h5140)) write_step (.a(flush), .b(written[p]), .c(write_value[b]),
                                                             .d(write_pointer_q[c*56 + p*7 + b]),
                                                             .z(write_pointer_d[c*56 + p*7 + b]));
                end
                // order bits: either head loading ? new value : own, one LUT each
                for (q = p + 1; q < 8; q = q + 1) begin : rival
                    merge_lut #(.INIT(16'hF1E0)) update (.a(loaded[p]), .b(loaded[q]), .c(order_value[pair(p, q)]),
                                                         .d(order_q[c*28 + pair(p, q)]), .z(order_d[c*28 + pair(p, q)]));
                end
            end

            // last released stamp; the reset goes through here and loads the timebase minus 2^30
            assign last_released_d[c*32 +: 32] = take_released ? released_value : last_released_q[c*32 +: 32];
            assign chosen_d[c*32 +: 32] = in_reload ? selected_stamp : chosen_q[c*32 +: 32];
            assign clamped_d[c] = kept ? 1'b0 : clamp ? 1'b1 : clamped_q[c];
        end
    endgenerate

    wire [15:0] mismatch;

    tmr_reg #(.W(5), .RESET(5'b00001)) phase_r (.clk(core_clk), .rst(core_rst), .d(phase_d), .q(phase_q), .mismatch(mismatch[0]));
    tmr_reg #(.W(8))   valid_r (.clk(core_clk), .rst(core_rst), .d(valid_d), .q(valid_q), .mismatch(mismatch[1]));
    tmr_reg #(.W(8))   status_r (.clk(core_clk), .rst(core_rst), .d(status_d), .q(status_q), .mismatch(mismatch[2]));
    tmr_reg #(.W(32))  chosen_r (.clk(core_clk), .rst(core_rst), .d(chosen_d), .q(chosen_q), .mismatch(mismatch[3]));
    tmr_reg #(.W(28))  order_r (.clk(core_clk), .rst(core_rst), .d(order_d), .q(order_q), .mismatch(mismatch[4]));
    tmr_reg #(.W(56))  read_pointer_r (.clk(core_clk), .rst(core_rst), .d(read_pointer_d), .q(read_pointer_q), .mismatch(mismatch[5]));
    tmr_reg #(.W(56))  write_pointer_r (.clk(core_clk), .rst(core_rst), .d(write_pointer_d), .q(write_pointer_q), .mismatch(mismatch[6]));
    tmr_reg #(.W(8))   port_r (.clk(core_clk), .rst(core_rst), .d(port_d), .q(port_q), .mismatch(mismatch[7]));
    tmr_reg #(.W(8))   request_r (.clk(core_clk), .rst(core_rst), .d({3{request_next}}), .q(request_q), .mismatch(mismatch[8]));
    tmr_reg #(.W(8))   flight_r (.clk(core_clk), .rst(core_rst), .d({3{flight_next}}), .q(flight_q), .mismatch(mismatch[9]));
    tmr_reg #(.W(4))   arrival_r (.clk(core_clk), .rst(core_rst), .d({3{arrival_next}}), .q(arrival_q), .mismatch(mismatch[10]));
    tmr_reg #(.W(6))   verdict_r (.clk(core_clk), .rst(core_rst), .d({3{verdict_next}}), .q(verdict_q), .mismatch(mismatch[11]));
    tmr_reg #(.W(32))  last_released_r (.clk(core_clk), .rst(3'b000), .d(last_released_d), .q(last_released_q), .mismatch(mismatch[12]));
    tmr_reg #(.W(1), .RESET(1'b1)) clamped_r (.clk(core_clk), .rst(core_rst), .d(clamped_d), .q(clamped_q), .mismatch(mismatch[13]));
    tmr_reg #(.W(1))   clamp_event_r (.clk(core_clk), .rst(core_rst), .d({3{clamp_event}}), .q(clamp_event_q), .mismatch(mismatch[14]));

    // queue RAM; both ports take the voted state
    assign ram_write = descriptor_valid && !flush && !core_rst_voted;
    assign ram_write_address = {descriptor_port, write_address};

    ecc_ram #(.K(64), .AW(10), .OUTPUT_REGISTER(1)) queue_ram (
        .clk(core_clk), .rst(core_rst),
        .write_enable(ram_write), .write_address(ram_write_address), .write_code(descriptor_code),
        .read_enable(ram_read), .read_address({encode(request0), request_pointer}),
        .read_valid(ram_read_valid), .read_code(ram_read_code), .read_uncorrectable(ram_read_uncorrectable),
        .corrected_event(ram_corrected), .uncorrectable_event(ram_uncorrectable), .mismatch(ram_mismatch)
    );
    assign mismatch[15] = ram_mismatch;

    // a late frame leaves with egress kind 0; the code is linear, so the codeword of
    // the kind bits is added to the stored one instead of decoding and encoding again
    wire [35:0] kind_low_code, kind_high_code;
    secded_enc #(.K(29)) kind_low_encoder (.data(29'h0080_0000), .code(kind_low_code));
    secded_enc #(.K(29)) kind_high_encoder (.data(29'h0100_0000), .code(kind_high_code));
    wire [35:0] discard_patch = ({36{verdict0[0]}} & kind_low_code) ^ ({36{verdict0[1]}} & kind_high_code);

    // outputs from copy 0
    wire       quarantine = verdict0[1:0] == 2'd3;
    wire [7:0] dropped = ram_read_uncorrectable ? landing_onehot : 8'd0;
    assign merge_pop = flush ? 8'd0 : popped | dropped;
    assign queue_error = |dropped || stamp_error;
    assign release_valid = releasing;
    assign release_code = chosen_entry ^ ({36{verdict0[2]}} & discard_patch);
    assign release_capture = kept && quarantine;
    assign release_unreserve_capture = releasing && verdict0[2] && quarantine;
    assign events = {1'b0, clamp_event_q[0], releasing && verdict0[2], kept};

    // reads that are not taken report no error, because their words are read again later;
    // a corrected head stamp is counted once, as its frame leaves
    wire read_taken = !ram_read_valid || landing;
    assign ecc_corrected = (ram_corrected && read_taken) || (releasing && verdict0[5]);
    assign ecc_uncorrectable = (ram_uncorrectable && read_taken) || stamp_error;

    reg voter_error_r;
    always @(posedge core_clk) voter_error_r <= |mismatch;
    assign voter_error = voter_error_r;

`ifdef TMR_FAULT
    // codeword fault hook for the testbench, never synthesized; one address for each
    // of the 16 head codewords
    import "DPI-C" context function int code_fault_register(input string name, input int slot, input int depth,
                                                            input int width);
    export "DPI-C" function code_fault_flip;

    /* verilator lint_off UNUSEDSIGNAL */
    function void code_fault_flip(input int slot, input int address, input int index);
        head_code[address[3:0] * 22 + index] = ~head_code[address[3:0] * 22 + index];
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    int code_fault_id;
    initial code_fault_id = code_fault_register("head_code", 0, 16, 22);
`endif

`ifndef SYNTHESIS
    // the copy of the chosen stamp must equal the chosen head's stamp while it is read
    always @(posedge core_clk) begin
        if (!core_rst_voted && !flush && (in_verdict || in_release) && |choice0 && chosen_stamp != selected_stamp) begin
            $display("ordered_merge: chosen stamp %08x differs from the head's %08x", chosen_stamp, selected_stamp);
            $fatal(1, "merge chosen stamp");
        end
    end

    // The shared buffer reserves entries, so a write never finds 128 descriptors of
    // its port outstanding. The 7-bit pointers also need fewer than 128 words between
    // the read and write pointers, which holds while an empty head is filled within
    // 128 cycles of its first write.
    reg [7:0] outstanding [0:7];
    reg [7:0] queued [0:7];
    integer n;
    always @(posedge core_clk) begin
        for (n = 0; n < 8; n = n + 1) begin
            if (core_rst_voted || flush) begin
                outstanding[n] <= 8'd0;
                queued[n] <= 8'd0;
            end else begin
                outstanding[n] <= outstanding[n] + {7'd0, written[n]} - {7'd0, merge_pop[n]};
                queued[n] <= queued[n] + {7'd0, written[n]} - {7'd0, stepped[n]};
                if (written[n] && outstanding[n] >= 8'd128) begin
                    $display("ordered_merge: merge queue %0d overflow", n);
                    $fatal(1, "merge queue overflow");
                end
                if (queued[n] >= 8'd128) begin
                    $display("ordered_merge: merge queue %0d holds %0d words beyond its read pointer", n, queued[n]);
                    $fatal(1, "merge queue pointer range");
                end
            end
        end
    end
`endif

endmodule
