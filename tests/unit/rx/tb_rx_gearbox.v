`timescale 1ns / 1ps

module tb_rx_gearbox;

    localparam WORDS = 8000;

    reg clk = 1'b0;
    reg rst = 1'b1;
    reg [19:0] rx_data = 20'd0;
    reg slip_bit = 1'b0;
    reg slip_packet = 1'b0;

    wire         cw_valid;
    wire [299:0] cw_data;
    wire         head_valid;
    wire [33:0]  head_bits;

    jam_rx_gearbox dut (
        .clk          (clk),
        .rst          (rst),
        .rx_data      (rx_data),
        .slip_bit     (slip_bit),
        .slip_packet  (slip_packet),
        .cw_valid     (cw_valid),
        .cw_data      (cw_data),
        .head_valid   (head_valid),
        .head_bits    (head_bits)
    );

    always #0.5 clk = ~clk;

    reg [19:0] words [0:WORDS-1];
    integer cycle = 0;
    integer errors = 0;
    integer checked = 0;
    integer suppressed = 0;

    function line_bit;
        input integer position;
        begin
            line_bit = words[position / 20][position % 20];
        end
    endfunction

    function [299:0] line_bits;
        input integer position;
        integer index;
        begin
            for (index = 0; index < 300; index = index + 1)
                line_bits[index] = line_bit(position + index);
        end
    endfunction

    // stimulus
    integer index;
    reg [31:0] random_word;
    initial begin
        for (index = 0; index < WORDS; index = index + 1) begin
            random_word = $random;
            words[index] = random_word[19:0];
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        rx_data <= words[cycle + 1];
    end

    // boundary model: phase of the codeword start in the line, modulo 300
    integer boundary = -1;
    integer slip_seen = 0;
    integer slipped = 0;
    integer heads = 0;
    integer last_valid_cycle = -1;
    integer last_start = 0;
    integer position;
    integer offset_seen [0:19];

    function [33:0] head_expected;
        input integer start;
        integer index;
        begin
            for (index = 0; index < 34; index = index + 1)
                head_expected[index] = line_bit(start + index);
        end
    endfunction

    // a slip sampled at one edge moves the boundary of codewords completed after the next
    always @(posedge clk) begin
        if (rst) begin
            boundary = -1;
            last_valid_cycle = -1;
            slip_seen = 0;
        end else begin
            if (cw_valid === 1'bx || head_valid === 1'bx) begin
                $display("error: cycle %0d valid outputs unknown after reset", cycle);
                errors = errors + 1;
            end
            if (cw_valid) begin
                if (boundary < 0) begin
                    position = 20 * (cycle - 17);
                    boundary = position % 300;
                end else begin
                    position = 20 * (cycle - 17) + boundary % 20;
                    if (position % 300 != boundary) begin
                        $display("error: cycle %0d codeword at line bit %0d, boundary phase %0d expected", cycle, position, boundary);
                        errors = errors + 1;
                    end
                end
                if (cw_data !== line_bits(position)) begin
                    $display("error: cycle %0d codeword at line bit %0d differs", cycle, position);
                    errors = errors + 1;
                end
                if (last_valid_cycle >= 0 && cycle - last_valid_cycle != 15)
                    suppressed = suppressed + (cycle - last_valid_cycle) / 15 - 1;
                offset_seen[position % 20] = offset_seen[position % 20] + 1;
                last_valid_cycle = cycle;
                last_start = position;
                checked = checked + 1;
            end
            if (last_valid_cycle >= 0 && cycle - last_valid_cycle == 2 && slipped == 0) begin
                if (!head_valid) begin
                    $display("error: cycle %0d no head_valid 2 cycles after cw_valid", cycle);
                    errors = errors + 1;
                end else begin
                    heads = heads + 1;
                    if (head_bits !== head_expected(last_start + 300)) begin
                        $display("error: cycle %0d head_bits differ", cycle);
                        errors = errors + 1;
                    end
                end
            end
            if (cw_valid)
                slipped = 0;
            if (boundary >= 0)
                boundary = (boundary + slip_seen) % 300;
            if (slip_seen != 0)
                slipped = 1;
            slip_seen = slip_packet ? 150 : (slip_bit ? 1 : 0);
        end
    end

    // slips at varied phases of the codeword
    task wait_cycles;
        input integer count;
        integer step;
        begin
            for (step = 0; step < count; step = step + 1)
                @(negedge clk);
        end
    endtask

    task pulse_slip;
        input packet;
        begin
            slip_bit = ~packet;
            slip_packet = packet;
            @(negedge clk);
            slip_bit = 1'b0;
            slip_packet = 1'b0;
        end
    endtask

    integer round;
    integer valid_before;
    initial begin
        for (index = 0; index < 20; index = index + 1)
            offset_seen[index] = 0;
        wait_cycles(5);
        rst = 1'b0;
        wait_cycles(100);

        // one-bit slips through every offset, twice
        for (round = 0; round < 42; round = round + 1) begin
            wait_cycles(round % 15);
            pulse_slip(1'b0);
            wait_cycles(45 - round % 15);
        end

        // packet slips with and without carry
        for (round = 0; round < 12; round = round + 1) begin
            wait_cycles((round * 7) % 15);
            pulse_slip(1'b1);
            if (round % 3 == 0) begin
                pulse_slip(1'b0);
            end
            wait_cycles(60);
        end

        // reset in mid-codeword
        wait_cycles(7);
        rst = 1'b1;
        wait_cycles(3);
        rst = 1'b0;
        wait_cycles(80);

        for (index = 0; index < 20; index = index + 1) begin
            if (offset_seen[index] < 2) begin
                $display("error: bit offset %0d seen %0d times", index, offset_seen[index]);
                errors = errors + 1;
            end
        end
        if (suppressed > 66 + 2) begin
            $display("error: %0d codewords suppressed, at most one a slip expected", suppressed);
            errors = errors + 1;
        end
        if (heads < checked - 60) begin
            $display("error: only %0d head bundles checked", heads);
            errors = errors + 1;
        end
        if (checked < 120) begin
            $display("error: only %0d codewords checked", checked);
            errors = errors + 1;
        end
        $display("tb_rx_gearbox: %0d codewords and %0d head bundles checked, %0d suppressed by slips", checked, heads, suppressed);
        if (errors != 0)
            $fatal(1, "tb_rx_gearbox: %0d errors", errors);
        $display("1 passed, 0 failed");
        $finish;
    end

endmodule
