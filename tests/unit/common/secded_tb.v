`timescale 1ns/1ps
module secded_check #(parameter K = 64) ();
    localparam M = (K <= 4) ? 3 : (K <= 11) ? 4 : (K <= 26) ? 5 : (K <= 57) ? 6 : (K <= 120) ? 7 : 8;
    localparam N = K + M + 1;

    reg  [K-1:0] data;
    wire [N-1:0] code;
    reg  [N-1:0] damaged;
    wire [N-1:0] corrected;
    wire [K-1:0] out;
    wire single, double;
    integer errors = 0;
    integer trial, a, b;

    secded_enc #(.K(K)) enc (.data(data), .code(code));
    secded_dec #(.K(K)) dec (.code(damaged), .corrected(corrected), .data(out), .single(single), .double(double));

    task run;
        begin
            for (trial = 0; trial < 40; trial = trial + 1) begin
                data = {$random, $random, $random};
                #1;
                damaged = code;
                #1;
                if (single || double || out !== data) begin errors = errors + 1; $display("K=%0d clean word flagged", K); end
                for (a = 0; a < N; a = a + 1) begin
                    damaged = code ^ ({{(N-1){1'b0}}, 1'b1} << a);
                    #1;
                    if (!single || double || out !== data || corrected !== code) begin
                        errors = errors + 1; $display("K=%0d single flip %0d missed", K, a);
                    end
                    for (b = a + 1; b < N; b = b + 1) begin
                        damaged = code ^ ({{(N-1){1'b0}}, 1'b1} << a) ^ ({{(N-1){1'b0}}, 1'b1} << b);
                        #1;
                        if (single || !double) begin errors = errors + 1; $display("K=%0d double flip %0d %0d missed", K, a, b); end
                    end
                end
            end
        end
    endtask
endmodule

module secded_tb;
    secded_check #(.K(64)) k64 ();
    secded_check #(.K(29)) k29 ();
    secded_check #(.K(12)) k12 ();
    secded_check #(.K(10)) k10 ();
    initial begin
        k64.run; k29.run; k12.run; k10.run;
        if (k64.errors + k29.errors + k12.errors + k10.errors == 0) $display("PASS secded");
        else begin $display("FAIL secded"); $fatal(1); end
        $finish;
    end
endmodule
