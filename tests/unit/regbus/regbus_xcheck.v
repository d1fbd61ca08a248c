`timescale 1ns/1ps

// four-state run: no output may be unknown once the power-up reset has ended
module regbus_xcheck;

    reg core_clk = 1'b0;
    always #5.882 core_clk = !core_clk;
    reg [2:0] core_rst_por = 3'b111;

    reg spi_sck = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;
    reg [63:0] ingress_events = 64'd0;
    reg [15:0] buffer_events = 16'd0;
    reg [14:0] unit_events = 15'd0;

    wire         spi_miso, spi_miso_oe, mdc, mdio_out, mdio_oe;
    wire [95:0]  cfg_release_delay;
    wire [35:0]  cfg_cell_reserve, cfg_queue_reserve;
    wire [11:0]  cfg_default_action, cfg_error_action;
    wire [395:0] cfg_trunc_length;
    wire [38:0]  reset_request;
    wire         timebase_load_toggle;
    wire [31:0]  timebase_load_value;
    wire         host_valid, host_write;
    wire [18:0]  host_index;
    wire [63:0]  host_data;
    wire         voter_error, ecc_corrected, ecc_uncorrectable;

    register_bus #(.GOLDEN(1)) dut (
        .core_clk(core_clk), .core_rst_por(core_rst_por),
        .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi),
        .spi_miso(spi_miso), .spi_miso_oe(spi_miso_oe),
        .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(1'b1),
        .cfg_release_delay(cfg_release_delay), .cfg_cell_reserve(cfg_cell_reserve),
        .cfg_queue_reserve(cfg_queue_reserve), .cfg_default_action(cfg_default_action),
        .cfg_error_action(cfg_error_action), .cfg_trunc_length(cfg_trunc_length),
        .reset_request(reset_request),
        .now(96'd0), .timebase_load_toggle(timebase_load_toggle), .timebase_load_value(timebase_load_value),
        .host_valid(host_valid), .host_write(host_write), .host_index(host_index), .host_data(host_data),
        .host_ready(1'b0), .host_done(1'b0), .host_read_data(64'd0), .host_read_error(1'b0),
        .table_ready(1'b1), .plls_locked(1'b1), .synth_lock(1'b1), .ref_10m_present(1'b1),
        .clock_ok(10'h3FF), .link_up(2'b11),
        .ingress_events(ingress_events), .congestion_drop(8'd0), .lookup_events(9'd0),
        .buffer_events(buffer_events), .merge_events(4'd0), .egress_events(16'd0),
        .unit_ecc_corrected({1'b0, ecc_corrected, unit_events[12:0]}),
        .unit_ecc_uncorrectable({1'b0, ecc_uncorrectable, 13'd0}),
        .unit_voter_error({1'b0, voter_error, 13'd0}),
        .voter_error(voter_error), .ecc_corrected(ecc_corrected), .ecc_uncorrectable(ecc_uncorrectable)
    );

    wire [1290:0] outputs = {spi_miso, spi_miso_oe, mdc, mdio_out, mdio_oe, cfg_release_delay, cfg_cell_reserve,
                             cfg_queue_reserve, cfg_default_action, cfg_error_action, cfg_trunc_length, reset_request,
                             timebase_load_toggle, timebase_load_value, host_valid, host_write, host_index, host_data,
                             voter_error, ecc_corrected, ecc_uncorrectable};

    integer errors = 0;
    integer i;
    reg [31:0] word;
    reg checking = 1'b0;
    reg plant;

    always @(negedge core_clk) begin
        ingress_events <= {$random, $random};
        if (plant) ingress_events[0] <= 1'bx;
        buffer_events <= $random;
        unit_events <= $random;
        if (checking && ^outputs === 1'bx) begin
            errors = errors + 1;
            if (errors < 5) $display("  unknown output at %0t ns", $time);
        end
    end

    task spi_bit(input out, output in);
        begin
            spi_mosi = out;
            #50;
            in = spi_miso;
            spi_sck = 1'b1;
            #50;
            spi_sck = 1'b0;
        end
    endtask

    // read ID, then a counter
    task spi_read(input [15:0] address, output [31:0] value);
        reg [31:0] header;
        reg        bit_in;
        begin
            header = {8'h03, address, 8'h00};
            spi_cs_n = 1'b0;
            #50;
            for (i = 31; i >= 0; i = i - 1) spi_bit(header[i], bit_in);
            for (i = 31; i >= 0; i = i - 1) begin
                spi_bit(1'b0, bit_in);
                value[i] = bit_in;
            end
            #50;
            spi_cs_n = 1'b1;
            #100;
        end
    endtask

    initial begin
        plant = $test$plusargs("plant");
        repeat (4) @(negedge core_clk);
        core_rst_por = 3'b000;
        @(negedge core_clk);
        checking = 1'b1;
        repeat (600) @(negedge core_clk);
        spi_read(16'h000, word);
        if (word !== 32'h5441_0101) begin errors = errors + 1; $display("  ID reads %h", word); end
        spi_read(16'h100, word);
        if (^word === 1'bx) begin errors = errors + 1; $display("  counter reads %h", word); end
        repeat (100) @(negedge core_clk);
        if (errors == 0) $display("PASS xcheck");
        else $display("FAIL xcheck (%0d errors)", errors);
        $finish;
    end

endmodule
