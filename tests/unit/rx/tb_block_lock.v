`timescale 1ns / 1ps

module tb_block_lock;

    localparam WORDS = 16384;

    reg clk = 1'b0;
    reg rst = 1'b1;
    reg [19:0] rx_data = 20'd0;

    wire         slip_bit;
    wire         slip_packet;
    wire         cw_valid;
    wire [299:0] cw_data;
    wire         head_valid;
    wire [33:0]  head_bits;
    wire         packet_lock;
    wire         codeword_lock;
    wire         lock_loss;

    reg  [6:0] dec_pipe = 7'd0;
    reg  [6:0] flag_pipe = 7'd0;
    wire       dec_valid;
    wire       dec_uncorrectable;

    jam_rx_gearbox u_gearbox (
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

    jam_block_lock dut (
        .clk               (clk),
        .rst               (rst),
        .cw_valid          (cw_valid),
        .header_a          (cw_data[1:0]),
        .header_b          (cw_data[151:150]),
        .dec_valid         (dec_valid),
        .dec_uncorrectable (dec_uncorrectable),
        .slip_bit          (slip_bit),
        .slip_packet       (slip_packet),
        .packet_lock       (packet_lock),
        .codeword_lock     (codeword_lock),
        .lock_loss         (lock_loss)
    );

    always #0.5 clk = ~clk;

    // line: random bits with valid headers on the true boundary
    reg [19:0] words [0:WORDS-1];
    reg        header_broken [0:WORDS*20/300];
    reg        flag_forced [0:WORDS*20/300];
    integer true_start = 0;
    integer cycle = 0;
    integer base = 0;
    integer errors = 0;

    function line_bit;
        input integer position;
        begin
            line_bit = words[position / 20][position % 20];
        end
    endfunction

    task set_bit;
        input integer position;
        input value;
        begin
            words[position / 20][position % 20] = value;
        end
    endtask

    task build_line;
        input integer start;
        integer index;
        integer codeword;
        integer position;
        reg [31:0] random_word;
        begin
            true_start = start;
            for (index = 0; index < WORDS; index = index + 1) begin
                random_word = $random;
                words[index] = random_word[19:0];
            end
            for (codeword = 0; start + 300 * codeword + 300 < WORDS * 20; codeword = codeword + 1) begin
                position = start + 300 * codeword;
                random_word = $random;
                set_bit(position, random_word[0]);
                set_bit(position + 1, ~random_word[0]);
                set_bit(position + 150, random_word[1]);
                set_bit(position + 151, ~random_word[1]);
                header_broken[codeword] = 1'b0;
                flag_forced[codeword] = 1'b0;
            end
        end
    endtask

    task break_header;
        input integer codeword;
        integer position;
        begin
            position = true_start + 300 * codeword;
            set_bit(position, 1'b1);
            set_bit(position + 1, 1'b1);
            header_broken[codeword] = 1'b1;
        end
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;
        rx_data <= words[(cycle + 1 - base) % WORDS];
    end

    // decoder stand-in: correctable when the codeword sits on the true boundary, unless forced
    integer start_word;
    integer codeword_index;
    reg     aligned;
    reg     forced;
    reg     last_aligned = 1'b0;
    integer index;

    always @(posedge clk) begin
        aligned = 1'b0;
        forced = 1'b0;
        if (cw_valid) begin
            start_word = cycle - 17 - base;
            codeword_index = (20 * start_word + 19 - true_start) / 300;
            if (20 * start_word + 19 - true_start >= 0 && true_start + 300 * codeword_index >= 20 * start_word) begin
                aligned = 1'b1;
                for (index = 0; index < 300; index = index + 1)
                    if (cw_data[index] !== line_bit(true_start + 300 * codeword_index + index))
                        aligned = 1'b0;
                forced = flag_forced[codeword_index];
            end
        end
        if (cw_valid)
            last_aligned <= aligned;
        dec_pipe <= {dec_pipe[5:0], cw_valid};
        flag_pipe <= {flag_pipe[5:0], ~aligned | forced};
    end

    assign dec_valid = dec_pipe[6];
    assign dec_uncorrectable = flag_pipe[6];

    // checker of the lock table
    integer good_headers = 0;
    integer bad_headers = 0;
    integer good_decodes = 0;
    integer bad_decodes = 0;
    reg expect_slip_bit = 1'b0;
    reg expect_slip_packet = 1'b0;
    reg expect_packet_lock = 1'b0;
    reg expect_codeword_lock = 1'b0;
    reg expect_lock_loss = 1'b0;
    reg headers_valid;
    integer packet_locks = 0;
    integer codeword_locks = 0;
    integer losses = 0;
    integer packet_slips = 0;

    always @(posedge clk) begin
        if (rst) begin
            good_headers = 0;
            bad_headers = 0;
            good_decodes = 0;
            bad_decodes = 0;
            expect_slip_bit = 1'b0;
            expect_slip_packet = 1'b0;
            expect_packet_lock = 1'b0;
            expect_codeword_lock = 1'b0;
            expect_lock_loss = 1'b0;
        end else begin
            if (slip_bit !== expect_slip_bit || slip_packet !== expect_slip_packet || packet_lock !== expect_packet_lock
                    || codeword_lock !== expect_codeword_lock || lock_loss !== expect_lock_loss) begin
                $display("error: cycle %0d outputs slip %b%b lock %b%b loss %b, expected %b%b %b%b %b", cycle,
                         slip_bit, slip_packet, packet_lock, codeword_lock, lock_loss,
                         expect_slip_bit, expect_slip_packet, expect_packet_lock, expect_codeword_lock, expect_lock_loss);
                errors = errors + 1;
            end
            if (packet_lock & ~expect_packet_lock)
                packet_locks = packet_locks + 1;
            expect_slip_bit = 1'b0;
            expect_slip_packet = 1'b0;
            expect_lock_loss = 1'b0;
            headers_valid = (cw_data[0] ^ cw_data[1]) & (cw_data[150] ^ cw_data[151]);
            if (dec_valid && packet_lock) begin
                if (dec_uncorrectable) begin
                    good_decodes = 0;
                    bad_decodes = bad_decodes + 1;
                    if (bad_decodes == 4) begin
                        bad_decodes = 0;
                        if (codeword_lock) begin
                            expect_codeword_lock = 1'b0;
                            expect_lock_loss = 1'b1;
                            losses = losses + 1;
                        end else begin
                            expect_slip_packet = 1'b1;
                            bad_headers = 0;
                            packet_slips = packet_slips + 1;
                        end
                    end
                end else begin
                    bad_decodes = 0;
                    if (!codeword_lock) begin
                        good_decodes = good_decodes + 1;
                        if (good_decodes == 4) begin
                            good_decodes = 0;
                            expect_codeword_lock = 1'b1;
                            codeword_locks = codeword_locks + 1;
                        end
                    end
                end
            end
            if (cw_valid && !packet_lock) begin
                if (!headers_valid) begin
                    expect_slip_bit = 1'b1;
                    good_headers = 0;
                end else begin
                    good_headers = good_headers + 1;
                    if (good_headers == 16) begin
                        good_headers = 0;
                        bad_headers = 0;
                        good_decodes = 0;
                        bad_decodes = 0;
                        expect_packet_lock = 1'b1;
                    end
                end
            end
            if (cw_valid && packet_lock) begin
                if (headers_valid) begin
                    bad_headers = 0;
                end else begin
                    bad_headers = bad_headers + 1;
                    if (bad_headers == 4) begin
                        bad_headers = 0;
                        good_headers = 0;
                        expect_packet_lock = 1'b0;
                        expect_codeword_lock = 1'b0;
                        expect_lock_loss = codeword_lock;
                        if (codeword_lock)
                            losses = losses + 1;
                    end
                end
            end
        end
    end

    // scenario helpers
    task wait_cycles;
        input integer count;
        integer step;
        begin
            for (step = 0; step < count; step = step + 1)
                @(negedge clk);
        end
    endtask

    task wait_lock;
        input integer limit;
        integer waited;
        begin
            waited = 0;
            while (!codeword_lock && waited < limit) begin
                @(negedge clk);
                waited = waited + 1;
            end
            if (!codeword_lock) begin
                $display("error: no codeword lock after %0d cycles (start %0d)", limit, true_start);
                errors = errors + 1;
            end else begin
                $display("start %0d: codeword lock after %0d cycles", true_start, waited);
            end
        end
    endtask

    // codeword on the true boundary that arrives next, counted from the current cycle
    function integer next_codeword;
        input integer ahead;
        begin
            next_codeword = (20 * (cycle - base) - true_start) / 300 + 1 + ahead;
        end
    endfunction

    integer trial;
    integer first;
    integer starts [0:9];
    initial begin
        starts[0] = 0;
        starts[1] = 1;
        starts[2] = 19;
        starts[3] = 20;
        starts[4] = 149;
        starts[5] = 150;
        starts[6] = 151;
        starts[7] = 299;
        starts[8] = 137;
        starts[9] = 222;
        for (trial = 0; trial < 10; trial = trial + 1) begin
            rst = 1'b1;
            build_line(starts[trial]);
            wait_cycles(4);
            base = cycle - 2;
            rst = 1'b0;
            wait_lock(12000);

            // header rules: three broken in a row are tolerated, the fourth loses lock
            if (trial == 2 || trial == 5) begin
                first = next_codeword(2);
                for (index = 0; index < 3; index = index + 1)
                    break_header(first + index);
                wait_cycles(15 * 8);
                if (!codeword_lock) begin
                    $display("error: lock lost after three broken headers");
                    errors = errors + 1;
                end
                first = next_codeword(2);
                for (index = 0; index < 4; index = index + 1)
                    break_header(first + index);
                wait_cycles(15 * 8);
                if (packet_lock) begin
                    $display("error: packet lock held after four broken headers");
                    errors = errors + 1;
                end
                wait_lock(12000);
            end

            // decode rules: three flagged are tolerated, the fourth drops to packet lock
            if (trial == 3 || trial == 7) begin
                first = next_codeword(2);
                for (index = 0; index < 3; index = index + 1)
                    flag_forced[first + index] = 1'b1;
                wait_cycles(15 * 8);
                if (!codeword_lock) begin
                    $display("error: lock lost after three flagged codewords");
                    errors = errors + 1;
                end
                first = next_codeword(2);
                for (index = 0; index < 4; index = index + 1)
                    flag_forced[first + index] = 1'b1;
                wait_cycles(15 * 7);
                if (codeword_lock || !packet_lock) begin
                    $display("error: locks %b%b after four flagged codewords", packet_lock, codeword_lock);
                    errors = errors + 1;
                end
                wait_lock(200);

                // four flagged drop lock again, four more slip half a codeword away and back
                first = next_codeword(1);
                for (index = 0; index < 4; index = index + 1)
                    flag_forced[first + index] = 1'b1;
                first = next_codeword(7);
                for (index = 0; index < 4; index = index + 1)
                    flag_forced[first + index] = 1'b1;
                wait_cycles(15 * 12);
                wait_lock(1000);
            end

            // header loss from packet lock alone gives no lock_loss pulse
            if (trial == 9) begin
                first = next_codeword(2);
                for (index = 0; index < 4; index = index + 1) begin
                    flag_forced[first + index] = 1'b1;
                    break_header(first + 4 + index);
                end
                wait_cycles(15 * 12);
                if (packet_lock) begin
                    $display("error: packet lock held after four broken headers");
                    errors = errors + 1;
                end
                wait_lock(12000);
            end

            wait_cycles(15 * 6);
            if (!codeword_lock || !last_aligned) begin
                $display("error: trial %0d ends with lock %b on an aligned codeword %b", trial, codeword_lock, last_aligned);
                errors = errors + 1;
            end
        end
        $display("tb_block_lock: %0d codeword locks, %0d losses, %0d packet slips", codeword_locks, losses, packet_slips);
        if (losses < 4 || packet_slips < 6) begin
            $display("error: loss rules not all exercised");
            errors = errors + 1;
        end
        if (errors != 0)
            $fatal(1, "tb_block_lock: %0d errors", errors);
        $display("1 passed, 0 failed");
        $finish;
    end

endmodule
