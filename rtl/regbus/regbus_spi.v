module regbus_spi (
    input  wire        clk,
    input  wire [2:0]  rst,

    input  wire        spi_sck,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output wire        spi_miso_oe,

    output wire [47:0] address,
    output wire [2:0]  write_next,
    output wire [31:0] write_data,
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

    wire [8:0]  phase_q, phase_d;
    wire [14:0] bit_count_q, bit_count_d;
    wire [2:0]  reading_q, reading_d;
    wire [47:0] address_q, address_d;

    // the edge and stage flops are rebuilt every cycle from voted state, so each copy
    // keeps its own without a voter and an upset lasts one cycle in one copy
    reg  [2:0]  sck_seen;
    reg  [2:0]  read_stage;
    reg  [2:0]  write_stage;
    wire [2:0]  rising;
    wire [2:0]  read_start;
    wire [2:0]  write_start;
    // copy 0 steers the shift register
    /* verilator lint_off UNUSEDSIGNAL */
    wire [2:0]  shifting;
    /* verilator lint_on UNUSEDSIGNAL */

    // data shifts through one plain register that copy 0 steers
    reg  [31:0] shift;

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
            wire [7:0]  byte_in = {shift[6:0], mosi};

            wire byte_end = bit_count[2:0] == 3'd7;
            wire word_end = bit_count == 5'd31;
            wire read_word_end = phase == DATA && reading && word_end;

            assign rising[c] = sck && !sck_seen[c] && !cs_n;

            // a read word is sampled at the edge that ends the byte or word before it
            assign read_start[c] = rising[c] && ((phase == TURNAROUND && byte_end) || read_word_end);

            // a whole write word reaches the registers in the cycle after its last bit, and
            // write_next announces it a cycle ahead
            assign write_start[c] = rising[c] && phase == DATA && !reading && word_end;

            // the word sampled for MISO replaces the shifted bits
            assign shifting[c] = rising[c] && !read_word_end;

            reg [2:0]  phase_next;
            reg [4:0]  bit_count_next;
            reg        reading_next;
            reg [15:0] address_next;

            always @* begin
                phase_next = phase;
                bit_count_next = bit_count;
                reading_next = reading;
                address_next = word_address;

                if (cs_n) begin
                    phase_next = COMMAND;
                    bit_count_next = 5'd0;
                end else begin
                    if (rising[c]) begin
                        bit_count_next = bit_count + 5'd1;
                        case (phase)
                            COMMAND:
                                if (byte_end) begin
                                    bit_count_next = 5'd0;
                                    reading_next = byte_in[0];
                                    phase_next = byte_in[7:1] == 7'h01 ? ADDRESS_HIGH : IGNORE;
                                end
                            ADDRESS_HIGH:
                                if (byte_end) begin
                                    bit_count_next = 5'd0;
                                    phase_next = ADDRESS_LOW;
                                end
                            ADDRESS_LOW:
                                if (byte_end) begin
                                    bit_count_next = 5'd0;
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

                    // both address bytes are in the shift register when the second ends, and the
                    // address steps in the cycle after each word's sample point
                    if (rising[c] && phase == ADDRESS_LOW && byte_end) address_next = {shift[14:0], mosi};
                    else address_next = word_address + {15'd0, read_stage[c] || write_stage[c]};
                end
            end

            assign phase_d[3*c +: 3] = phase_next;
            assign bit_count_d[5*c +: 5] = bit_count_next;
            assign reading_d[c] = reading_next;
            assign address_d[16*c +: 16] = address_next;

            always @(posedge clk) begin
                if (rst[c]) begin
                    sck_seen[c] <= 1'b0;
                    read_stage[c] <= 1'b0;
                    write_stage[c] <= 1'b0;
                end else begin
                    sck_seen[c] <= sck;
                    read_stage[c] <= read_start[c];
                    write_stage[c] <= write_start[c];
                end
            end
        end
    endgenerate

    // the read word is loaded in the cycle after its sample point, from a value that
    // is registered every cycle
    always @(posedge clk) begin
        if (rst[0]) shift <= 32'd0;
        else if (!pins_q[1]) begin
            if (read_stage[0]) shift <= read_data;
            else if (shifting[0]) shift <= {shift[30:0], pins_q[2]};
        end
    end

    wire [3:0] copy_mismatch;
    tmr_reg #(.W(3))  phase_r     (.clk(clk), .rst(rst), .d(phase_d),     .q(phase_q),     .mismatch(copy_mismatch[0]));
    tmr_reg #(.W(5))  bit_count_r (.clk(clk), .rst(rst), .d(bit_count_d), .q(bit_count_q), .mismatch(copy_mismatch[1]));
    tmr_reg #(.W(1))  reading_r   (.clk(clk), .rst(rst), .d(reading_d),   .q(reading_q),   .mismatch(copy_mismatch[2]));
    tmr_reg #(.W(16)) address_r   (.clk(clk), .rst(rst), .d(address_d),   .q(address_q),   .mismatch(copy_mismatch[3]));
    assign mismatch = |copy_mismatch;

    assign address = address_q;
    assign write_next = write_start;
    assign write_data = shift;
    assign spi_miso = shift[31] && phase_q[2:0] == DATA && reading_q[0];
    assign spi_miso_oe = !pins_q[1];

endmodule
