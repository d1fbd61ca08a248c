module ingress_port #(parameter [2:0] PORT = 0) (
    // rx_clk side
    input  wire          rx_clk,
    /* verilator lint_off SYNCASYNCNET */
    input  wire [2:0]    rx_rst_por,
    /* verilator lint_on SYNCASYNCNET */
    input  wire [2:0]    rx_rst,
    input  wire [3:0]    rgmii_rxd,
    input  wire          rgmii_rx_ctl,
    input  wire [95:0]   timebase_gray,
    output wire          rx_toggle,
    // core_clk side
    input  wire          core_clk,
    input  wire [2:0]    core_rst_por,
    input  wire [2:0]    core_rst,
    // headers, read ahead of data
    output wire          header_valid,
    output wire [215:0]  header_code,
    input  wire          header_take,
    // data, one command per frame in frame order
    input  wire          copy_valid,
    input  wire [5:0]    copy_beats,
    output wire          copy_ready,
    output wire          beat_valid,
    output wire [287:0]  beat_code,
    output wire          beat_last,
    output wire          beat_uncorrectable,
    input  wire          beat_ready,
    input  wire          flush,
    // core_clk event pulses
    output wire [7:0]    events,
    output wire          voter_error,
    output wire          ecc_corrected,
    output wire          ecc_uncorrectable
);

    // a ring of 16 starts allows 14 frames in flight, 9.4 us of minimum frames at line rate
    localparam RING_AW = 4;
    localparam CW = RING_AW + 1;

    // capture and receive
    wire [7:0]  rx_byte;
    wire        rx_dv;
    wire        rx_er;

    ingress_capture capture (
        .rx_clk(rx_clk), .rgmii_rxd(rgmii_rxd), .rgmii_rx_ctl(rgmii_rx_ctl),
        .rx_byte(rx_byte), .rx_dv(rx_dv), .rx_er(rx_er)
    );

    wire                 write_enable;
    wire [9:0]           write_address;
    wire [71:0]          write_code;
    wire [2:0]           ring_write_enable;
    wire [3*RING_AW-1:0] ring_write_address;
    wire [29:0]          ring_write_data;
    wire [3*RING_AW-1:0] ring_rx_address;
    wire [29:0]          ring_rx_data;
    wire [9*RING_AW-1:0] ring_core_address;
    wire [83:0]          ring_core_data;
    wire [3*CW-1:0]      commit_gray;
    wire [3*CW-1:0]      release_gray;
    wire [3:0]           frame_events;
    wire                 key_corrected;
    wire                 key_uncorrectable;
    wire                 rx_mismatch;

    ingress_rx #(.PORT(PORT), .RING_AW(RING_AW)) receive (
        .clk(rx_clk), .rst_por(rx_rst_por), .rst(rx_rst),
        .rx_byte(rx_byte), .rx_dv(rx_dv), .rx_er(rx_er), .timebase_gray(timebase_gray),
        .write_enable(write_enable), .write_address(write_address), .write_code(write_code),
        .ring_write_enable(ring_write_enable), .ring_write_address(ring_write_address),
        .ring_write_data(ring_write_data), .ring_read_address(ring_rx_address), .ring_read_data(ring_rx_data),
        .commit_gray(commit_gray), .release_gray(release_gray),
        .frame_events(frame_events), .key_corrected(key_corrected), .key_uncorrectable(key_uncorrectable),
        .rx_toggle(rx_toggle), .mismatch(rx_mismatch)
    );

    // frame start ring; per copy, port 0 serves the writer and ports 1 to 3 the reader,
    // whose last port reads the low eight bits only
    wire [12*RING_AW-1:0] ring_read_address;
    wire [113:0]          ring_read_data;

    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : ring_ports
            assign ring_read_address[c*4*RING_AW +: 4*RING_AW] =
                {ring_core_address[c*3*RING_AW +: 3*RING_AW], ring_rx_address[c*RING_AW +: RING_AW]};
            assign ring_rx_data[c*10 +: 10] = ring_read_data[c*38 +: 10];
            assign ring_core_data[c*28 +: 28] = ring_read_data[c*38 + 10 +: 28];
        end
    endgenerate

    ingress_ring #(.AW(RING_AW), .DW(10), .NR(4), .NW(8)) ring (
        .write_clk(rx_clk), .write_enable(ring_write_enable), .write_address(ring_write_address),
        .write_data(ring_write_data), .read_address(ring_read_address), .read_data(ring_read_data)
    );

    // FIFO
    wire        read_enable;
    wire [9:0]  read_address;
    wire        read_zero;
    wire        read_valid;
    wire [71:0] read_code;
    wire        read_uncorrectable;
    wire [9:0]  scrub_low;
    wire [9:0]  scrub_high;
    wire        fifo_mismatch;
    wire        fifo_corrected;
    wire        fifo_uncorrectable;

    // the register behind the block RAM output keeps its access time out of the decoder path
    ecc_ram_2c #(.K(64), .NC(1), .AW(10), .OUTPUT_REGISTER(1)) fifo (
        .write_clk(rx_clk), .write_enable(write_enable), .write_address(write_address), .write_code(write_code),
        .read_clk(core_clk), .read_rst(core_rst), .read_enable(read_enable), .read_address(read_address),
        .read_zero(read_zero), .read_valid(read_valid), .read_code(read_code), .read_uncorrectable(read_uncorrectable),
        .scrub_low(scrub_low), .scrub_high(scrub_high),
        .corrected_event(fifo_corrected), .uncorrectable_event(fifo_uncorrectable), .mismatch(fifo_mismatch)
    );

    // core side
    wire commit_event;
    wire drop_event;
    wire release_event;
    wire reader_mismatch;

    ingress_reader #(.RING_AW(RING_AW)) reader (
        .clk(core_clk), .rst_por(core_rst_por), .rst(core_rst),
        .commit_gray(commit_gray), .release_gray(release_gray),
        .ring_address(ring_core_address), .ring_data(ring_core_data),
        .read_enable(read_enable), .read_address(read_address), .read_zero(read_zero), .read_code(read_code),
        .read_uncorrectable(read_uncorrectable), .scrub_low(scrub_low), .scrub_high(scrub_high),
        .header_valid(header_valid), .header_code(header_code), .header_take(header_take),
        .copy_valid(copy_valid), .copy_beats(copy_beats), .copy_ready(copy_ready),
        .beat_valid(beat_valid), .beat_code(beat_code), .beat_last(beat_last),
        .beat_uncorrectable(beat_uncorrectable), .beat_ready(beat_ready), .flush(flush),
        .commit_event(commit_event), .drop_event(drop_event), .release_event(release_event), .mismatch(reader_mismatch)
    );

    // events; an rx voter disagreement crosses as a toggle, and a key record event waits
    // a cycle when the FIFO counts one of its kind, so that both are counted
    reg         rx_disagree;
    wire [5:0]  crossed;
    wire        rx_disagreed;

    always @(posedge rx_clk)
        rx_disagree <= rx_mismatch;

    // The event counts clear asynchronously on this vote. It is one mapped LUT, whose
    // output does not move when one copy changes alone, so an upset in one copy's
    // synchronizer cannot clear them.
    wire rx_rst_por_voted;
    tmr_vote #(.W(1)) rx_reset_vote (.a(rx_rst_por[0]), .b(rx_rst_por[1]), .c(rx_rst_por[2]), .y(rx_rst_por_voted));
    wire core_rst_por_voted = (core_rst_por[0] & core_rst_por[1]) | (core_rst_por[0] & core_rst_por[2]) | (core_rst_por[1] & core_rst_por[2]);

    ingress_events #(.N(6)) event_cross (
        .rx_clk(rx_clk), .rx_rst_por(rx_rst_por_voted), .rx_strobe({key_uncorrectable, key_corrected, frame_events}),
        .rx_flag(rx_mismatch && !rx_disagree),
        .core_clk(core_clk), .core_rst_por(core_rst_por_voted), .core_hold({fifo_uncorrectable, fifo_corrected, 4'd0}),
        .core_pulse(crossed), .core_flag(rx_disagreed)
    );

    reg [7:0] event_pulses;
    reg       fifo_disagree;
    reg       voter_pulse;
    reg       fifo_corrected_late;
    reg       fifo_uncorrectable_late;

    always @(posedge core_clk) begin
        event_pulses <= {1'b0, release_event, drop_event, crossed[3:0], commit_event};
        fifo_corrected_late <= fifo_corrected;
        fifo_uncorrectable_late <= fifo_uncorrectable;
        fifo_disagree <= fifo_mismatch;
        voter_pulse <= rx_disagreed || reader_mismatch || fifo_disagree;
    end

    assign events = event_pulses;
    assign voter_error = voter_pulse;
    assign ecc_corrected = fifo_corrected_late || crossed[4];
    assign ecc_uncorrectable = fifo_uncorrectable_late || crossed[5];

    // the reader tracks its own reads
    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = read_valid;
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
