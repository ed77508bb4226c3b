`timescale 1ns / 1ps

module transmit_tb;

    import tx_bench_pkg::*;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #0.444 clk = ~clk;

    reg         codeword_lock = 1'b0;
    reg         rx_cw_valid = 1'b0;
    reg         in_valid = 1'b0;
    reg  [31:0] in_data = 32'd0;
    reg  [7:0]  in_tag = 8'd0;
    wire [6:0]  fifo_level;
    wire        fill_dropped;
    wire        dword_lost;
    wire        crc_replaced;
    wire [19:0] tx_data;

    jam_transmit u_transmit (
        .clk           (clk),
        .rst           (rst),
        .codeword_lock (codeword_lock),
        .rx_cw_valid   (rx_cw_valid),
        .in_valid      (in_valid),
        .in_data       (in_data),
        .in_tag        (in_tag),
        .fifo_level    (fifo_level),
        .fill_dropped  (fill_dropped),
        .dword_lost    (dword_lost),
        .crc_replaced  (crc_replaced),
        .tx_data       (tx_data)
    );

    typedef struct packed {
        logic [31:0] value;
        logic [7:0]  tag;
        int          codeword;
        int          position;
        int          earliest;
        bit          timed;
    } dword_t;

    // scenario settings
    int  rx_origin;
    int  lock_on;
    int  lock_off;
    int  insert_percent;
    int  delete_percent;
    int  error_percent;
    bit  check_latency;

    int now = 0;
    int failures = 0;
    int scenario_failures;

    task automatic fail(input string message);
        failures++;
        scenario_failures++;
        if (failures <= 30)
            $display("FAIL cycle %0d: %s", now, message);
    endtask

    // traffic source: the dwords jam_insert would hand over
    dword_t send_queue[$];
    dword_t expected[$];
    int     frame_state;
    int     frame_left;
    int     gap_left;
    bit     frame_recompute;
    logic [31:0] source_crc;
    logic [31:0] sent_crc;
    int     expected_replaced;
    int     error_left;
    int     gap_extra;

    function automatic logic [31:0] random_data();
        logic [31:0] value;
        value = $urandom;
        value[7] = 1'b1;
        return value;
    endfunction

    function automatic logic [7:0] make_tag(input bit is_data, input bit in_frame, input bit fill);
        logic [7:0] tag;
        tag = 8'd0;
        tag[TAG_DATA] = is_data;
        tag[TAG_IN_FRAME] = in_frame;
        tag[TAG_FILL] = fill;
        return tag;
    endfunction

    // next dword of the stream: gap, SOF, data, CRC, EOF
    function automatic dword_t next_dword(input bit inserted);
        dword_t word;
        int     pick;
        word.codeword = 0;
        word.position = 0;
        word.earliest = 0;
        word.timed = 1'b0;
        if (inserted && frame_state != 1) begin
            word.value = (($urandom % 4) == 0) ? ALIGN : IDLE;
            word.tag = make_tag(1'b0, frame_state != 0, 1'b1);
        end else if (error_left > 0) begin
            word.value = random_data();
            word.tag = make_tag(1'b1, 1'b0, 1'b0);
            word.tag[TAG_ERROR] = 1'b1;
            error_left--;
        end else if (frame_state == 0) begin
            if (gap_left > 0) begin
                gap_left--;
                pick = $urandom % 10;
                if (pick < 6)
                    word.value = IDLE;
                else if (pick < 7)
                    word.value = ALIGN;
                else if (pick < 8)
                    word.value = HOLD;
                else if (pick < 9)
                    word.value = R_RDY;
                else
                    word.value = ACK;
                word.tag = make_tag(1'b0, 1'b0, word.value == IDLE || word.value == ALIGN);
                if (($urandom % 100) < error_percent)
                    error_left = 4;
            end else begin
                word.value = SOF;
                word.tag = 8'd0;
                word.tag[TAG_SOF] = 1'b1;
                frame_state = 1;
                frame_left = 1 + $urandom % 48;
                frame_recompute = ($urandom % 2) == 0;
                source_crc = 32'hFFFFFFFF;
            end
        end else if (frame_state == 1) begin
            if (!inserted && ($urandom % 12) == 0) begin
                word.value = (($urandom % 2) == 0) ? IDLE : HOLD;
                word.tag = make_tag(1'b0, 1'b1, word.value == IDLE);
            end else begin
                word.value = random_data();
                word.tag = make_tag(1'b1, 1'b1, 1'b0);
                if (!inserted)
                    frame_left--;
                if (frame_left == 0)
                    frame_state = 2;
            end
        end else if (frame_state == 2) begin
            // a stale CRC in half of the recomputed frames
            word.value = (frame_recompute && ($urandom % 2) == 0) ? random_data() : ~source_crc;
            word.tag = make_tag(1'b1, 1'b1, 1'b0);
            word.tag[TAG_CRC] = 1'b1;
            frame_state = 3;
        end else begin
            if (($urandom % 4) == 0) begin
                word.value = IDLE;
                word.tag = make_tag(1'b0, 1'b1, 1'b1);
            end else begin
                word.value = EOF;
                word.tag = make_tag(1'b0, 1'b1, 1'b0);
                word.tag[TAG_EOF] = 1'b1;
                frame_state = 0;
                gap_left = gap_extra + $urandom % 10;
            end
        end
        if (word.tag[TAG_IN_FRAME] || word.tag[TAG_SOF])
            word.tag[TAG_RECOMPUTE] = frame_recompute && (frame_state != 0 || word.tag[TAG_EOF]);
        if (word.tag[TAG_DATA] && word.tag[TAG_IN_FRAME] && !word.tag[TAG_CRC])
            source_crc = crc_add_dword(source_crc, word.value);
        return word;
    endfunction

    // what the far end must see of a dword, CRC replaced
    task automatic expect_dword(input dword_t word);
        dword_t sent;
        sent = word;
        if (word.tag[TAG_SOF])
            sent_crc = 32'hFFFFFFFF;
        if (word.tag[TAG_CRC] && word.tag[TAG_RECOMPUTE]) begin
            sent.value = ~sent_crc;
            expected_replaced++;
        end
        if (word.tag[TAG_DATA] && word.tag[TAG_IN_FRAME])
            sent_crc = crc_add_dword(sent_crc, sent.value);
        if (!word.tag[TAG_FILL])
            expected.push_back(sent);
    endtask

    // the line carries packets, so the source is packed as the far end's own
    // transmitter would: IDLE goes first where data meets a primitive in a packet
    dword_t source[$];

    function automatic dword_t idle_dword();
        dword_t word;
        word = '0;
        word.value = IDLE;
        word.tag = make_tag(1'b0, frame_state != 0, 1'b1);
        return word;
    endfunction

    task automatic line_packet(inout dword_t slots[$]);
        bit all_data;
        while (source.size() < 4)
            source.push_back(next_dword(1'b0));
        all_data = 1'b1;
        for (int i = 0; i < 4; i++)
            all_data = all_data & source[i].tag[TAG_DATA];
        if (all_data || !source[0].tag[TAG_DATA]) begin
            for (int i = 0; i < 4; i++)
                slots.push_back(source.pop_front());
        end else begin
            slots.push_back(idle_dword());
            for (int i = 0; i < 3; i++)
                slots.push_back(source.pop_front());
        end
    endtask

    // dwords of one received codeword, handed over from cycle 17 after rx_cw_valid
    task automatic make_codeword(input int index, input int valid_cycle, input bit first);
        int     extra;
        int     deleted;
        bit     timed;
        dword_t slots[$];
        dword_t word;
        extra = 0;
        deleted = 0;
        if (!first && ($urandom % 100) < insert_percent) begin
            extra = 1 + $urandom % 8;
            if (fifo_level + extra + 16 > 64)
                extra = 0;
        end
        if (!first && ($urandom % 100) < delete_percent)
            deleted = 1 + $urandom % 3;
        for (int k = 0; k < extra; k++)
            slots.push_back(next_dword(1'b1));
        if (first) begin
            // packet B holds primitives that the far end can see after the
            // phase take, because packet A of that codeword descrambles wrongly
            for (int k = 0; k < 4; k++)
                slots.push_back(idle_dword());
            word = '0;
            word.tag = make_tag(1'b0, 1'b0, 1'b0);
            word.value = R_RDY;
            slots.push_back(word);
            word.value = HOLD;
            slots.push_back(word);
            word.value = ACK;
            slots.push_back(word);
            word.value = NAK;
            slots.push_back(word);
        end else begin
            line_packet(slots);
            line_packet(slots);
        end
        for (int k = 0; k < deleted; k++)
            slots.delete($urandom % slots.size());
        timed = check_latency;
        foreach (slots[k]) begin
            word = slots[k];
            word.codeword = index;
            word.position = k;
            word.earliest = valid_cycle + 17;
            word.timed = timed && !word.tag[TAG_FILL];
            timed = timed && word.tag[TAG_FILL];
            send_queue.push_back(word);
            expect_dword(word);
        end
    endtask

    // far-end receiver
    logic [19:0] words[$];
    int          codeword_start;
    bit          started;
    logic [57:0] history;
    bit          history_known;
    int          realign_at;
    int          first_realign;
    int          cuts;
    int          cut_length;
    int          codewords_clean;
    int          codewords_idle;
    int          latency_checked;
    int          latency_seen;
    int          drops;
    int          replaced;
    int          packet_serial;
    bit          aligned_seen;

    function automatic bit is_fill(input logic [31:0] value, input bit is_data);
        return !is_data && (value == IDLE || value == ALIGN);
    endfunction

    task automatic receive_dword(input logic [31:0] value, input bit is_data, input bit error, input int start, inout bit packet_has_error);
        dword_t want;
        if (is_fill(value, is_data))
            return;
        if (expected.size() == 0) begin
            fail($sformatf("unexpected dword %h", value));
            return;
        end
        want = expected.pop_front();
        if (want.value !== value || want.tag[TAG_DATA] !== is_data)
            fail($sformatf("dword %h data %0d, expected %h data %0d (codeword %0d position %0d)", value, is_data, want.value, want.tag[TAG_DATA], want.codeword, want.position));
        if (want.tag[TAG_ERROR] && !error)
            fail("error dword sent with a valid header");
        packet_has_error = packet_has_error | want.tag[TAG_ERROR];
        if (want.timed) begin
            latency_checked++;
            latency_seen = start - (want.earliest - 34);
            if (latency_seen != 50)
                fail($sformatf("codeword %0d first dword after %0d cycles", want.codeword, latency_seen));
        end
    endtask

    task automatic receive_packet(input logic [1:0] header, input logic [127:0] payload, input int start, input bit before_take);
        logic [31:0] slot[4];
        logic [7:0]  control;
        bit          error;
        bit          control_layout;
        bit          packet_has_error;
        for (int i = 0; i < 4; i++)
            slot[i] = payload[32*i +: 32];
        control = slot[0][7:0];
        if (before_take) begin
            codewords_idle++;
            if (header != 2'b01 || slot[0] != 32'h4A4A4A00 || slot[1] != IDLE || slot[2] != IDLE || slot[3] != IDLE)
                fail($sformatf("not an IDLE packet before the phase take: %b %h", header, payload));
            return;
        end
        error = (header == 2'b00) || (header == 2'b11);
        if (header == 2'b11)
            fail("header 11b sent");
        control_layout = (header == 2'b01) || (error && control[7:3] == 5'd0);
        if (header == 2'b01 && control[7:3] != 5'd0)
            fail("control byte bits 7 to 3 not zero");
        packet_has_error = 1'b0;
        if (control_layout) begin
            receive_dword({slot[0][31:8], 8'hBC}, 1'b0, error, start, packet_has_error);
            for (int i = 1; i < 4; i++)
                receive_dword(slot[i], control[i - 1], error, start, packet_has_error);
        end else begin
            for (int i = 0; i < 4; i++)
                receive_dword(slot[i], 1'b1, error, start, packet_has_error);
        end
        if (error && !packet_has_error)
            fail("header 00b on a packet without an error dword");
    endtask

    task automatic receive_codeword(input logic [299:0] codeword, input int start);
        logic [313:0] stream;
        logic [255:0] plain;
        bit           known_a;
        bit           before_take;
        if (!codeword_clean(codeword)) begin
            fail($sformatf("codeword at %0d fails the RS check", start));
            return;
        end
        codewords_clean++;
        stream = {codeword[279:152], codeword[129:2], history};
        for (int n = 0; n < 256; n++)
            plain[n] = stream[n + 58] ^ stream[n + 19] ^ stream[n];
        known_a = history_known;
        history = stream[313:256];
        history_known = 1'b1;
        before_take = (first_realign < 0) || (start < first_realign);
        if (known_a)
            receive_packet(codeword[1:0], plain[127:0], start, before_take);
        receive_packet(codeword[151:150], plain[255:128], start, before_take);
    endtask

    task automatic receive_word(input logic [19:0] word);
        logic [299:0] codeword;
        if (!started) begin
            if (word == 20'd0)
                return;
            started = 1'b1;
            codeword_start = now;
        end
        if (now == realign_at) begin
            aligned_seen = 1'b1;
            if (words.size() != 0) begin
                cuts++;
                cut_length = words.size();
                words.delete();
                history_known = 1'b0;
            end
            codeword_start = now;
        end
        words.push_back(word);
        if (words.size() == 15) begin
            for (int i = 0; i < 15; i++)
                codeword[20*i +: 20] = words[i];
            receive_codeword(codeword, codeword_start);
            words.delete();
            codeword_start = now + 1;
        end
    endtask

    // driver and monitor
    int take_cycle;
    bit running = 1'b0;

    int reset_edges = 0;

    always @(posedge clk) begin
        reset_edges <= rst ? reset_edges + 1 : 0;
        if (reset_edges > 0 && tx_data !== 20'd0)
            fail("tx_data not zero in reset");
        if (running) begin
            if ($isunknown({tx_data, fifo_level, fill_dropped, dword_lost, crc_replaced}))
                fail("unknown output after reset");
            if (!rst)
                receive_word(tx_data);
            drops += fill_dropped;
            replaced += crc_replaced;
            if (dword_lost)
                fail("dword lost");
        end
        now <= now + 1;
    end

    always @(negedge clk) begin
        if (running) begin
            codeword_lock = (now >= lock_on) && (now < lock_off);
            rx_cw_valid = (now >= rx_origin) && ((now - rx_origin) % 15 == 0);
            if (rx_cw_valid && codeword_lock && take_cycle < 0) begin
                take_cycle = now;
                realign_at = now - 15 + 33;
                if (first_realign < 0)
                    first_realign = realign_at;
            end
            if (!codeword_lock)
                take_cycle = -1;
            if (rx_cw_valid && (now + 8 >= lock_on) && (now + 8 < lock_off))
                make_codeword((now - rx_origin) / 15, now, now + 8 == lock_on);
            if (send_queue.size() > 0 && send_queue[0].earliest <= now) begin
                in_valid = 1'b1;
                in_data = send_queue[0].value;
                in_tag = send_queue[0].tag;
                void'(send_queue.pop_front());
            end else begin
                in_valid = 1'b0;
                in_data = $urandom;
                in_tag = $urandom;
            end
        end
    end

    task automatic start_scenario(input int origin, input int lock, input int inserts, input int deletes, input int errors, input bit latency);
        @(negedge clk);
        running = 1'b0;
        rst = 1'b1;
        codeword_lock = 1'b0;
        rx_cw_valid = 1'b0;
        in_valid = 1'b0;
        repeat (5) @(negedge clk);
        send_queue.delete();
        source.delete();
        expected.delete();
        words.delete();
        frame_state = 0;
        gap_left = 2;
        frame_recompute = 1'b0;
        error_left = 0;
        gap_extra = 0;
        sent_crc = 32'hFFFFFFFF;
        expected_replaced = 0;
        started = 1'b0;
        history = {58{1'b1}};
        history_known = 1'b1;
        realign_at = -1;
        first_realign = -1;
        take_cycle = -1;
        cuts = 0;
        cut_length = 0;
        codewords_clean = 0;
        codewords_idle = 0;
        latency_checked = 0;
        drops = 0;
        replaced = 0;
        aligned_seen = 1'b0;
        scenario_failures = 0;
        rx_origin = now + origin;
        lock_on = rx_origin + 15 * lock + 8;
        lock_off = 1 << 30;
        insert_percent = inserts;
        delete_percent = deletes;
        error_percent = errors;
        check_latency = latency;
        running = 1'b1;
        rst = 1'b0;
    endtask

    task automatic finish_scenario(input string name, input int expected_cuts);
        if (!aligned_seen)
            fail("phase never taken");
        if (cuts != expected_cuts)
            fail($sformatf("%0d codewords ended early, expected %0d", cuts, expected_cuts));
        if (expected.size() != 0)
            fail($sformatf("%0d dwords never arrived", expected.size()));
        if (replaced != expected_replaced)
            fail($sformatf("%0d CRC replaced, expected %0d", replaced, expected_replaced));
        $display("%s: %0d clean codewords (%0d idle packets before the take), cut after %0d words, %0d latencies of 50 checked, %0d fill dropped, %0d CRC replaced, %0d failures",
                 name, codewords_clean, codewords_idle, cuts ? cut_length : 0, latency_checked, drops, replaced, scenario_failures);
    endtask

    initial begin
        int first_boundary;
        int expected_cuts;
        int cut_seen[15];

        repeat (3) @(posedge clk);

        // phase take at every offset: lock, traffic at fixed latency
        for (int offset = 0; offset < 15; offset++) begin
            start_scenario(40 + offset, 4, 0, 0, 0, 1'b1);
            first_boundary = now + 20;
            repeat (15 * 60) @(posedge clk);
            lock_off = now;
            repeat (15 * 20) @(posedge clk);
            expected_cuts = ((realign_at - first_boundary) % 15 != 0);
            finish_scenario($sformatf("phase offset %0d", offset), expected_cuts);
            cut_seen[cuts ? cut_length : 0]++;
        end
        for (int length = 0; length < 15; length++)
            if (cut_seen[length] != 1)
                fail($sformatf("early end after %0d words seen %0d times over the offsets", length, cut_seen[length]));

        // round trip with inserts, deletes and error packets
        start_scenario(47, 6, 12, 8, 3, 1'b0);
        first_boundary = now + 20;
        repeat (15 * 2000) @(posedge clk);
        // without inserts and with longer gaps the fill drops bring the latency back to 50
        insert_percent = 0;
        delete_percent = 0;
        error_percent = 0;
        gap_extra = 12;
        repeat (15 * 100) @(posedge clk);
        check_latency = 1'b1;
        repeat (15 * 100) @(posedge clk);
        lock_off = now;
        repeat (15 * 30) @(posedge clk);
        finish_scenario("round trip", (realign_at - first_boundary) % 15 != 0);
        if (drops == 0)
            fail("no fill dropped in the round trip");

        // a core reset in mid-traffic, then a clean start
        start_scenario(44, 5, 5, 5, 2, 1'b0);
        repeat (15 * 60) @(posedge clk);
        start_scenario(49, 5, 0, 0, 0, 1'b1);
        first_boundary = now + 20;
        repeat (15 * 60) @(posedge clk);
        lock_off = now;
        repeat (15 * 20) @(posedge clk);
        finish_scenario("reset in mid-traffic", (realign_at - first_boundary) % 15 != 0);

        // lock lost in mid-traffic, then taken again on another phase
        start_scenario(52, 5, 0, 0, 0, 1'b1);
        first_boundary = now + 20;
        repeat (15 * 100) @(posedge clk);
        lock_off = now + 3;
        repeat (15 * 12) @(posedge clk);
        expected_cuts = ((realign_at - first_boundary) % 15 != 0);
        first_boundary = realign_at;
        rx_origin = now + 9;
        lock_on = rx_origin + 15 * 5 + 8;
        lock_off = 1 << 30;
        repeat (15 * 100) @(posedge clk);
        lock_off = now;
        repeat (15 * 30) @(posedge clk);
        expected_cuts += ((realign_at - first_boundary) % 15 != 0);
        finish_scenario("lock lost and taken again", expected_cuts);

        $display("transmit: %0d failures", failures);
        if (failures == 0)
            $display("1 passed, 0 failed");
        else
            $display("0 passed, 1 failed");
        if (failures != 0)
            $error("transmit bench failed");
        $finish;
    end

endmodule
