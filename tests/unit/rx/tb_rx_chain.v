`timescale 1ns / 1ps

`ifndef CHAIN_DIR
`define CHAIN_DIR "tests/cases/rx/chain"
`endif

module tb_rx_chain;

    localparam MAX_CODEWORDS = 1024;
    localparam MAX_DWORDS = 8192;
    localparam PREFIX = 137;
    localparam LEAD_IN = 700;
    localparam TRAILER = 6;
    localparam WORDS = (PREFIX + 300 * (LEAD_IN + MAX_CODEWORDS + TRAILER)) / 20 + 2;

    reg clk = 1'b0;
    reg rst = 1'b1;
    reg [19:0] rx_data = 20'd0;

    always #0.5 clk = ~clk;

    // receive chain with a decoder stand-in of the same latency
    wire         slip_bit;
    wire         slip_packet;
    wire         cw_valid;
    wire [299:0] cw_data;
    wire         head_valid;
    wire [33:0]  head_bits;
    wire [57:0]  ds_history;
    wire         packet_lock;
    wire         codeword_lock;
    wire         lock_loss;
    wire         ds_valid;
    wire [259:0] ds_data;
    wire         ds_uncorrectable;
    wire         out_valid;
    wire [31:0]  out_data;
    wire [6:0]   out_tag;
    wire [7:0]   out_offset;
    wire         frame_start;

    reg  [6:0]   dec_pipe = 7'd0;
    reg  [259:0] dec_data_pipe [0:6];
    reg  [6:0]   flag_pipe = 7'd0;
    wire         dec_valid;
    wire [259:0] dec_data;
    wire         dec_uncorrectable;

    jam_rx_gearbox u_rx_gearbox (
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

    jam_block_lock u_block_lock (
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

    jam_descrambler u_descrambler (
        .clk               (clk),
        .rst               (rst),
        .in_valid          (dec_valid),
        .in_data           (dec_data),
        .in_uncorrectable  (dec_uncorrectable),
        .out_valid         (ds_valid),
        .out_data          (ds_data),
        .out_uncorrectable (ds_uncorrectable),
        .history           (ds_history)
    );

    jam_unpack u_unpack (
        .clk              (clk),
        .rst              (rst),
        .codeword_lock    (codeword_lock),
        .in_valid         (ds_valid),
        .in_data          (ds_data),
        .in_uncorrectable (ds_uncorrectable),
        .head_valid       (head_valid),
        .head_bits        (head_bits),
        .history          (ds_history),
        .out_valid        (out_valid),
        .out_data         (out_data),
        .out_tag          (out_tag),
        .out_offset       (out_offset),
        .frame_start      (frame_start)
    );

    // line: random prefix, random lead-in codewords for lock, the case, a trailer
    reg [19:0]  words [0:WORDS-1];
    reg [299:0] case_codewords [0:MAX_CODEWORDS-1];
    reg [299:0] case_errors [0:MAX_CODEWORDS-1];
    reg [47:0]  expected [0:MAX_DWORDS-1];
    reg [31:0]  counts [0:1];

    task set_bit;
        input integer position;
        input value;
        begin
            words[position / 20][position % 20] = value;
        end
    endtask

    function line_bit;
        input integer position;
        begin
            line_bit = words[position / 20][position % 20];
        end
    endfunction

    integer index;
    integer codeword;
    integer position;
    integer bit_index;
    reg [31:0] random_word;

    initial begin
        $readmemh({`CHAIN_DIR, "/codewords.hex"}, case_codewords);
        $readmemh({`CHAIN_DIR, "/errors.hex"}, case_errors);
        $readmemh({`CHAIN_DIR, "/dwords.hex"}, expected);
        $readmemh({`CHAIN_DIR, "/counts.hex"}, counts);
        for (index = 0; index < WORDS; index = index + 1) begin
            random_word = $random;
            words[index] = random_word[19:0];
        end
        for (codeword = 0; codeword < LEAD_IN + counts[0] + TRAILER; codeword = codeword + 1) begin
            position = PREFIX + 300 * codeword;
            if (codeword >= LEAD_IN && codeword < LEAD_IN + counts[0]) begin
                for (bit_index = 0; bit_index < 300; bit_index = bit_index + 1)
                    set_bit(position + bit_index, case_codewords[codeword - LEAD_IN][bit_index] ^ case_errors[codeword - LEAD_IN][bit_index]);
            end else begin
                random_word = $random;
                set_bit(position, random_word[0]);
                set_bit(position + 1, ~random_word[0]);
                set_bit(position + 150, random_word[1]);
                set_bit(position + 151, ~random_word[1]);
            end
            // the case was scrambled from a history of ones
            if (codeword == LEAD_IN - 1)
                for (bit_index = 222; bit_index < 280; bit_index = bit_index + 1)
                    set_bit(position + bit_index, 1'b1);
        end
    end

    integer cycle = 0;
    integer base = 0;
    always @(posedge clk) begin
        cycle <= cycle + 1;
        rx_data <= words[cycle + 1 - base];
    end

    // decoder stand-in: flags codewords off the true boundary and corrects the
    // case's line errors in codewords on it
    reg         aligned;
    reg [299:0] correction;
    reg [299:0] corrected;
    integer     case_number;
    always @(posedge clk) begin
        aligned = 1'b0;
        correction = 300'd0;
        if (cw_valid) begin
            position = 20 * (cycle - 17 - base);
            aligned = 1'b1;
            for (index = 0; index < 300; index = index + 1)
                if (cw_data[index] !== line_bit(position + (PREFIX - position % 300 + 300) % 300 + index))
                    aligned = 1'b0;
            if ((PREFIX - position % 300 + 300) % 300 >= 20)
                aligned = 1'b0;
            case_number = (position + (PREFIX - position % 300 + 300) % 300 - PREFIX) / 300 - LEAD_IN;
            if (aligned && case_number >= 0 && case_number < counts[0])
                correction = case_errors[case_number];
        end
        corrected = cw_data ^ correction;
        dec_pipe <= {dec_pipe[5:0], cw_valid};
        flag_pipe <= {flag_pipe[5:0], ~aligned};
        dec_data_pipe[0] <= {corrected[279:150], corrected[129:0]};
        for (index = 1; index < 7; index = index + 1)
            dec_data_pipe[index] <= dec_data_pipe[index - 1];
    end

    assign dec_valid = dec_pipe[6];
    assign dec_data = dec_data_pipe[6];
    assign dec_uncorrectable = flag_pipe[6];

    // dword j of case codeword n is due 27 + j cycles after rx_data holds its first word
    integer errors = 0;
    integer checked = 0;
    integer first_cycle;
    integer relative;
    integer number;
    integer slot;
    integer lock_cycle = -1;

    always @(posedge clk) begin
        if (!rst) begin
            if (codeword_lock && lock_cycle < 0)
                lock_cycle = cycle;
            first_cycle = base + (PREFIX + 300 * LEAD_IN) / 20;
            relative = cycle - first_cycle - 27;
            if (relative >= 0) begin
                number = relative / 15;
                slot = relative % 15;
                if (number < counts[0]) begin
                    if (slot < 8) begin
                        if (out_valid !== 1'b1) begin
                            $display("error: codeword %0d dword %0d not out in cycle %0d", number, slot, cycle);
                            errors = errors + 1;
                        end else if ({frame_start, out_offset, out_tag, out_data} !== expected[8 * number + slot]) begin
                            $display("error: codeword %0d dword %0d got offset %0d tag %b data %h, expected offset %0d tag %b data %h",
                                     number, slot, out_offset, out_tag, out_data,
                                     expected[8 * number + slot][46:39], expected[8 * number + slot][38:32], expected[8 * number + slot][31:0]);
                            errors = errors + 1;
                        end
                        checked = checked + 1;
                    end else if (out_valid !== 1'b0) begin
                        $display("error: out_valid in cycle %0d between codewords", cycle);
                        errors = errors + 1;
                    end
                end
            end
        end
    end

    initial begin
        repeat (3) @(negedge clk);
        base = cycle - 1;
        rst = 1'b0;
        wait (cycle > base + (PREFIX + 300 * (LEAD_IN + counts[0])) / 20 + 60);
        $display("tb_rx_chain: codeword lock in cycle %0d, %0d dwords checked at 27 cycles", lock_cycle - base, checked);
        if (lock_cycle < 0 || lock_cycle > base + (PREFIX + 300 * LEAD_IN) / 20) begin
            $display("error: no codeword lock within the lead-in");
            errors = errors + 1;
        end
        if (checked != counts[1]) begin
            $display("error: %0d dwords checked, %0d expected", checked, counts[1]);
            errors = errors + 1;
        end
        if (errors != 0)
            $fatal(1, "tb_rx_chain: %0d errors", errors);
        $display("1 passed, 0 failed");
        $finish;
    end

endmodule
