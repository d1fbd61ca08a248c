module regbus_spi (
    input  wire        clk,
    input  wire [2:0]  rst,

    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output wire        spi_miso_oe,

    output wire [47:0] address,
    output wire [2:0]  write_strobe,
    output wire [95:0] write_data,
    input  wire [31:0] read_data,

    output wire        mismatch
);

    localparam [2:0] COMMAND      = 3'd0;
    localparam [2:0] ADDRESS_HIGH = 3'd1;
    localparam [2:0] ADDRESS_LOW  = 3'd2;
    localparam [2:0] TURNAROUND   = 3'd3;
    localparam [2:0] DATA         = 3'd4;
    localparam [2:0] IGNORE       = 3'd5;

    // pins, sampled in core_clk
    wire [8:0] pins_q;
    tmr_sync #(.W(3), .RESET(3'b010)) pins (
        .clk(clk), .rst(rst), .d({3{spi_mosi, spi_cs_n, spi_sck}}), .q(pins_q)
    );

    wire [2:0]  sck_seen_q;
    wire [8:0]  phase_q;
    wire [14:0] bit_count_q;
    wire [2:0]  reading_q;
    wire [47:0] address_q;
    wire [95:0] shift_q;
    wire [2:0]  read_stage_q;
    wire [2:0]  write_stage_q;

    wire [2:0]  sck_seen_d;
    wire [8:0]  phase_d;
    wire [14:0] bit_count_d;
    wire [2:0]  reading_d;
    wire [47:0] address_d;
    wire [95:0] shift_d;
    wire [2:0]  read_stage_d;
    wire [2:0]  write_stage_d;

    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : copy
            wire        sck = pins_q[3*c];
            wire        cs_n = pins_q[3*c+1];
            wire        mosi = pins_q[3*c+2];
            wire [2:0]  phase = phase_q[3*c +: 3];
            wire [4:0]  bit_count = bit_count_q[5*c +: 5];
            wire        reading = reading_q[c];
            wire [15:0] word_address = address_q[16*c +: 16];
            wire [31:0] shift = shift_q[32*c +: 32];
            wire        read_stage = read_stage_q[c];
            wire        write_stage = write_stage_q[c];

            wire        rising = sck && !sck_seen_q[c] && !cs_n;
            wire [31:0] received = {shift[30:0], mosi};
            wire        byte_end = bit_count[2:0] == 3'd7;
            wire        word_end = bit_count == 5'd31;
            wire        command_ok = received[7:1] == 7'h01;

            // a read word is sampled at the edge that ends the byte or word before it
            wire read_start = rising && ((phase == TURNAROUND && byte_end) ||
                                         (phase == DATA && reading && word_end));

            // a whole write word reaches the registers in the cycle after its last bit
            wire write_start = rising && phase == DATA && !reading && word_end;

            reg [2:0]  phase_next;
            reg [4:0]  bit_count_next;
            reg        reading_next;
            reg [15:0] address_next;
            reg [31:0] shift_next;

            always @* begin
                phase_next = phase;
                bit_count_next = bit_count;
                reading_next = reading;
                address_next = word_address;
                shift_next = shift;

                if (cs_n) begin
                    phase_next = COMMAND;
                    bit_count_next = 5'd0;
                end else begin
                    // one register shifts MOSI in and read data out, and MISO is gated outside read words
                    if (rising) begin
                        if (!(phase == DATA && reading && word_end)) shift_next = received;
                        bit_count_next = bit_count + 5'd1;
                        case (phase)
                            COMMAND:
                                if (byte_end) begin
                                    bit_count_next = 5'd0;
                                    reading_next = received[0];
                                    phase_next = command_ok ? ADDRESS_HIGH : IGNORE;
                                end
                            ADDRESS_HIGH:
                                if (byte_end) begin
                                    bit_count_next = 5'd0;
                                    address_next[15:8] = received[7:0];
                                    phase_next = ADDRESS_LOW;
                                end
                            ADDRESS_LOW:
                                if (byte_end) begin
                                    bit_count_next = 5'd0;
                                    address_next[7:0] = received[7:0];
                                    phase_next = reading ? TURNAROUND : DATA;
                                end
                            TURNAROUND:
                                if (byte_end) begin
                                    bit_count_next = 5'd0;
                                    phase_next = DATA;
                                end
                            default: ;
                        endcase
                    end

                    // the word is loaded in the cycle after its sample point from values
                    // that are registered every cycle
                    if (read_stage) begin
                        shift_next = read_data;
                        address_next = word_address + 16'd1;
                    end
                    if (write_stage) address_next = word_address + 16'd1;
                end
            end

            assign sck_seen_d[c] = sck;
            assign phase_d[3*c +: 3] = phase_next;
            assign bit_count_d[5*c +: 5] = bit_count_next;
            assign reading_d[c] = reading_next;
            assign address_d[16*c +: 16] = address_next;
            assign shift_d[32*c +: 32] = shift_next;
            assign read_stage_d[c] = read_start;

            assign write_stage_d[c] = write_start;
            assign write_strobe[c] = write_stage;
            assign write_data[32*c +: 32] = shift;
        end
    endgenerate

    wire [7:0] copy_mismatch;
    tmr_reg #(.W(1))  sck_seen_r   (.clk(clk), .rst(rst), .d(sck_seen_d),   .q(sck_seen_q),   .mismatch(copy_mismatch[0]));
    tmr_reg #(.W(3))  phase_r      (.clk(clk), .rst(rst), .d(phase_d),      .q(phase_q),      .mismatch(copy_mismatch[1]));
    tmr_reg #(.W(5))  bit_count_r  (.clk(clk), .rst(rst), .d(bit_count_d),  .q(bit_count_q),  .mismatch(copy_mismatch[2]));
    tmr_reg #(.W(1))  reading_r    (.clk(clk), .rst(rst), .d(reading_d),    .q(reading_q),    .mismatch(copy_mismatch[3]));
    tmr_reg #(.W(16)) address_r    (.clk(clk), .rst(rst), .d(address_d),    .q(address_q),    .mismatch(copy_mismatch[4]));
    tmr_reg #(.W(32)) shift_r      (.clk(clk), .rst(rst), .d(shift_d),      .q(shift_q),      .mismatch(copy_mismatch[5]));
    tmr_reg #(.W(1))  read_stage_r (.clk(clk), .rst(rst), .d(read_stage_d), .q(read_stage_q), .mismatch(copy_mismatch[6]));
    tmr_reg #(.W(1))  write_stage_r (.clk(clk), .rst(rst), .d(write_stage_d), .q(write_stage_q), .mismatch(copy_mismatch[7]));
    assign mismatch = |copy_mismatch;

    assign address = address_q;
    assign spi_miso = shift_q[31] && phase_q[2:0] == DATA && reading_q[0];
    assign spi_miso_oe = !pins_q[1];

endmodule
