module egress_receive (
    input  wire       erx_clk,
    input  wire [2:0] erx_rst_por,
    input  wire [2:0] erx_rst,
    input  wire [3:0] rxd_rise,
    input  wire [3:0] rxd_fall,
    input  wire       ctl_rise,
    input  wire       ctl_fall,
    output wire       erx_toggle,
    output wire [2:0] link,
    output wire [2:0] frame_start,
    output wire [2:0] hold,
    output wire       mismatch
);

    // state {stretch, link, dv_last}. The stretch holds the count crossings
    // for three cycles after a reset, so that the restart of the counts is not
    // taken for events. The divider for the clock monitor runs through a
    // domain reset, because the monitor is what holds this domain in reset.
    localparam W = 4;
    localparam [W-1:0] RESET = 4'b11_0_0;

    wire [11:0] divider_q;
    wire [11:0] divider_d;
    wire        divider_mismatch;

    wire [3*W-1:0] state_q;
    wire [3*W-1:0] state_d;

    // in-band status is valid between frames, sent alike on both edges
    wire status = !ctl_rise && !ctl_fall && rxd_rise == rxd_fall;

    // clock monitor divider, cleared by the voted reset
    reg toggle;
    wire erx_rst_por_voted = (erx_rst_por[0] & erx_rst_por[1]) | (erx_rst_por[0] & erx_rst_por[2]) | (erx_rst_por[1] & erx_rst_por[2]);

    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : copy
            wire       dv_last = state_q[c*W];
            wire       link_now = state_q[c*W + 1];
            wire [3:0] divider = divider_q[c*4 +: 4];
            wire [1:0] stretch = state_q[c*W + 2 +: 2];
            wire       next_link = status ? rxd_rise[0] : link_now;
            wire [3:0] next_divider = divider + 1'b1;
            wire [1:0] next_stretch = stretch == 2'd0 ? 2'd0 : stretch - 1'b1;
            (* keep *) reg link_flop;
            (* keep *) reg hold_flop;

            assign state_d[c*W +: W] = {next_stretch, next_link, ctl_rise};
            assign divider_d[c*4 +: 4] = next_divider;
            assign frame_start[c] = ctl_rise && !dv_last;

            // the core reads these two while erx_clk may be stopped, so the power-up
            // reset drops the link and holds the counts at once
            always @(posedge erx_clk or posedge erx_rst_por[c])
                if (erx_rst_por[c]) begin
                    link_flop <= 1'b0;
                    hold_flop <= 1'b1;
                end else begin
                    link_flop <= !erx_rst[c] && next_link;
                    hold_flop <= erx_rst[c] || stretch != 2'd0;
                end
            assign link[c] = link_flop;
            assign hold[c] = hold_flop;

            if (c == 0) begin : divide
                always @(posedge erx_clk) toggle <= !erx_rst_por_voted && next_divider[3];
            end
        end
    endgenerate

    wire state_mismatch;
    tmr_reg #(.W(W), .RESET(RESET)) state_r (.clk(erx_clk), .rst(erx_rst), .d(state_d), .q(state_q), .mismatch(state_mismatch));
    tmr_reg #(.W(4)) divider_r (.clk(erx_clk), .rst(erx_rst_por), .d(divider_d), .q(divider_q), .mismatch(divider_mismatch));
    assign mismatch = state_mismatch | divider_mismatch;

    assign erx_toggle = toggle;

endmodule
