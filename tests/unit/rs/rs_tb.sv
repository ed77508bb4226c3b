`timescale 1ns / 1ps

module rs_tb;

    localparam ENCODER_LATENCY = 1;
    localparam DECODER_LATENCY = 7;
    localparam CODEWORD_CYCLES = 15;
    localparam CLOSEST_CYCLES = 7;
    localparam WIDTH = 1132;
    localparam MAXIMUM = 4096;
    localparam KINDS = 11;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #0.444 clk = ~clk;

    // encoder feeds the decoder through an error mask
    reg          encoder_in_valid = 1'b0;
    reg  [259:0] encoder_in_data = 260'd0;
    wire         encoder_out_valid;
    wire [299:0] encoder_out_codeword;
    reg  [299:0] error_mask = 300'd0;
    wire         decoder_out_valid;
    wire [259:0] decoder_out_data;
    wire         decoder_out_uncorrectable;
    wire [1:0]   decoder_out_corrected;

    jam_rs_encoder u_encoder (
        .clk(clk),
        .rst(rst),
        .in_valid(encoder_in_valid),
        .in_data(encoder_in_data),
        .out_valid(encoder_out_valid),
        .out_codeword(encoder_out_codeword)
    );

    jam_rs_decoder u_decoder (
        .clk(clk),
        .rst(rst),
        .in_valid(encoder_out_valid),
        .in_codeword(encoder_out_codeword ^ error_mask),
        .out_valid(decoder_out_valid),
        .out_data(decoder_out_data),
        .out_uncorrectable(decoder_out_uncorrectable),
        .out_corrected(decoder_out_corrected)
    );

    reg [WIDTH-1:0] vectors [0:MAXIMUM];
    integer         vector_count;
    integer         failures = 0;
    integer         checked = 0;
    integer         cycle = 0;

    // per kind: vectors, flagged, left with wrong data
    integer kind_total [0:KINDS-1];
    integer kind_flagged [0:KINDS-1];
    integer kind_wrong [0:KINDS-1];

    task automatic fail(input [8*64-1:0] what, input integer index);
        begin
            failures = failures + 1;
            if (failures <= 20) begin
                $display("FAIL cycle %0d vector %0d: %0s", cycle, index, what);
            end
        end
    endtask

    // expected arrivals, by cycle
    integer encoder_due [0:3];
    integer encoder_index [0:3];
    integer decoder_due [0:3];
    integer decoder_index [0:3];
    integer encoder_head = 0;
    integer encoder_tail = 0;
    integer decoder_head = 0;
    integer decoder_tail = 0;

    reg [WIDTH-1:0] entry;
    integer         current_index = 0;

    // gaps from a fixed LFSR so every simulator sees the same traffic
    reg [15:0] lfsr = 16'hace1;

    // outputs count from the first clock edge under reset
    reg reset_applied = 1'b0;

    always @(posedge clk) begin
        if (rst) begin
            reset_applied <= 1'b1;
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;

        if (reset_applied) begin
            check_outputs();
        end

        if (encoder_in_valid && !rst) begin
            encoder_due[encoder_tail % 4] = cycle + ENCODER_LATENCY;
            encoder_index[encoder_tail % 4] = current_index;
            encoder_tail = encoder_tail + 1;
        end

        // a reset drops every codeword in flight
        if (rst) begin
            encoder_head = encoder_tail;
            decoder_head = decoder_tail;
        end
    end

    task automatic check_outputs;
        begin
            if (!rst && $isunknown({encoder_out_valid, decoder_out_valid})) begin
                fail("valid unknown after reset", -1);
            end

            if (encoder_out_valid) begin
                if (encoder_head == encoder_tail || encoder_due[encoder_head % 4] != cycle) begin
                    fail("encoder output at an unexpected cycle", -1);
                end else begin
                    entry = vectors[encoder_index[encoder_head % 4] + 1];
                    if (encoder_out_codeword !== entry[559:260]) begin
                        fail("encoder codeword", encoder_index[encoder_head % 4]);
                    end
                    if (!rst) begin
                        decoder_due[decoder_tail % 4] = cycle + DECODER_LATENCY;
                        decoder_index[decoder_tail % 4] = encoder_index[encoder_head % 4];
                        decoder_tail = decoder_tail + 1;
                    end
                    encoder_head = encoder_head + 1;
                end
            end else if (encoder_head != encoder_tail && encoder_due[encoder_head % 4] <= cycle) begin
                fail("encoder output missing", encoder_index[encoder_head % 4]);
                encoder_head = encoder_head + 1;
            end

            if (!rst && !decoder_out_valid && (decoder_out_uncorrectable !== 1'b0 || decoder_out_corrected !== 2'd0)) begin
                fail("decoder flags set without out_valid", -1);
            end

            if (decoder_out_valid) begin
                if (decoder_head == decoder_tail || decoder_due[decoder_head % 4] != cycle) begin
                    fail("decoder output at an unexpected cycle", -1);
                end else begin
                    check_decoder(decoder_index[decoder_head % 4]);
                    decoder_head = decoder_head + 1;
                end
            end else if (decoder_head != decoder_tail && decoder_due[decoder_head % 4] <= cycle) begin
                fail("decoder output missing", decoder_index[decoder_head % 4]);
                decoder_head = decoder_head + 1;
            end
        end
    endtask

    task automatic check_decoder(input integer index);
        reg [WIDTH-1:0] vector;
        integer         kind;
        begin
            vector = vectors[index + 1];
            kind = {24'd0, vector[1131:1124]};
            checked = checked + 1;
            kind_total[kind] = kind_total[kind] + 1;
            if (decoder_out_uncorrectable === 1'b1) begin
                kind_flagged[kind] = kind_flagged[kind] + 1;
            end
            if (decoder_out_data !== vector[259:0]) begin
                kind_wrong[kind] = kind_wrong[kind] + 1;
            end
            if (decoder_out_data !== vector[1119:860]) begin
                fail("decoder data", index);
            end
            if (decoder_out_uncorrectable !== vector[1122]) begin
                fail("decoder uncorrectable flag", index);
            end
            if (decoder_out_corrected !== vector[1121:1120]) begin
                fail("decoder corrected count", index);
            end
        end
    endtask

    task automatic send(input integer index, input integer gap);
        reg [WIDTH-1:0] vector;
        integer         wait_cycles;
        begin
            vector = vectors[index + 1];
            current_index = index;
            encoder_in_valid = 1'b1;
            encoder_in_data = vector[259:0];
            error_mask = vector[859:560];
            @(negedge clk);
            encoder_in_valid = 1'b0;
            encoder_in_data = {260{1'bx}};
            for (wait_cycles = 1; wait_cycles < gap; wait_cycles = wait_cycles + 1) begin
                @(negedge clk);
            end
        end
    endtask

    task automatic idle(input integer count);
        integer step;
        begin
            for (step = 0; step < count; step = step + 1) begin
                @(negedge clk);
            end
        end
    endtask

    task automatic check_quiet(input [8*64-1:0] what);
        begin
            if (encoder_head != encoder_tail || decoder_head != decoder_tail) begin
                fail(what, -1);
            end
        end
    endtask

    reg [8*256-1:0] vector_file;
    integer         index;
    integer         gap;
    integer         kind_index;

    initial begin
        if (!$value$plusargs("vectors=%s", vector_file)) begin
            vector_file = "tests/cases/rs/rs_vectors.hex";
        end
        $readmemh(vector_file, vectors);
        entry = vectors[0];
        vector_count = entry[31:0];
        if (vector_count < 1 || vector_count > MAXIMUM) begin
            $fatal(1, "cannot read vectors from %0s", vector_file);
        end
        for (kind_index = 0; kind_index < KINDS; kind_index = kind_index + 1) begin
            kind_total[kind_index] = 0;
            kind_flagged[kind_index] = 0;
            kind_wrong[kind_index] = 0;
        end

        // inputs change on the falling edge
        @(negedge clk);
        idle(4);
        rst = 1'b0;
        idle(3);

        // every vector, one codeword every 15 cycles or a little slower
        for (index = 0; index < vector_count; index = index + 1) begin
            lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
            gap = lfsr[1:0] == 2'b11 ? CODEWORD_CYCLES + {29'd0, lfsr[4:2]} : CODEWORD_CYCLES;
            send(index, gap);
        end
        idle(DECODER_LATENCY + 2);
        check_quiet("outputs still pending after the last vector");

        // the decoder also takes a codeword every 7 cycles
        for (index = 0; index < 200; index = index + 1) begin
            send(index, CLOSEST_CYCLES);
        end
        idle(DECODER_LATENCY + 2);
        check_quiet("outputs still pending after the closest spacing");

        // reset in mid-decode drops the codeword in flight
        send(0, 4);
        rst = 1'b1;
        idle(2);
        rst = 1'b0;

        // a codeword in the first cycle after reset
        send(3, CODEWORD_CYCLES);
        idle(DECODER_LATENCY + 2);
        check_quiet("output missing after a reset");

        // the encoder ignores in_valid during reset, the decoder drops
        // a codeword that the encoder presents during reset
        current_index = 5;
        encoder_in_valid = 1'b1;
        rst = 1'b1;
        idle(1);
        encoder_in_valid = 1'b0;
        rst = 1'b0;
        send(6, 1);
        rst = 1'b1;
        idle(1);
        rst = 1'b0;
        idle(DECODER_LATENCY + 4);
        check_quiet("output pending after a reset");

        send(7, CODEWORD_CYCLES);
        idle(DECODER_LATENCY + 2);
        check_quiet("output missing at the end");

        $display("kind  vectors  flagged  data wrong");
        for (kind_index = 0; kind_index < KINDS; kind_index = kind_index + 1) begin
            $display("%4d  %7d  %7d  %10d", kind_index, kind_total[kind_index], kind_flagged[kind_index], kind_wrong[kind_index]);
        end
        $display("three-symbol errors flagged: %0d of %0d", kind_flagged[7], kind_total[7]);
        if (failures != 0) begin
            $fatal(1, "rs_tb FAILED: %0d failures in %0d decoded codewords", failures, checked);
        end
        $display("rs_tb PASSED: %0d decoded codewords", checked);
        $finish;
    end

endmodule
