package jam_bench_pkg;

    import jam_model_pkg::*;

    // one slot seen at tx_data
    class jam_seen;
        bit [31:0] value;
        bit        is_data;
        bit        error_packet;
        int        slot;
        int        tx_start;
        int        segment;

        function string describe();
            string text = is_data ? $sformatf("data %08h", value) : $sformatf("%s (%08h)", primitive_name(value), value);
            return $sformatf("%s%s in tx codeword at cycle %0d slot %0d", error_packet ? "header 00b slot " : "", text, tx_start, slot);
        endfunction
    endclass

    localparam int RECEIVER_WAIT   = 0;
    localparam int RECEIVER_LOCKED = 1;
    localparam int RECEIVER_HUNT   = 2;

    // the far end: codeword lock on word boundaries, parity, descrambling, unpacking
    class jam_line_receiver;
        int           state;
        bit [19:0]    words [$];
        int           word_cycles [$];
        jam_scrambler descrambler;
        jam_seen      seen [$];
        string        failures [$];
        int           segment;
        int           codewords;
        int           breaks;
        int           error_packets;
        int           truncated_words;
        int           valid_words;
        int           idle_codewords;
        bit           first_after_reset;
        bit           first_after_break;
        bit           reset_seen;
        int           phase_cycle;
        bit           idle_watch;
        int           idle_seen [int];

        function new();
            state = RECEIVER_WAIT;
            descrambler = new();
            segment = 0;
            codewords = 0;
            breaks = 0;
            error_packets = 0;
            truncated_words = 0;
            valid_words = 0;
            idle_codewords = 0;
            first_after_reset = 1'b0;
            first_after_break = 1'b0;
            reset_seen = 1'b0;
            phase_cycle = 0;
            idle_watch = 1'b0;
        endfunction

        function void core_reset();
            state = RECEIVER_WAIT;
            reset_seen = 1'b0;
            words.delete();
            word_cycles.delete();
            segment++;
        endfunction

        function bit [299:0] window(int first);
            bit [299:0] bits;
            for (int index = 0; index < 15; index++) bits[20 * index +: 20] = words[first + index];
            return bits;
        endfunction

        function bit plausible(bit [299:0] bits);
            if (bits == 300'd0) return 1'b0;
            if (bits[1:0] == 2'b11 || bits[151:150] == 2'b11) return 1'b0;
            return rs_valid(bits);
        endfunction

        function void push(bit [19:0] word, int cycle, bit hold);
            if (hold) begin
                words.delete();
                word_cycles.delete();
                state = RECEIVER_WAIT;
                if (word == 20'd0) reset_seen = 1'b1;
                return;
            end
            // the old stream can run on for a few cycles until the reset acts
            if (state == RECEIVER_WAIT) begin
                if (word == 20'd0) reset_seen = 1'b1;
                if (word == 20'd0 || !reset_seen) return;
                state = RECEIVER_LOCKED;
                descrambler.history = '1;
                first_after_reset = 1'b1;
            end
            words.push_back(word);
            word_cycles.push_back(cycle);
            if (state == RECEIVER_LOCKED) begin
                if (words.size() < 15) return;
                if (plausible(window(0))) begin
                    take(window(0), word_cycles[0], 1'b0);
                    words.delete();
                    word_cycles.delete();
                end else if (first_after_reset) begin
                    failures.push_back($sformatf("the first codeword after reset, from cycle %0d, is not a valid codeword", word_cycles[0]));
                    first_after_reset = 1'b0;
                    state = RECEIVER_HUNT;
                end else begin
                    breaks++;
                    state = RECEIVER_HUNT;
                end
                return;
            end

            // hunting after a break: the new codeword starts on a later word
            if (words.size() < 16) return;
            if (plausible(window(words.size() - 15))) begin
                int cut = words.size() - 15;
                if (cut > 14) failures.push_back($sformatf("%0d words without a codeword before cycle %0d", cut, word_cycles[cut]));
                truncated_words = cut;
                for (int index = 0; index < 20 * cut && index < 300; index++) begin
                    if ((index >= 2 && index < 130) || (index >= 152 && index < 280)) descrambler.feed(words[index / 20][index % 20]);
                end
                first_after_break = 1'b1;
                take(window(cut), word_cycles[cut], 1'b1);
                words.delete();
                word_cycles.delete();
                state = RECEIVER_LOCKED;
            end else if (words.size() > 45) begin
                failures.push_back($sformatf("no valid codeword at tx_data for 45 words up to cycle %0d", cycle));
                words.delete();
                word_cycles.delete();
            end
        endfunction

        function void take(bit [299:0] bits, int start, bit unchecked);
            bit [127:0] payload [2];
            bit [1:0] header;
            jam_packet packet;
            bit idle;

            payload[0] = descrambler.descramble(bits[129:2]);
            payload[1] = descrambler.descramble(bits[279:152]);
            codewords++;
            valid_words += 15;
            phase_cycle = start;
            if (unchecked) begin
                first_after_break = 1'b0;
                return;
            end
            idle = 1'b1;
            for (int half = 0; half < 2; half++) begin
                header = bits[150 * half +: 2];
                if (header != HEADER_PRIMITIVE || payload[half] != {IDLE, IDLE, IDLE, IDLE[31:8], 8'h00}) idle = 1'b0;
            end
            idle_codewords += idle ? 1 : 0;
            if (first_after_reset && !idle) begin
                failures.push_back($sformatf("the first codeword after reset, at cycle %0d, is not IDLE from an all-ones scrambler", start));
            end
            first_after_reset = 1'b0;

            for (int half = 0; half < 2; half++) begin
                header = bits[150 * half +: 2];
                if (header == HEADER_ERROR) begin
                    error_packets++;
                    for (int slot = 0; slot < 4; slot++) add(payload[half][32 * slot +: 32], 1'b1, 1'b1, 4 * half + slot, start);
                    continue;
                end
                packet = parse_packet(header, payload[half]);
                if (header == HEADER_PRIMITIVE && payload[half][7:3] != 5'd0) begin
                    failures.push_back($sformatf("control byte %02h with bits 7:3 set at cycle %0d", payload[half][7:0], start));
                end
                for (int slot = 0; slot < 4; slot++) begin
                    if (!packet.is_data[slot] && is_fill_value(packet.slot[slot])) begin
                        if (idle_watch && same_primitive(packet.slot[slot], IDLE)) idle_seen[start] = idle_seen.exists(start) ? idle_seen[start] + 1 : 1;
                        continue;
                    end
                    add(packet.slot[slot], packet.is_data[slot], 1'b0, 4 * half + slot, start);
                end
            end
        endfunction

        function void add(bit [31:0] value, bit is_data, bit error_packet, int slot, int start);
            jam_seen item = new();
            item.value = value;
            item.is_data = is_data;
            item.error_packet = error_packet;
            item.slot = slot;
            item.tx_start = start;
            item.segment = segment;
            seen.push_back(item);
        endfunction
    endclass

    // first receive bit to first transmit bit at the slip FIFO's nominal level
    localparam int LATENCY = 50;

    // expected items against what the far end saw
    class jam_scoreboard;
        jam_item   expected [$];
        jam_seen   actual [$];
        string     failures [$];
        int        refused;
        int        accepted;
        int        inserted_dwords;
        int        matched;
        int        error_slots;
        int        last_accept_cycle;
        int        last_accept_length;
        int        last_delete_cycle;
        int        excess;
        bit [31:0] crc_register;
        int        crc_frame;
        bit        switched [int];
        int        latencies [$];
        bit        latency_quiet [$];
        int        first_quiet_latency;
        int        alternatives_taken;

        function new();
            refused = 0;
            accepted = 0;
            inserted_dwords = 0;
            matched = 0;
            error_slots = 0;
            last_accept_cycle = -1000000;
            last_accept_length = 0;
            last_delete_cycle = -1000000;
            excess = 0;
            crc_register = '1;
            crc_frame = 0;
            first_quiet_latency = -1;
            alternatives_taken = 0;
        endfunction

        function void fail(string text);
            failures.push_back(text);
        endfunction

        function bit same(bit [31:0] value, bit is_data, jam_seen seen);
            if (seen.error_packet) return is_data ? seen.value == value : same_primitive(seen.value, value);
            if (seen.is_data != is_data) return 1'b0;
            if (is_data) return seen.value == value;
            return same_primitive(seen.value, value) && (seen.slot % 4 == 0 || seen.value[7:0] == value[7:0]);
        endfunction

        function void sent(bit [31:0] value, bit is_data, bit in_frame, int frame_id);
            if (!is_data || !in_frame) return;
            if (frame_id != crc_frame) begin
                crc_frame = frame_id;
                crc_register = '1;
            end
            crc_register = crc_step(crc_register, value);
        endfunction

        function bit [31:0] running_crc(int frame_id);
            return (frame_id == crc_frame) ? ~crc_register : 32'd0;
        endfunction

        function bit run_present(jam_item item);
            int index = 0;
            foreach (item.run[step]) begin
                if (index >= actual.size()) return 1'b0;
                if (actual[index].error_packet) return 1'b0;
                if (!same(item.run[step][31:0], item.run[step][32], actual[index])) return 1'b0;
                index++;
            end
            return 1'b1;
        endfunction

        function void insert_decision(jam_item item, bit final_pass, output bit waiting);
            int gap = item.anchor_cycle - last_accept_cycle;
            bit present;
            bit must_refuse = item.policy == POLICY_REFUSE || gap < last_accept_length;
            bit must_accept = !must_refuse && gap >= 45 && excess + item.run.size() <= 24;
            waiting = 1'b0;
            if (!final_pass && actual.size() < item.run.size() + 1) begin
                waiting = 1'b1;
                return;
            end
            present = run_present(item);
            if (present && must_refuse) fail({"accepted although it must be refused: ", item.describe()});
            if (!present && must_accept) fail({"refused although nothing was in progress: ", item.describe()});
            if (present) begin
                foreach (item.run[step]) begin
                    sent(item.run[step][31:0], item.run[step][32], item.in_frame, item.frame_id);
                    void'(actual.pop_front());
                end
                accepted++;
                inserted_dwords += item.run.size();
                excess += item.run.size();
                last_accept_cycle = item.anchor_cycle;
                last_accept_length = item.run.size();
            end else begin
                refused++;
            end
        endfunction

        function void compare(bit final_pass);
            jam_item item;
            jam_seen seen;
            bit [31:0] value;
            bit waiting;
            while (expected.size() > 0) begin
                item = expected[0];
                if (item.kind == ITEM_DWORD && item.fill && is_fill_value(item.value) && !item.has_alternative) begin
                    void'(expected.pop_front());
                    if (excess > 0) excess--;
                    continue;
                end
                if (actual.size() > 0 && actual[0].segment > item.segment) begin
                    if (!item.may_lose && (item.kind == ITEM_DWORD || item.kind == ITEM_INSERT)) fail({"lost before the core reset: ", item.describe()});
                    void'(expected.pop_front());
                    continue;
                end
                if (item.kind == ITEM_LOSS) begin
                    while (actual.size() > 0 && actual[0].error_packet && actual[0].segment == item.segment) begin
                        error_slots++;
                        void'(actual.pop_front());
                    end
                    if (actual.size() == 0 && !final_pass) break;
                    void'(expected.pop_front());
                    continue;
                end
                if (item.kind == ITEM_DELETE) begin
                    last_delete_cycle = item.rx_start + 30 + item.slot;
                    void'(expected.pop_front());
                    continue;
                end
                if (item.kind == ITEM_INSERT) begin
                    insert_decision(item, final_pass, waiting);
                    if (waiting) break;
                    void'(expected.pop_front());
                    continue;
                end
                if (actual.size() == 0) begin
                    if (!final_pass) break;
                    if (!item.may_lose && !(item.kind == ITEM_ERROR && is_fill_value(item.value))) fail({"missing: ", item.describe()});
                    void'(expected.pop_front());
                    continue;
                end
                seen = actual[0];
                value = item.crc_replace ? running_crc(item.frame_id) : item.value;

                // a slot of a header-00b packet
                if (seen.error_packet) begin
                    if (same(value, item.is_data, seen)) begin
                        sent(seen.value, item.is_data, item.in_frame, item.frame_id);
                        error_slots++;
                        void'(actual.pop_front());
                        void'(expected.pop_front());
                    end else if (is_fill_value(seen.value)) begin
                        error_slots++;
                        void'(actual.pop_front());
                    end else if (item.kind == ITEM_ERROR && is_fill_value(item.value)) begin
                        void'(expected.pop_front());
                    end else begin
                        fail($sformatf("expected %s, seen %s", item.describe(), seen.describe()));
                        void'(actual.pop_front());
                        void'(expected.pop_front());
                    end
                    continue;
                end
                if (item.kind == ITEM_ERROR) begin
                    if (!is_fill_value(item.value) || item.is_data) fail($sformatf("error-tagged %s not sent in a header-00b packet (next seen: %s)", item.describe(), seen.describe()));
                    void'(expected.pop_front());
                    continue;
                end

                // an ordinary dword
                if (item.has_alternative) begin
                    bit main_ok = same(value, item.is_data, seen);
                    bit other_ok = same(item.alternative, item.is_data, seen);
                    if (switched.exists(item.group) && main_ok && !other_ok) begin
                        fail($sformatf("edit reappears after it stopped: expected %08h, %s", item.alternative, seen.describe()));
                    end else if (!main_ok && !other_ok) begin
                        fail($sformatf("expected %s or %08h, seen %s", item.describe(), item.alternative, seen.describe()));
                    end
                    if (other_ok && !main_ok) begin
                        switched[item.group] = 1'b1;
                        alternatives_taken++;
                    end
                end else if (!same(value, item.is_data, seen)) begin
                    fail($sformatf("expected %s%s, seen %s", item.describe(), item.crc_replace ? $sformatf(" = %08h", value) : "", seen.describe()));
                end
                if (item.slot == 0 && item.rx_start > 0) begin
                    bit quiet = excess == 0 && item.rx_start + 30 - last_accept_cycle > 200 && item.rx_start + 30 - last_delete_cycle > 200;
                    latencies.push_back(seen.tx_start - item.rx_start);
                    latency_quiet.push_back(quiet);
                    if (seen.tx_start - item.rx_start < LATENCY) begin
                        fail($sformatf("%s left %0d cycles after it arrived, sooner than the %0d at the nominal level", item.describe(), seen.tx_start - item.rx_start, LATENCY));
                    end
                    if (quiet && first_quiet_latency < 0) first_quiet_latency = seen.tx_start - item.rx_start;
                end
                sent(seen.value, item.is_data, item.in_frame, item.frame_id);
                matched++;
                void'(actual.pop_front());
                void'(expected.pop_front());
            end
            if (final_pass) begin
                while (actual.size() > 0) begin
                    if (actual[0].error_packet && is_fill_value(actual[0].value)) begin
                        void'(actual.pop_front());
                        continue;
                    end
                    fail({"not expected: ", actual[0].describe()});
                    void'(actual.pop_front());
                end
            end
        endfunction
    endclass

endpackage
