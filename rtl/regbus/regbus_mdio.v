module regbus_mdio #(
    parameter HALF = 18
) (
    input  wire        clk,
    input  wire [2:0]  rst,

    input  wire [2:0]  start,
    input  wire [80:0] command,
    output wire [2:0]  busy,
    output wire [15:0] read_data,

    output wire        mdc,
    output wire        mdio_out,
    output wire        mdio_oe,
    input  wire        mdio_in,

    output wire        mismatch
);

    // a command copy is {write data, read, register, PHY}. MDC is HALF cycles high and
    // HALF low (2.36 MHz), and an idle bit with MDIO released follows each frame, so a
    // PHY that holds its last read bit for 300 ns never meets the next preamble.
    wire [2:0] line_q;
    tmr_sync #(.W(1), .RESET(1'b1)) line (.clk(clk), .rst(rst), .d({3{mdio_in}}), .q(line_q));

    wire [2:0]  busy_q, busy_d;
    wire [20:0] bit_index_q, bit_index_d;
    wire [17:0] divider_q, divider_d;
    wire [47:0] shift_q, shift_d;
    wire [8:0]  pins_d;
    // the pins follow copy 0
    /* verilator lint_off UNUSEDSIGNAL */
    wire [8:0]  pins_q;
    /* verilator lint_on UNUSEDSIGNAL */

    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : copy
            wire        active = busy_q[c];
            wire [6:0]  bit_index = bit_index_q[7*c +: 7];
            wire        framing = !bit_index[6];
            wire [5:0]  divider = divider_q[6*c +: 6];
            wire [15:0] shift = shift_q[16*c +: 16];
            wire [26:0] frame_command = command[27*c +: 27];
            wire        reading = frame_command[10];
            wire        bit_end = divider == 2*HALF - 1;

            // preamble, start, opcode, PHY, register, turnaround, data
            wire [63:0] frame = {32'hFFFF_FFFF, 2'b01, reading, !reading, frame_command[4:0],
                                 frame_command[9:5], 2'b10, frame_command[26:11]};

            reg        active_next;
            reg [6:0]  bit_index_next;
            reg [5:0]  divider_next;
            reg [15:0] shift_next;

            always @* begin
                active_next = active;
                bit_index_next = bit_index;
                divider_next = divider;
                shift_next = shift;
                if (!active) begin
                    if (start[c]) begin
                        active_next = 1'b1;
                        bit_index_next = 7'd0;
                        divider_next = 6'd0;
                    end
                end else begin
                    divider_next = bit_end ? 6'd0 : divider + 6'd1;
                    if (bit_end) begin
                        bit_index_next = bit_index + 7'd1;
                        if (!framing) active_next = 1'b0;
                    end

                    // the PHY drives after a rising MDC edge, so sample just before the next one
                    if (reading && framing && bit_index >= 7'd48 && divider == HALF) shift_next = {shift[14:0], line_q[c]};
                end
            end

            assign busy_d[c] = active_next;
            assign bit_index_d[7*c +: 7] = bit_index_next;
            assign divider_d[6*c +: 6] = divider_next;
            assign shift_d[16*c +: 16] = shift_next;
            assign pins_d[3*c +: 3] = {active && framing && !(reading && bit_index >= 7'd46),
                                       frame[6'd63 - bit_index[5:0]],
                                       active && framing && divider >= HALF};
            assign busy[c] = active;
        end
    endgenerate

    wire [4:0] copy_mismatch;
    tmr_reg #(.W(1))  busy_r      (.clk(clk), .rst(rst), .d(busy_d),      .q(busy_q),      .mismatch(copy_mismatch[0]));
    tmr_reg #(.W(7))  bit_index_r (.clk(clk), .rst(rst), .d(bit_index_d), .q(bit_index_q), .mismatch(copy_mismatch[1]));
    tmr_reg #(.W(6))  divider_r   (.clk(clk), .rst(rst), .d(divider_d),   .q(divider_q),   .mismatch(copy_mismatch[2]));
    tmr_reg #(.W(16)) shift_r     (.clk(clk), .rst(rst), .d(shift_d),     .q(shift_q),     .mismatch(copy_mismatch[3]));
    tmr_reg #(.W(3))  pins_r      (.clk(clk), .rst(rst), .d(pins_d),      .q(pins_q),      .mismatch(copy_mismatch[4]));
    assign mismatch = |copy_mismatch;

    assign read_data = shift_q[15:0];
    assign mdc = pins_q[0];
    assign mdio_out = pins_q[1];
    assign mdio_oe = pins_q[2];

endmodule
