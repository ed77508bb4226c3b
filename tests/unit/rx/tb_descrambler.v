`timescale 1ns / 1ps

module tb_descrambler;

    reg          clk = 1'b0;
    reg          rst = 1'b1;
    reg          in_valid = 1'b0;
    reg  [259:0] in_data = 260'd0;
    reg          in_uncorrectable = 1'b0;
    wire         out_valid;
    wire [259:0] out_data;
    wire         out_uncorrectable;
    wire [57:0]  history;

    jam_descrambler dut (
        .clk               (clk),
        .rst               (rst),
        .in_valid          (in_valid),
        .in_data           (in_data),
        .in_uncorrectable  (in_uncorrectable),
        .out_valid         (out_valid),
        .out_data          (out_data),
        .out_uncorrectable (out_uncorrectable),
        .history           (history)
    );

    always #0.5 clk = ~clk;

    // bit-serial scrambler, history all ones
    reg [57:0] scrambler = {58{1'b1}};
    reg [255:0] plain;
    reg [255:0] scrambled;
    reg [3:0]   headers;

    task scramble_codeword;
        integer index;
        reg line_bit;
        begin
            for (index = 0; index < 256; index = index + 1) begin
                line_bit = plain[index] ^ scrambler[38] ^ scrambler[57];
                scrambled[index] = line_bit;
                scrambler = {scrambler[56:0], line_bit};
            end
        end
    endtask

    integer errors = 0;
    integer checked = 0;
    integer codeword;
    integer gap;
    reg [259:0] expected;
    reg [57:0]  expected_history;
    reg         expected_flag;
    reg         expect_output = 1'b0;
    reg [31:0]  random_word;
    integer     word;

    always @(posedge clk) begin
        if (!rst) begin
            if (out_valid !== expect_output) begin
                $display("error: out_valid %b, expected %b", out_valid, expect_output);
                errors = errors + 1;
            end else if (out_valid && codeword >= 1) begin
                if (out_data !== expected || out_uncorrectable !== expected_flag) begin
                    $display("error: codeword %0d descrambled wrongly", codeword);
                    errors = errors + 1;
                end
                if (history !== expected_history) begin
                    $display("error: codeword %0d history differs from its last 58 scrambled bits", codeword);
                    errors = errors + 1;
                end
                checked = checked + 1;
            end
        end
    end

    initial begin
        repeat (3) @(negedge clk);
        rst = 1'b0;
        for (codeword = 0; codeword < 60; codeword = codeword + 1) begin
            for (word = 0; word < 8; word = word + 1) begin
                random_word = $random;
                plain[32*word +: 32] = random_word;
            end
            random_word = $random;
            headers = random_word[3:0];
            scramble_codeword;
            in_data = {scrambled[255:128], headers[3:2], scrambled[127:0], headers[1:0]};
            in_uncorrectable = random_word[4];
            in_valid = 1'b1;
            @(negedge clk);
            expected = {plain[255:128], headers[3:2], plain[127:0], headers[1:0]};
            expected_flag = random_word[4];
            expected_history = scrambled[255:198];
            expect_output = 1'b1;
            in_valid = 1'b0;
            in_data = ~in_data;
            @(negedge clk);
            expect_output = 1'b0;
            gap = (codeword % 4 == 0) ? 0 : 13;
            repeat (gap) @(negedge clk);
        end
        @(negedge clk);
        $display("tb_descrambler: %0d codewords checked", checked);
        if (checked != 59)
            errors = errors + 1;
        if (errors != 0)
            $fatal(1, "tb_descrambler: %0d errors", errors);
        $display("1 passed, 0 failed");
        $finish;
    end

endmodule
