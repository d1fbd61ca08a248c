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

    // pins, sampled in core_clk. MOSI carries data only, so one plain synchronizer takes it.
    // The pins synchronizer takes no reset, so it shows the pins as the reset ends.
    wire [5:0] pins_q;
    tmr_sync #(.W(2)) pins (
        .clk(clk), .rst(3'b000), .d({3{spi_cs_n, spi_sck}}), .q(pins_q)
    );
    wire rst_voted = (rst[0] & rst[1]) | (rst[0] & rst[2]) | (rst[1] & rst[2]);
    reg [1:0] mosi_sync;
    always @(posedge clk) mosi_sync <= rst_voted ? 2'b00 : {mosi_sync[0], spi_mosi};
    wire mosi = mosi_sync[1];

    // position counts the bits of a transaction: command 0-7, address 8-23, turnaround
    // 24-31 for a read, then data words at 32-63 over and over. a write skips the
    // turnaround, so every word ends where the low five bits are all ones.
    wire [17:0] position_q, position_d;
    wire [2:0]  reading_q, reading_d;
    wire [2:0]  ignoring_q, ignoring_d;
    wire [47:0] address_q, address_d;

    // A transaction counts only once CS_N has been seen high out of reset, so one that
    // began during the reset is ignored, MISO included, until CS_N rises.
    wire [2:0]  armed_q, armed_d;

    // the edge and stage flops are rebuilt every cycle from voted state, so each copy
    // keeps its own without a voter and an upset lasts one cycle in one copy
    reg  [2:0]  sck_seen;
    reg  [2:0]  read_stage;
    reg  [2:0]  write_stage;
    wire [2:0]  read_start;
    wire [2:0]  write_start;
    // copy 0 steers the shift register
    /* verilator lint_off UNUSEDSIGNAL */
    wire [2:0]  shifting;
    /* verilator lint_on UNUSEDSIGNAL */

    // data shifts through one plain register
    reg  [31:0] shift;

    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : copy
            wire        sck = pins_q[2*c];
            wire        cs_n = pins_q[2*c+1];
            wire [5:0]  position = position_q[6*c +: 6];
            wire        reading = reading_q[c];
            wire        ignoring = ignoring_q[c];
            wire        armed = armed_q[c];
            wire [15:0] word_address = address_q[16*c +: 16];
            wire [7:0]  byte_in = {shift[6:0], mosi};

            wire rising = sck && !sck_seen[c] && !cs_n && armed;
            wire word_end = position[4:0] == 5'd31 && !ignoring;
            wire data = position[5] && !ignoring;

            // a read word is sampled at the edge that ends the byte or word before it, and
            // a whole write word reaches the registers in the cycle after its last bit
            assign read_start[c] = rising && reading && word_end;
            assign write_start[c] = rising && !reading && data && word_end;

            // the word sampled for MISO replaces the shifted bits
            assign shifting[c] = rising && !(reading && data && word_end);

            // the step is spelled out so that it maps to LUTs rather than a short carry chain
            wire [4:0] step_bits = {position[4] ^ &position[3:0], position[3] ^ &position[2:0],
                                    position[2] ^ &position[1:0], position[1] ^ position[0], !position[0]};
            wire command_end = rising && position == 6'd7;
            wire address_end = rising && position == 6'd23;
            wire step = !cs_n && (read_stage[c] || write_stage[c]);

            assign position_d[6*c +: 6] = cs_n ? 6'd0 :
                                          !rising ? position :
                                          address_end && !reading ? 6'd32 :
                                          {position[5] | &position[4:0], step_bits};
            assign reading_d[c] = command_end ? byte_in[0] : reading;
            assign ignoring_d[c] = cs_n ? 1'b0 : command_end ? byte_in[7:1] != 7'h01 : ignoring;
            assign armed_d[c] = armed || cs_n;

            // both address bytes are in the shift register when the second ends, and the
            // address steps in the cycle after each word's sample point
            assign address_d[16*c +: 16] = address_end && !ignoring ? {shift[14:0], mosi} :
                                           word_address + {15'd0, step};

            // copy 0 steers the shift register, so these clear on the voted reset
            always @(posedge clk) begin
                if (rst_voted) begin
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
        if (rst_voted) shift <= 32'd0;
        else if (!pins_q[1]) begin
            if (read_stage[0]) shift <= read_data;
            else if (shifting[0]) shift <= {shift[30:0], mosi};
        end
    end

    wire [4:0] copy_mismatch;
    tmr_reg #(.W(6))  position_r (.clk(clk), .rst(rst), .d(position_d), .q(position_q), .mismatch(copy_mismatch[0]));
    tmr_reg #(.W(1))  reading_r  (.clk(clk), .rst(rst), .d(reading_d),  .q(reading_q),  .mismatch(copy_mismatch[1]));
    tmr_reg #(.W(1))  ignoring_r (.clk(clk), .rst(rst), .d(ignoring_d), .q(ignoring_q), .mismatch(copy_mismatch[2]));
    tmr_reg #(.W(16)) address_r  (.clk(clk), .rst(rst), .d(address_d),  .q(address_q),  .mismatch(copy_mismatch[3]));
    tmr_reg #(.W(1))  armed_r    (.clk(clk), .rst(rst), .d(armed_d),    .q(armed_q),    .mismatch(copy_mismatch[4]));
    assign mismatch = |copy_mismatch;

    assign address = address_q;
    // write_next announces a write word a cycle ahead of the cycle in which it is written
    assign write_next = write_start;
    assign write_data = shift;
    assign spi_miso = shift[31] && reading_q[0] && position_q[5] && !ignoring_q[0];
    assign spi_miso_oe = !pins_q[1] && armed_q[0];

endmodule
