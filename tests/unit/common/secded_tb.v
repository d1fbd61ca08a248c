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
    integer trial, a, b, c;

    secded_enc #(.K(K)) enc (.data(data), .code(code));
    secded_dec #(.K(K)) dec (.code(damaged), .corrected(corrected), .data(out), .single(single), .double(double));

    // the marking decoder, and the same decoder reading back its own mark
    wire [N-1:0] mark_corrected, again_corrected;
    wire [K-1:0] mark_out, again_out;
    wire mark_single, mark_double, again_single, again_double;
    reg  [N-1:0] remarked;
    secded_dec #(.K(K), .MARK(1)) mark_dec (.code(damaged), .corrected(mark_corrected), .data(mark_out),
                                            .single(mark_single), .double(mark_double));
    secded_dec #(.K(K), .MARK(1)) again_dec (.code(remarked), .corrected(again_corrected), .data(again_out),
                                             .single(again_single), .double(again_double));
    wire marked = mark_double && damaged[N-1:K] == mark_corrected[N-1:K];
    wire again_marked = again_double && remarked[N-1:K] == again_corrected[N-1:K];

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
                    if (mark_single !== single || mark_double !== double || mark_corrected !== corrected || marked) begin
                        errors = errors + 1; $display("K=%0d single flip %0d decoded differently when marking", K, a);
                    end
                    for (b = a + 1; b < N; b = b + 1) begin
                        damaged = code ^ ({{(N-1){1'b0}}, 1'b1} << a) ^ ({{(N-1){1'b0}}, 1'b1} << b);
                        #1;
                        if (single || !double) begin errors = errors + 1; $display("K=%0d double flip %0d %0d missed", K, a, b); end
                        // a double error comes out marked with its data kept; the mark reads back
                        // as marked and unchanged, and any one more flip of it is uncorrectable
                        // and no longer marked
                        if (!mark_double || marked || mark_corrected[K-1:0] !== damaged[K-1:0]) begin
                            errors = errors + 1; $display("K=%0d double flip %0d %0d not marked", K, a, b);
                        end
                        if (trial < 2) begin
                            remarked = mark_corrected;
                            #1;
                            if (!again_double || !again_marked || again_corrected !== remarked) begin
                                errors = errors + 1; $display("K=%0d mark of flips %0d %0d not known", K, a, b);
                            end
                            for (c = 0; c < N; c = c + 1) begin
                                remarked = mark_corrected ^ ({{(N-1){1'b0}}, 1'b1} << c);
                                #1;
                                if (again_single || !again_double || again_marked) begin
                                    errors = errors + 1; $display("K=%0d mark of flips %0d %0d with flip %0d passed", K, a, b, c);
                                end
                            end
                        end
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
