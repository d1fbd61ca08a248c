module regbus_mdio (
    input  wire        clk,
    input  wire [2:0]  rst,

    input  wire [2:0]  start,
    input  wire [2:0]  reading,
    input  wire [25:0] command,
    output wire [2:0]  busy,
    output wire [15:0] read_data,

    output wire        mdc,
    output wire        mdio_out,
    output wire        mdio_oe,
    input  wire        mdio_in,

    output wire        mismatch
);

    // command is {write data, register, PHY}, and the read bit comes per copy because it
    // decides who drives the line. a bit takes 64 cycles with MDC high in the second half
    // (1.33 MHz), so bit and cycle count as one 13-bit counter. an idle bit with MDIO
    // released follows each frame, so a PHY that holds its last read bit for 300 ns
    // never meets the next preamble.
    wire [2:0]  busy_q, busy_d;
    wire [38:0] count_q, count_d;
    wire [5:0]  pins_d;
    // the pins follow copy 0
    /* verilator lint_off UNUSEDSIGNAL */
    wire [5:0]  pins_q;
    /* verilator lint_on UNUSEDSIGNAL */

    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : copy
            wire        active = busy_q[c];
            wire [12:0] count = count_q[13*c +: 13];
            wire        framing = !count[12];
            // from bit 46 on, the turnaround and data of a read
            wire        released = count[11] && (count[10] || &count[9:7]);

            assign busy_d[c] = active ? !(count[12] && &count[5:0]) : start[c];
            assign count_d[13*c +: 13] = active ? count + 13'd1 : 13'd0;
            assign pins_d[2*c +: 2] = {active && framing && !(reading[c] && released),
                                       active && framing && count[5]};
            assign busy[c] = active;
        end
    endgenerate

    wire [1:0] copy_mismatch;
    tmr_reg #(.W(1))  busy_r  (.clk(clk), .rst(rst), .d(busy_d),  .q(busy_q),  .mismatch(copy_mismatch[0]));
    tmr_reg #(.W(13)) count_r (.clk(clk), .rst(rst), .d(count_d), .q(count_q), .mismatch(copy_mismatch[1]));
    wire pins_mismatch;
    tmr_reg #(.W(2))  pins_r  (.clk(clk), .rst(rst), .d(pins_d),  .q(pins_q),  .mismatch(pins_mismatch));
    assign mismatch = |copy_mismatch || pins_mismatch;

    // frame bits and read data are data, handled by copy 0: preamble, start, opcode, PHY,
    // register, turnaround, data
    wire [12:0] count0 = count_q[12:0];
    wire [63:0] frame = {32'hFFFF_FFFF, 2'b01, reading[0], !reading[0], command[4:0], command[9:5],
                         2'b10, command[25:10]};
    wire rst_voted = (rst[0] & rst[1]) | (rst[0] & rst[2]) | (rst[1] & rst[2]);
    reg         data_out;
    always @(posedge clk) data_out <= rst_voted ? 1'b1 : frame[6'd63 - count0[11:6]];

    // the PHY drives after a rising MDC edge, so the line is sampled just before the next one
    reg  [1:0]  line;
    reg  [15:0] shift;
    wire        sample = busy_q[0] && reading[0] && !count0[12] && &count0[11:10] && count0[5:0] == 6'd32;
    always @(posedge clk) begin
        line <= rst_voted ? 2'b11 : {line[0], mdio_in};
        if (rst_voted) shift <= 16'd0;
        else if (sample) shift <= {shift[14:0], line[1]};
    end

    assign read_data = shift;
    assign mdc = pins_q[0];
    assign mdio_out = data_out;
    assign mdio_oe = pins_q[1];

endmodule
