module egress_fabric (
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
    input  wire          tx_clk,
    input  wire [2:0]    tx_rst_por,
    input  wire [2:0]    tx_rst,
    output wire [7:0]    tx_data,
    output wire          tx_enable,
    output wire          tx_error,
    input  wire          erx_clk,
    input  wire [2:0]    erx_rst_por,
    input  wire [2:0]    erx_rst,
    input  wire [3:0]    rxd_rise,
    input  wire [3:0]    rxd_fall,
    input  wire          ctl_rise,
    input  wire          ctl_fall,
    output wire          erx_toggle,
    output wire          link_up,
    output wire [7:0]    events,
    output wire          voter_error,
    output wire          ecc_corrected,
    output wire          ecc_uncorrectable
);

    // egress fifo
    wire         write_enable;
    wire [8:0]   write_address;
    wire [143:0] write_code;
    wire         read_enable;
    wire [8:0]   read_address;
    wire         read_valid_unused;
    wire [143:0] read_code;
    wire         read_uncorrectable;
    wire         ram_corrected, ram_uncorrectable, ram_mismatch;

    // frame crossing
    wire [8:0]   commit_gray;
    wire [71:0]  ring;
    wire [8:0]   release_gray;
    wire         write_mismatch;

    egress_write writer (
        .core_clk(core_clk), .core_rst_por(core_rst_por), .core_rst(core_rst),
        .beat_valid(beat_valid), .beat_code(beat_code), .beat_info(beat_info),
        .beat_first(beat_first), .beat_last(beat_last), .beat_error(beat_error), .beat_ready(beat_ready),
        .write_enable(write_enable), .write_address(write_address), .write_code(write_code),
        .commit_gray(commit_gray), .ring(ring), .release_gray(release_gray),
        .mismatch(write_mismatch)
    );

    // Every word leaves the fifo, corrected, within 65 us of its write. The transmitter
    // gives the fifo no window of committed words, so it carries no scrub sequencer.
    ecc_ram_2c #(.K(64), .NC(2), .AW(9), .WRITE_BACK(0), .OUTPUT_REGISTER(1), .SCRUB(0)) fifo (
        .write_clk(core_clk), .write_enable(write_enable), .write_address(write_address), .write_code(write_code),
        .read_clk(tx_clk), .read_rst(tx_rst), .read_enable(read_enable), .read_address(read_address), .read_zero(1'b0),
        .read_valid(read_valid_unused), .read_code(read_code), .read_uncorrectable(read_uncorrectable),
        .scrub_low(9'd0), .scrub_high(9'd0),
        .corrected_event(ram_corrected), .uncorrectable_event(ram_uncorrectable), .mismatch(ram_mismatch)
    );

    // transmit mac
    wire [2:0] frame_sent, frame_cut, frame_inverted;
    wire       header_corrected, header_uncorrectable, transmit_mismatch;

    egress_transmit transmit (
        .tx_clk(tx_clk), .tx_rst_por(tx_rst_por), .tx_rst(tx_rst),
        .commit_gray(commit_gray), .ring(ring), .release_gray(release_gray),
        .read_enable(read_enable), .read_address(read_address),
        .read_code(read_code), .read_uncorrectable(read_uncorrectable),
        .tx_data(tx_data), .tx_enable(tx_enable), .tx_error(tx_error),
        .frame_sent(frame_sent), .frame_cut(frame_cut), .frame_inverted(frame_inverted),
        .header_corrected(header_corrected), .header_uncorrectable(header_uncorrectable),
        .mismatch(transmit_mismatch)
    );

    // receive status
    wire [2:0] link, frame_received, receive_hold;
    wire       receive_mismatch;

    egress_receive receive (
        .erx_clk(erx_clk), .erx_rst_por(erx_rst_por), .erx_rst(erx_rst),
        .rxd_rise(rxd_rise), .rxd_fall(rxd_fall), .ctl_rise(ctl_rise), .ctl_fall(ctl_fall),
        .erx_toggle(erx_toggle), .link(link), .frame_start(frame_received), .hold(receive_hold),
        .mismatch(receive_mismatch)
    );

    // events into core_clk: 0 sent, 1 cut, 2 inverted, 3 received,
    // 4 corrected, 5 uncorrectable, 6 tx voter, 7 erx voter
    wire [7:0] pulse;
    wire [7:0] source_mismatch;
    wire [7:0] target_mismatch;
    reg        tx_disagree, tx_voter_step;
    reg        erx_disagree, erx_voter_step;

    wire [1:0] corrected_step = {1'b0, ram_corrected} + {1'b0, header_corrected};
    wire [1:0] uncorrectable_step = {1'b0, ram_uncorrectable} + {1'b0, header_uncorrectable};

    // Frames are hundreds of cycles apart and their events cross as toggles. ECC
    // events can come in bursts and cross as counts. Voter errors cross as toggles
    // of the first cycle of each disagreement, which are at least two cycles apart,
    // so a disagreement that lasts several cycles (a copy held in reset by an upset
    // in its reset synchronizer) is counted once. The erx_clk counts clear at once
    // on the power-up reset, because erx_clk may be stopped through all of it, while
    // tx_clk runs through its last 1,024 cycles.
    egress_count_cross #(.W(1)) sent_count (
        .source_clk(tx_clk), .source_rst_por(3'b000), .source_rst(tx_rst_por),
        .source_step({1'b0, frame_sent[2], 1'b0, frame_sent[1], 1'b0, frame_sent[0]}), .source_hold(3'b000),
        .target_clk(core_clk), .target_rst(core_rst_por), .target_pulse(pulse[0]),
        .source_mismatch(source_mismatch[0]), .target_mismatch(target_mismatch[0])
    );

    egress_count_cross #(.W(1)) cut_count (
        .source_clk(tx_clk), .source_rst_por(3'b000), .source_rst(tx_rst_por),
        .source_step({1'b0, frame_cut[2], 1'b0, frame_cut[1], 1'b0, frame_cut[0]}), .source_hold(3'b000),
        .target_clk(core_clk), .target_rst(core_rst_por), .target_pulse(pulse[1]),
        .source_mismatch(source_mismatch[1]), .target_mismatch(target_mismatch[1])
    );

    egress_count_cross #(.W(1)) inverted_count (
        .source_clk(tx_clk), .source_rst_por(3'b000), .source_rst(tx_rst_por),
        .source_step({1'b0, frame_inverted[2], 1'b0, frame_inverted[1], 1'b0, frame_inverted[0]}), .source_hold(3'b000),
        .target_clk(core_clk), .target_rst(core_rst_por), .target_pulse(pulse[2]),
        .source_mismatch(source_mismatch[2]), .target_mismatch(target_mismatch[2])
    );

    egress_count_cross #(.W(1)) received_count (
        .source_clk(erx_clk), .source_rst_por(erx_rst_por), .source_rst(erx_rst),
        .source_step({1'b0, frame_received[2], 1'b0, frame_received[1], 1'b0, frame_received[0]}),
        .source_hold(receive_hold),
        .target_clk(core_clk), .target_rst(core_rst_por), .target_pulse(pulse[3]),
        .source_mismatch(source_mismatch[3]), .target_mismatch(target_mismatch[3])
    );

    egress_count_cross #(.W(4)) corrected_count (
        .source_clk(tx_clk), .source_rst_por(3'b000), .source_rst(tx_rst_por),
        .source_step({3{corrected_step}}), .source_hold(3'b000),
        .target_clk(core_clk), .target_rst(core_rst_por), .target_pulse(pulse[4]),
        .source_mismatch(source_mismatch[4]), .target_mismatch(target_mismatch[4])
    );

    egress_count_cross #(.W(4)) uncorrectable_count (
        .source_clk(tx_clk), .source_rst_por(3'b000), .source_rst(tx_rst_por),
        .source_step({3{uncorrectable_step}}), .source_hold(3'b000),
        .target_clk(core_clk), .target_rst(core_rst_por), .target_pulse(pulse[5]),
        .source_mismatch(source_mismatch[5]), .target_mismatch(target_mismatch[5])
    );

    egress_count_cross #(.W(1)) tx_voter_count (
        .source_clk(tx_clk), .source_rst_por(3'b000), .source_rst(tx_rst_por),
        .source_step({3{1'b0, tx_voter_step}}), .source_hold(3'b000),
        .target_clk(core_clk), .target_rst(core_rst_por), .target_pulse(pulse[6]),
        .source_mismatch(source_mismatch[6]), .target_mismatch(target_mismatch[6])
    );

    egress_count_cross #(.W(1)) erx_voter_count (
        .source_clk(erx_clk), .source_rst_por(erx_rst_por), .source_rst(erx_rst),
        .source_step({3{1'b0, erx_voter_step}}),
        .source_hold(receive_hold),
        .target_clk(core_clk), .target_rst(core_rst_por), .target_pulse(pulse[7]),
        .source_mismatch(source_mismatch[7]), .target_mismatch(target_mismatch[7])
    );

    wire tx_mismatch = transmit_mismatch | ram_mismatch | (|source_mismatch[2:0]) | (|source_mismatch[6:4]);
    wire erx_mismatch = receive_mismatch | source_mismatch[3] | source_mismatch[7];
    always @(posedge tx_clk) begin
        tx_disagree <= tx_mismatch;
        tx_voter_step <= tx_mismatch && !tx_disagree;
    end
    always @(posedge erx_clk) begin
        erx_disagree <= erx_mismatch;
        erx_voter_step <= erx_mismatch && !erx_disagree;
    end

    // link status
    /* verilator lint_off UNUSEDSIGNAL */
    wire [2:0] link_synced;
    /* verilator lint_on UNUSEDSIGNAL */
    tmr_sync #(.W(1)) link_sync (.clk(core_clk), .rst(core_rst_por), .d(link), .q(link_synced));

    // outputs
    reg [3:0] events_r;
    reg       link_up_r, voter_error_r, ecc_corrected_r, ecc_uncorrectable_r;
    always @(posedge core_clk) begin
        events_r <= pulse[3:0];
        ecc_corrected_r <= pulse[4];
        ecc_uncorrectable_r <= pulse[5];
        voter_error_r <= write_mismatch | (|target_mismatch) | pulse[6] | pulse[7];
        link_up_r <= link_synced[0];
    end

    assign events = {4'd0, events_r};
    assign link_up = link_up_r;
    assign voter_error = voter_error_r;
    assign ecc_corrected = ecc_corrected_r;
    assign ecc_uncorrectable = ecc_uncorrectable_r;

endmodule
