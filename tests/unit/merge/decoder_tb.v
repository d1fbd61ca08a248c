module decoder_tb;

    // merge_stamp_decoder against secded_dec: every single and double error of
    // random words, and random patterns of any weight
    reg  [15:0] data;
    reg  [21:0] damaged;
    wire [21:0] code, reference_code;
    wire [15:0] reference_data, data_out;
    wire        reference_single, reference_double, single, double;
    secded_enc #(.K(16)) encoder (.data(data), .code(code));
    secded_dec #(.K(16)) reference (.code(damaged), .corrected(reference_code), .data(reference_data),
                                    .single(reference_single), .double(reference_double));
    merge_stamp_decoder dut (.code(damaged), .data(data_out), .single(single), .double(double));

    integer word, i, j, k, errors, cases;

    task check;
        begin
            #1;
            cases = cases + 1;
            if (data_out !== reference_data || single !== reference_single || double !== reference_double) begin
                errors = errors + 1;
                if (errors <= 10)
                    $display("ERROR code %h: data %h single %b double %b, secded_dec %h %b %b", damaged, data_out,
                             single, double, reference_data, reference_single, reference_double);
            end
        end
    endtask

    initial begin
        errors = 0;
        cases = 0;
        for (word = 0; word < 300; word = word + 1) begin
            data = $random;
            #1;
            damaged = code;
            check;
            for (i = 0; i < 22; i = i + 1) begin
                damaged = code ^ (22'd1 << i);
                check;
                for (j = i + 1; j < 22; j = j + 1) begin
                    damaged = code ^ (22'd1 << i) ^ (22'd1 << j);
                    check;
                end
            end
            for (k = 0; k < 200; k = k + 1) begin
                damaged = code ^ $random;
                check;
            end
        end
        $display("decoder: %0d codewords, %0d differ from secded_dec", cases, errors);
        if (errors == 0) $display("PASS decoder");
        else $display("FAIL decoder");
        $finish;
    end

endmodule
