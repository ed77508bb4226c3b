package jam_bench_env_pkg;

    import jam_model_pkg::*;
    import jam_bench_pkg::*;

    localparam int MAX_CYCLES = 400000;

    // register map
    localparam bit [19:0] ID               = 20'h00000;
    localparam bit [19:0] STATUS           = 20'h00004;
    localparam bit [19:0] CW_CORRECTED     = 20'h00010;
    localparam bit [19:0] CW_UNCORRECTABLE = 20'h00014;
    localparam bit [19:0] LOCK_LOSS        = 20'h00018;
    localparam bit [19:0] INSERT_REFUSED   = 20'h0001C;
    localparam bit [19:0] FILL_DROPPED     = 20'h00020;
    localparam bit [19:0] DWORD_LOST       = 20'h00024;
    localparam bit [19:0] CRC_REPLACED     = 20'h00028;
    localparam bit [19:0] FRAMES           = 20'h0002C;
    localparam bit [19:0] STAGE0           = 20'h00100;
    localparam bit [19:0] ENTRY_CMD        = 20'h00110;
    localparam bit [19:0] READBACK0        = 20'h00120;
    localparam bit [19:0] RULE_BASE        = 20'h01000;
    localparam int RULE_CTRL  = 0;
    localparam int RULE_COUNT = 4;
    localparam int RULE_FIRES = 8;
    localparam int RULE_STATE = 12;
    localparam int TEMPLATE_TARGET = 31;

    // tag select bits
    localparam bit [3:0] TAG_FRAME     = 4'b0001;
    localparam bit [3:0] TAG_CRC       = 4'b0010;
    localparam bit [3:0] TAG_PRIMITIVE = 4'b0100;
    localparam bit [3:0] TAG_OUTSIDE   = 4'b1000;


    class jam_bench;

        // verdict
        string test_name = "workload";
        int    failures = 0;
        int    max_failures = 1;

        function void finish_run();
            $display("%s ended at cycle %0d", test_name, cycle);
            if (failures > 0) begin
                $display("BENCH FAIL (%0d mismatches in %s)", failures, test_name);
                $error("the bench found mismatches");
            end else begin
                $display("BENCH PASS");
            end
            $finish;
        endfunction

        function void fail(string text);
            failures++;
            $display("MISMATCH at cycle %0d (%0t): %s", cycle, $realtime, text);
            if (failures >= max_failures) finish_run();
        endfunction

        function void phase(string text);
            $display("cycle %0d: %s", cycle, text);
        endfunction

        function void expect_value(string what, longint seen, longint expected);
            if (seen != expected) fail($sformatf("%s: expected %0d (%0h), seen %0d (%0h)", what, expected, expected, seen, seen));
        endfunction

        // line side state
        virtual jam_bench_if bus;
        bit [19:0] rx_next = 20'd0;
        bit [7:0] trig_next = 8'd0;
        int                 cycle = 0;
        int                 rules = 16;
        jam_lane_model      model;
        jam_line_receiver   receiver;
        jam_scoreboard      scoreboard;
        jam_random          random;
        jam_frame_maker     maker;
        jam_scrambler       line_scrambler;
        jam_packet          line_queue [$];
        bit [149:0]         error_queue [$];
        jam_codeword_record records [$];
        bit [639:0]         line_bits = '0;
        int                 line_count = 0;
        int                 slip_bits = 0;
        int                 record_serial = 0;
        bit                 unpack_enabled = 1'b0;
        bit                 relock_pending = 1'b0;
        bit                 loss_pending = 1'b0;
        int                 segment = 0;
        bit                 core_hold = 1'b1;
        int                 reset_fall = 0;
        int                 reset_release_cycle = 0;
        bit [7:0]           trigger_plan [int];
        bit [7:0]           trig_seen [];
        bit                 trig_free [];
        int                 trig_checked = 0;
        bit                 trig_stopped [8];
        int                 processed_start = 0;
        bit [31:0]          line_fill = IDLE;


        // transmitter into rx_data
        // Each queue is tested and popped in plain statements. With a packed struct, Verilator runs a
        // pop_front() in an arm of ?: before the condition, which lost the last packet of an odd count.
        function void append_codeword();
            jam_packet first = fill_packet();
            jam_packet second = fill_packet();
            bit [149:0] first_errors = 150'd0;
            bit [149:0] second_errors = 150'd0;
            jam_codeword_record record = new();
            if (line_queue.size() > 0) first = line_queue.pop_front();
            if (error_queue.size() > 0) first_errors = error_queue.pop_front();
            if (line_queue.size() > 0) second = line_queue.pop_front();
            if (error_queue.size() > 0) second_errors = error_queue.pop_front();
            record.bits = build_codeword(first, second, line_scrambler) ^ {second_errors, first_errors};
            record.start_cycle = cycle + 1 + line_count / 20;
            record.bit_offset = line_count % 20;
            record.serial = record_serial++;
            record.unpack = unpack_enabled;
            record.relock = relock_pending;
            record.loss = loss_pending;
            record.segment = segment;
            record.first = first;
            record.second = second;
            relock_pending = 1'b0;
            loss_pending = 1'b0;
            records.push_back(record);
            line_bits |= 640'(record.bits) << line_count;
            line_count += 300;
        endfunction

        function jam_packet fill_packet();
            jam_line_dword fill = primitive_dword(line_fill);
            return make_packet(fill, fill, fill, fill);
        endfunction

        function void line_step();
            while (line_count < 20) begin
                for (int index = 0; index < slip_bits; index++) line_bits[line_count + index] = random.word() & 1;
                line_count += slip_bits;
                slip_bits = 0;
                if (line_count < 20) append_codeword();
            end
            rx_next = line_bits[19:0];
            line_bits = line_bits >> 20;
            line_count -= 20;
        endfunction


        task wait_cycles(int count);
            repeat (count) @(negedge bus.clk_core);
        endtask

        // APB master: one process drives the port, so every call site stays small
        realtime   apb_last_edge = -1.0;
        bit        apb_pending = 1'b0;
        bit        apb_abort = 1'b0;
        bit        apb_request_write = 1'b0;
        bit [19:0] apb_request_address = 20'd0;
        bit [31:0] apb_request_data = 32'd0;
        bit [31:0] apb_result_data = 32'd0;
        bit        apb_result_error = 1'b0;
        int        apb_result_first = 0;
        int        apb_result_last = 0;


        task apb_transfer(input bit write, input bit [19:0] address, input bit [31:0] data,
                                    output bit [31:0] read_data, output bit error, output int first, output int last);
            apb_request_write = write;
            apb_request_address = address;
            apb_request_data = data;
            apb_pending = 1'b1;
            wait (!apb_pending);
            read_data = apb_result_data;
            error = apb_result_error;
            first = apb_result_first;
            last = apb_result_last;
        endtask

        task apb_write(bit [19:0] address, bit [31:0] data, output int first, output int last);
            bit [31:0] ignored;
            bit error;
            apb_transfer(1'b1, address, data, ignored, error, first, last);
            if (error) fail($sformatf("APB write of %08h to %05h ends with PSLVERR", data, address));
        endtask

        task write_register(bit [19:0] address, bit [31:0] data);
            int first;
            int last;
            apb_write(address, data, first, last);
        endtask

        task read_register(bit [19:0] address, output bit [31:0] data);
            bit error;
            int first;
            int last;
            apb_transfer(1'b0, address, 32'd0, data, error, first, last);
            if (error) fail($sformatf("APB read of %05h ends with PSLVERR", address));
        endtask

        task expect_register(bit [19:0] address, bit [31:0] expected, string what);
            bit [31:0] data;
            read_register(address, data);
            if (data !== expected) fail($sformatf("%s (%05h): expected %08h, read %08h", what, address, expected, data));
        endtask

        task expect_error(bit write, bit [19:0] address, bit [31:0] data, string what);
            bit [31:0] ignored;
            bit error;
            int first;
            int last;
            apb_transfer(write, address, data, ignored, error, first, last);
            if (!error) fail($sformatf("%s: %s of %05h should end with PSLVERR", what, write ? "write" : "read", address));
        endtask

        function bit [19:0] rule_address(int rule, int register);
            return RULE_BASE + 20'(32 * rule) + 20'(register);
        endfunction

        // configuration, mirrored into the model with the window in which the core may see it
        function jam_event make_event(int kind, int first, int last, int rule);
            jam_event item = new();
            item.kind = kind;
            item.first = first;
            item.last = last;
            item.rule = rule;
            item.windowed = 1'b0;
            item.group = 0;
            return item;
        endfunction

        function bit [31:0] control_word(bit enable, bit repeat_mode, int operation, bit recompute, bit [3:0] tags,
                                                   int source, int index, bit trigger_enable, int trigger_index);
            bit [31:0] word = 32'd0;
            word[0] = enable;
            word[1] = repeat_mode;
            word[3:2] = 2'(operation);
            word[4] = recompute;
            word[11:8] = tags;
            word[13:12] = 2'(source);
            word[20:16] = 5'(index);
            word[24] = trigger_enable;
            word[27:25] = 3'(trigger_index);
            return word;
        endfunction

        bit [31:0] control_shadow [MAX_RULES];

        task set_control(int rule, bit [31:0] value, bit windowed = 1'b0);
            jam_event item;
            int first;
            int last;
            apb_write(rule_address(rule, RULE_CTRL), value, first, last);
            item = make_event(EVENT_CTRL, first, last, rule);
            item.data = value;
            item.windowed = windowed;
            model.add_event(item);
            control_shadow[rule] = value;
        endtask

        task set_enable(int rule, bit enable, bit windowed = 1'b0);
            bit [31:0] value = control_shadow[rule];
            value[0] = enable;
            set_control(rule, value, windowed);
        endtask

        task set_count(int rule, int needed, int start = 0, int length = 1);
            jam_event item;
            int first;
            int last;
            bit [31:0] value = {13'd0, 3'(length - 1), 8'(start), 8'(needed)};
            apb_write(rule_address(rule, RULE_COUNT), value, first, last);
            item = make_event(EVENT_COUNT, first, last, rule);
            item.data = value;
            model.add_event(item);
        endtask

        function bit [127:0] entry(bit [31:0] value, bit [31:0] mask, bit [31:0] replacement, bit [31:0] replace_mask);
            return {replace_mask, replacement, mask, value};
        endfunction

        bit [127:0] NO_MATCH;
        bit [127:0] staging = '0;
        bit         staging_known = 1'b0;

        task stage(bit [127:0] value);
            if (staging_known && staging == value) return;
            for (int word = 0; word < 4; word++) write_register(STAGE0 + 20'(4 * word), value[32 * word +: 32]);
            staging = value;
            staging_known = 1'b1;
        endtask

        task write_entry(int target, int address, bit windowed = 1'b0);
            jam_event item;
            int first;
            int last;
            apb_write(ENTRY_CMD, {1'b1, 2'b00, 5'(target), 16'd0, 8'(address)}, first, last);
            item = make_event(target == TEMPLATE_TARGET ? EVENT_TEMPLATE : EVENT_ENTRY, first, last, target);
            item.address = address;
            item.entry = staging;
            item.windowed = windowed;
            model.add_event(item);
        endtask

        task read_entry(int target, int address, output bit [127:0] value);
            bit [31:0] word;
            int first;
            int last;
            apb_write(ENTRY_CMD, {1'b0, 2'b00, 5'(target), 16'd0, 8'(address)}, first, last);
            for (int index = 0; index < 4; index++) begin
                read_register(READBACK0 + 20'(4 * index), word);
                value[32 * index +: 32] = word;
            end
        endtask

        task program_range(int rule, int first_offset, int last_offset, bit [127:0] value);
            stage(value);
            for (int offset = first_offset; offset <= last_offset; offset++) write_entry(rule, offset);
        endtask

        task program_template(int address, bit is_data, bit [31:0] value);
            stage({64'd0, 31'd0, is_data, value});
            write_entry(TEMPLATE_TARGET, address);
        endtask

        // line traffic
        task send_packets(jam_packet packets [$]);
            foreach (packets[index]) begin
                line_queue.push_back(packets[index]);
                error_queue.push_back(150'd0);
            end
        endtask

        task send_dwords(jam_line_dword dwords [$]);
            jam_packer packer = new();
            packer.pack(dwords);
            send_packets(packer.packets);
        endtask

        task send_frame(int data_count);
            jam_line_dword dwords [$];
            maker.frame(data_count, dwords);
            send_dwords(dwords);
        endtask

        task send_idle(int count);
            jam_line_dword dwords [$];
            repeat (count) dwords.push_back(primitive_dword(IDLE));
            send_dwords(dwords);
        endtask

        task wait_line_empty();
            while (line_queue.size() > 0) @(negedge bus.clk_core);
        endtask

        task drain(int count = 250);
            wait_line_empty();
            wait_cycles(count);
        endtask

        // lock, loss and reset of the receive side
        task wait_lock(string what);
            bit [31:0] status;
            int start = cycle;
            do begin
                read_register(STATUS, status);
                if (cycle - start > 30000) begin
                    fail({"no codeword lock: ", what});
                    return;
                end
            end while (status[1] !== 1'b1);
            if (status[0] !== 1'b1) fail($sformatf("STATUS %08h: codeword lock without packet lock", status));
        endtask

        task wait_unlock(string what);
            bit [31:0] status;
            int start = cycle;
            do begin
                read_register(STATUS, status);
                if (cycle - start > 5000) begin
                    fail({"codeword lock not lost: ", what});
                    return;
                end
            end while (status[1] === 1'b1);
        endtask

        task resume();
            unpack_enabled = 1'b1;
            relock_pending = 1'b1;
            send_idle(24);
        endtask

        task slip_line(int bits);
            @(negedge bus.clk_core);
            slip_bits = bits;
            unpack_enabled = 1'b0;
            loss_pending = 1'b1;
        endtask

        function void core_reset_assert();
            bus.rst_core_n = 1'b0;
            core_hold = 1'b1;
            reset_fall = cycle;
            receiver.core_reset();
            segment++;
            unpack_enabled = 1'b0;
            foreach (records[index]) begin
                if (records[index].start_cycle + 37 >= cycle) records[index].unpack = 1'b0;
                if (records[index].start_cycle > cycle - 150) records[index].may_lose = 1'b1;
                if (records[index].start_cycle + 37 >= cycle) records[index].segment = segment;
            end
            model.add_event(make_event(EVENT_RESET, cycle, cycle, -1));
            for (int index = cycle - 1; index <= cycle + 12; index++) trig_free[index] = 1'b1;
            for (int rule = 0; rule < MAX_RULES; rule++) control_shadow[rule] = 32'd0;
        endfunction

        function void core_reset_release();
            bus.rst_core_n = 1'b1;
            core_hold = 1'b0;
            reset_release_cycle = cycle;
        endfunction

        // comparison of everything recorded so far
        task check_triggers(int limit);
            bit [7:0] expected;
            bit [7:0] uncertain;
            bit [7:0] seen;
            for (int index = trig_checked + 1; index <= limit; index++) begin
                if (trig_free[index]) continue;
                expected = model.trigger_expected.exists(index) ? model.trigger_expected[index] : 8'd0;
                uncertain = model.trigger_uncertain.exists(index) ? model.trigger_uncertain[index] : 8'd0;
                seen = trig_seen[index];
                for (int bit_index = 0; bit_index < 8; bit_index++) begin
                    if (uncertain[bit_index] && !expected[bit_index]) begin
                        if (seen[bit_index] && trig_stopped[bit_index]) fail($sformatf("trig_out[%0d] pulses at cycle %0d after it stopped for a disabled rule", bit_index, index));
                        if (!seen[bit_index]) trig_stopped[bit_index] = 1'b1;
                    end else if (seen[bit_index] != expected[bit_index]) begin
                        fail($sformatf("trig_out[%0d] at cycle %0d: expected %0d, seen %0d", bit_index, index, expected[bit_index], seen[bit_index]));
                    end else if (expected[bit_index]) begin
                        trig_stopped[bit_index] = 1'b0;
                    end
                end
            end
            if (limit > trig_checked) trig_checked = limit;
        endtask

        task checkpoint(bit final_pass = 1'b1);
            int now = cycle;
            while (records.size() >= 2 && records[0].start_cycle + 40 < now) begin
                model.receive(records[0], records[1]);
                processed_start = records[0].start_cycle;
                void'(records.pop_front());
            end
            if (records.size() > 0) model.advance(records[0].start_cycle + 30);
            while (model.items.size() > 0) scoreboard.expected.push_back(model.items.pop_front());
            while (receiver.seen.size() > 0) scoreboard.actual.push_back(receiver.seen.pop_front());
            scoreboard.compare(final_pass);
            while (model.hazards.size() > 0) fail({"stimulus overlaps a write: ", model.hazards.pop_front()});
            while (receiver.failures.size() > 0) fail({"transmit line: ", receiver.failures.pop_front()});
            while (scoreboard.failures.size() > 0) fail({"output stream: ", scoreboard.failures.pop_front()});
            check_triggers((processed_start + 47 < now - 1) ? processed_start + 47 : now - 1);
        endtask

        // counters against the model, read while the line is quiet
        longint refused_base = 0;

        task clear_counters();
            jam_event item;
            int first;
            int last;
            for (int counter = 0; counter < 8; counter++) begin
                apb_write(CW_CORRECTED + 20'(4 * counter), 32'd0, first, last);
                item = make_event(EVENT_CLEAR, first, last, -1);
                item.address = counter;
                model.add_event(item);
            end
            refused_base = scoreboard.refused;
        endtask

        task clear_fires(int rule);
            jam_event item;
            int first;
            int last;
            apb_write(rule_address(rule, RULE_FIRES), 32'hFFFF_FFFF, first, last);
            item = make_event(EVENT_CLEAR, first, last, -1);
            item.address = 100 + rule;
            model.add_event(item);
        endtask

        task clear_counter(int counter);
            jam_event item;
            int first;
            int last;
            apb_write(CW_CORRECTED + 20'(4 * counter), 32'd0, first, last);
            item = make_event(EVENT_CLEAR, first, last, -1);
            item.address = counter;
            model.add_event(item);
        endtask

        task expect_counters(string what);
            bit [31:0] value;
            model.advance(cycle + 1);
            expect_register(CW_CORRECTED, 32'(model.corrected), {what, ": CW_CORRECTED"});
            expect_register(CW_UNCORRECTABLE, 32'(model.uncorrectable), {what, ": CW_UNCORRECTABLE"});
            expect_register(INSERT_REFUSED, 32'(scoreboard.refused - refused_base), {what, ": INSERT_REFUSED"});
            expect_register(DWORD_LOST, 32'd0, {what, ": DWORD_LOST"});
            expect_register(CRC_REPLACED, 32'(model.crc_replaced), {what, ": CRC_REPLACED"});
            expect_register(FRAMES, 32'(model.frames), {what, ": FRAMES"});
            for (int rule = 0; rule < rules; rule++) begin
                read_register(rule_address(rule, RULE_FIRES), value);
                if (value < model.fires[rule] || value > model.fires[rule] + model.fires_uncertain[rule]) begin
                    fail($sformatf("%s: RULE_FIRES of rule %0d: expected %0d (+%0d uncertain), read %0d", what, rule,
                                   model.fires[rule], model.fires_uncertain[rule], value));
                end
                expect_register(rule_address(rule, RULE_STATE), model.rule_state(rule), $sformatf("%s: RULE_STATE of rule %0d", what, rule));
            end
        endtask

        // the start of every run
        task start_run();
            bit [31:0] id;
            NO_MATCH = entry(NEVER, 32'hFFFF_FFFF, 32'd0, 32'd0);
            for (int rule = 0; rule < MAX_RULES; rule++) control_shadow[rule] = 32'd0;
            model.add_event(make_event(EVENT_RESET, 0, 0, -1));
            repeat (3) @(posedge bus.pclk);
            repeat (24) @(posedge bus.clk_core);
            #0.101;
            bus.preset_n = 1'b1;
            core_reset_release();
            await_core();
            read_register(ID, id);
            if (id[31:8] !== 24'h4A4C01) fail($sformatf("ID reads %08h", id));
            rules = id[7:0];
            if (rules < 12 || rules > 20) fail($sformatf("ID gives %0d rules", rules));
            model.rules = rules;
        endtask


        function new(virtual jam_bench_if bus);
            this.bus = bus;
            model = new(MAX_RULES, MAX_CYCLES);
            receiver = new();
            scoreboard = new();
            random = new(64'h4A4C_0001);
            maker = new(64'h4A4C_0002);
            line_scrambler = new();
            trig_seen = new[MAX_CYCLES];
            trig_free = new[MAX_CYCLES];
            foreach (trig_seen[index]) begin
                trig_seen[index] = 8'd0;
                trig_free[index] = 1'b0;
            end
            for (int index = 0; index < 8; index++) trig_stopped[index] = 1'b0;
            for (int rule = 0; rule < MAX_RULES; rule++) control_shadow[rule] = 32'd0;

            // outputs are judged once the reset applied at time 0 has acted
            for (int index = 0; index <= 12; index++) trig_free[index] = 1'b1;
        endfunction

        // one clk_core edge: observe the outputs, then set the inputs of the next cycle
        function void clock_edge();
            bit [7:0] planned;
            cycle = cycle + 1;
            if (cycle < MAX_CYCLES) trig_seen[cycle] = bus.trig_out;
            receiver.push(bus.tx_data, cycle, core_hold);
            if (!bus.rst_core_n && cycle >= reset_fall + 10 && (bus.tx_data !== 20'd0 || bus.trig_out !== 8'd0)) begin
                fail($sformatf("tx_data %05h and trig_out %02h while the core is in reset", bus.tx_data, bus.trig_out));
            end
            line_step();
            planned = trigger_plan.exists(cycle + 1) ? trigger_plan[cycle + 1] : 8'd0;
            trig_next = planned;
            if (cycle + 1 < MAX_CYCLES) model.trigger_in[cycle + 1] = planned;
        endfunction

        task apb_engine();
            int waited;
            forever begin
                wait (apb_pending);
                if ($realtime != apb_last_edge) @(posedge bus.pclk);
                bus.apb_psel <= 1'b1;
                bus.apb_penable <= 1'b0;
                bus.apb_pwrite <= apb_request_write;
                bus.apb_paddr <= apb_request_address;
                bus.apb_pwdata <= apb_request_data;
                apb_result_first = cycle;
                @(posedge bus.pclk);
                bus.apb_penable <= 1'b1;
                waited = 0;
                forever begin
                    @(posedge bus.pclk);
                    if (bus.apb_pready === 1'b1 || apb_abort) break;
                    waited++;
                    if (waited > 500) begin
                        fail($sformatf("APB %s of %05h hangs", apb_request_write ? "write" : "read", apb_request_address));
                        break;
                    end
                end
                apb_result_last = cycle;
                apb_result_data = bus.apb_prdata;
                apb_result_error = (bus.apb_pslverr === 1'b1);
                if (!apb_request_write && !apb_result_error && !apb_abort && $isunknown(bus.apb_prdata)) begin
                    fail($sformatf("APB read of %05h returns unknown bits %08h", apb_request_address, bus.apb_prdata));
                end
                bus.apb_psel <= 1'b0;
                bus.apb_penable <= 1'b0;
                apb_last_edge = $realtime;
                apb_pending = 1'b0;
            end
        endtask

        // frame building with a running CRC, for layouts placed by hand
        bit [31:0] build_register = '1;

        function jam_line_dword next_data();
            bit [31:0] value;
            do value = maker.fresh_data(); while (value == ~build_register);
            build_register = crc_step(build_register, value);
            return data_dword(value);
        endfunction

        function jam_line_dword chosen_data(bit [31:0] value);
            build_register = crc_step(build_register, value);
            return data_dword(value);
        endfunction

        function jam_line_dword start_frame();
            build_register = '1;
            return primitive_dword(SOF);
        endfunction

        function jam_line_dword crc_now();
            return chosen_data(~build_register);
        endfunction

        function jam_packet data_packet(jam_line_dword first, jam_line_dword second, jam_line_dword third, jam_line_dword fourth);
            return make_packet(first, second, third, fourth);
        endfunction

        function jam_line_dword idle_dword();
            return primitive_dword(IDLE);
        endfunction

        function jam_line_dword eof_dword();
            return primitive_dword(EOF);
        endfunction

        function jam_line_dword hold_dword();
            return primitive_dword(HOLD);
        endfunction

        // the compare cycle of a data dword already queued on the line
        task locate(bit [31:0] value, output int compare_cycle);
            int waited = 0;
            compare_cycle = -1;
            while (compare_cycle < 0) begin
                foreach (records[index]) begin
                    for (int slot = 0; slot < 8; slot++) begin
                        jam_packet packet = (slot < 4) ? records[index].first : records[index].second;
                        if (packet.is_data[slot % 4] && packet.slot[slot % 4] == value) begin
                            compare_cycle = records[index].start_cycle + 30 + slot;
                        end
                    end
                end
                if (compare_cycle < 0) begin
                    @(negedge bus.clk_core);
                    waited++;
                    if (waited > 2000) begin
                        fail($sformatf("data %08h never reached the line", value));
                        return;
                    end
                end
            end
        endtask

        // the codeword slot (0 to 7) that a dword takes when the packets go onto an empty line
        function int codeword_slot(jam_packet packets [$], bit [31:0] value);
            foreach (packets[index]) begin
                for (int slot = 0; slot < 4; slot++) begin
                    if (packets[index].is_data[slot] && packets[index].slot[slot] == value) return (index % 2) * 4 + slot;
                end
            end
            return -1;
        endfunction

        task expect_fill_bounds(string what);
            bit [31:0] dropped;
            read_register(FILL_DROPPED, dropped);
            if (dropped > model.fill_seen) fail($sformatf("%s: FILL_DROPPED %0d exceeds the %0d fill dwords received", what, dropped, model.fill_seen));
            if (longint'(dropped) + model.deleted + 16 < scoreboard.inserted_dwords) begin
                fail($sformatf("%s: FILL_DROPPED %0d cannot absorb %0d inserted dwords less %0d deleted", what, dropped, scoreboard.inserted_dwords, model.deleted));
            end
        endtask

        task expect_status_locked(string what);
            bit [31:0] status;
            read_register(STATUS, status);
            if (status[2:0] !== 3'b011 || status[31:15] !== 17'd0 || status[7:3] !== 5'd0 || status[14:8] > 7'd24) begin
                fail($sformatf("%s: STATUS %08h on a quiet locked lane", what, status));
            end
        endtask

        // a primitive one bit away from IDLE, ALIGN, SOF or EOF, which the lane must pass as it is
        int near_serial = 0;

        function bit [31:0] near_code();
            bit [31:0] bases [4] = '{IDLE, ALIGN, SOF, EOF};
            bit [31:0] value = bases[near_serial % 4] ^ (32'h0000_0100 << ((near_serial / 4) % 24));
            near_serial++;
            return value;
        endfunction

        // sustained line rate, every rule enabled, armed and editing
        task run_workload();
            int last_offset = 15;
            int start_count;
            int start_phase;
            int end_count;
            int end_phase;
            real rate;
            jam_line_dword dwords [$];
            jam_line_dword frame [$];

            // templates
            phase("templates");
            program_template(0, 1'b1, 32'hA1A1_0000);
            program_template(1, 1'b1, 32'hA1A1_0001);
            program_template(8, 1'b1, 32'hC3C3_0008);
            program_template(16, 1'b0, ACK);
            program_template(17, 1'b0, NAK);

            // entries: nothing matches unless set below
            phase("entries: nothing matches unless set below");
            stage(NO_MATCH);
            for (int rule = 0; rule < rules; rule++) begin
                for (int offset = 0; offset <= last_offset; offset++) write_entry(rule, offset);
                write_entry(rule, 255);
            end
            stage(entry(0, 0, 32'h0000_00AA, 32'h0000_00FF));
            write_entry(0, 1);
            stage(entry(0, 0, 32'h0000_BB00, 32'h0000_FF00));
            write_entry(1, 2);
            write_entry(1, 9);
            stage(entry(0, 0, 32'h00CC_0000, 32'h00FF_0000));
            write_entry(2, 3);
            stage(entry(0, 0, 32'd0, 32'd0));
            write_entry(3, 4);
            write_entry(4, 6);
            write_entry(8, 11);
            write_entry(9, 12);
            write_entry(14, 14);
            for (int offset = 0; offset <= last_offset; offset++) write_entry(12, offset);
            stage(entry(0, 0, 32'hDD00_0000, 32'hFF00_0000));
            write_entry(5, 7);
            write_entry(5, 8);
            stage(entry(0, 0, 32'h1111_1111, 32'h0F0F_0F0F));
            write_entry(6, 5);
            stage(entry(0, 0, 32'h0000_EE00, 32'h0000_FF00));
            write_entry(7, 10);
            stage(entry(HOLD, 32'hFFFF_FF00, R_RDY, 32'hFFFF_FF00));
            write_entry(10, 255);
            stage(entry(0, 0, 32'h7700_0000, 32'hFF00_0000));
            write_entry(11, 255);
            stage(entry(0, 0, 32'h0000_0013, 32'h0000_00FF));
            write_entry(13, 2);
            write_entry(13, 13);
            stage(entry(0, 0, 32'h0F00_0000, 32'h0F00_0000));
            write_entry(15, 0);
            stage(entry(0, 0, 32'h0000_3C00, 32'h0000_FF00));
            for (int rule = 16; rule < rules; rule++) write_entry(rule, 14);

            // counts and controls, enabled once the lane holds lock
            phase("counts and controls, enabled once the lane holds lock");
            set_count(2, 2);
            set_count(4, 1, 0, 2);
            set_count(9, 3);
            set_count(12, 1, 8, 1);
            set_count(14, 1, 16, 2);
            wait_lock("workload start");
            resume();
            clear_counters();
            set_control(0, control_word(1, 1, OP_REPLACE, 1, TAG_FRAME, ARM_ALWAYS, 0, 1, 0));
            set_control(1, control_word(1, 1, OP_REPLACE, 1, TAG_FRAME, ARM_ALWAYS, 0, 0, 0));
            set_control(2, control_word(1, 1, OP_REPLACE, 1, TAG_FRAME, ARM_ALWAYS, 0, 0, 0));
            set_control(3, control_word(1, 1, OP_DELETE, 1, TAG_FRAME, ARM_ALWAYS, 0, 0, 0));
            set_control(4, control_word(1, 1, OP_INSERT, 1, TAG_FRAME, ARM_ALWAYS, 0, 1, 1));
            set_control(5, control_word(1, 1, OP_REPLACE, 1, TAG_FRAME, ARM_RULE, 0, 0, 0));
            set_control(6, control_word(1, 1, OP_REPLACE, 1, TAG_FRAME, ARM_FRAME, 0, 1, 2));
            set_control(7, control_word(1, 1, OP_REPLACE, 1, TAG_FRAME, ARM_TRIGGER, 2, 0, 0));
            set_control(8, control_word(1, 1, OP_MARK, 1, TAG_FRAME, ARM_ALWAYS, 0, 1, 3));
            set_control(9, control_word(1, 1, OP_DELETE, 1, TAG_FRAME, ARM_ALWAYS, 0, 0, 0));
            set_control(10, control_word(1, 1, OP_REPLACE, 1, TAG_PRIMITIVE, ARM_ALWAYS, 0, 1, 4));
            set_control(11, control_word(1, 1, OP_REPLACE, 1, TAG_OUTSIDE, ARM_ALWAYS, 0, 0, 0));
            set_control(12, control_word(1, 1, OP_INSERT, 1, TAG_CRC, ARM_ALWAYS, 0, 1, 7));
            set_control(13, control_word(1, 1, OP_REPLACE, 1, TAG_FRAME, ARM_ALWAYS, 0, 1, 5));
            set_control(14, control_word(1, 1, OP_INSERT, 1, TAG_FRAME, ARM_ALWAYS, 0, 0, 0));
            set_control(15, control_word(1, 1, OP_REPLACE, 1, TAG_FRAME, ARM_RULE, 8, 1, 6));
            for (int rule = 16; rule < rules; rule++) set_control(rule, control_word(1, 1, OP_REPLACE, 1, TAG_FRAME, ARM_ALWAYS, 0, 0, 0));
            trigger_plan[cycle + 40] = 8'b0000_0100;

            // traffic at the full line rate
            phase("traffic at the full line rate");
            for (int number = 0; number < 200; number++) begin
                dwords.delete();
                frame.delete();
                if (number % 5 == 2) begin
                    dwords.push_back(data_dword(maker.fresh_data()));
                    dwords.push_back(data_dword(maker.fresh_data()));
                end
                maker.frame(random.between(8, last_offset), frame);
                if (number % 3 != 0) frame.insert(random.between(2, frame.size() - 3), primitive_dword(HOLD));
                frame.insert(random.between(2, frame.size() - 3), primitive_dword(near_code()));
                frame.insert(random.between(2, frame.size() - 3), primitive_dword(near_code()));
                foreach (frame[index]) dwords.push_back(frame[index]);
                repeat (random.between(6, 12)) dwords.push_back(primitive_dword(IDLE));
                dwords.push_back(primitive_dword(near_code()));
                dwords.push_back(primitive_dword(near_code()));
                if (number % 7 == 0) dwords.push_back(primitive_dword(ALIGN));
                send_dwords(dwords);
            end
            wait_cycles(400);
            start_count = receiver.codewords;
            start_phase = receiver.phase_cycle;
            while (line_queue.size() > 40) begin
                wait_cycles(1500);
                checkpoint(1'b0);
            end
            end_count = receiver.codewords;
            end_phase = receiver.phase_cycle;
            drain(300);
            checkpoint(1'b1);

            rate = real'(end_count - start_count) * 300.0 / real'(end_phase - start_phase);
            $display("FIGURE line_bits_per_cycle %0.2f", rate);
            $display("FIGURE latency_cycles %0d", scoreboard.first_quiet_latency);
            if (rate < 20.0) fail($sformatf("the line carries %0.2f bits a cycle at tx_data", rate));
            check_latencies("workload");
            $display("workload: %0d dwords matched, %0d inserts accepted, %0d refused, %0d codewords sent", scoreboard.matched,
                     scoreboard.accepted, scoreboard.refused, receiver.codewords);
            if (scoreboard.accepted < 50) fail($sformatf("only %0d inserts accepted in the workload", scoreboard.accepted));
            expect_counters("workload");
            expect_fill_bounds("workload");
            expect_status_locked("workload");
        endtask

        task check_latencies(string what);
            if (scoreboard.first_quiet_latency < 0) begin
                fail({what, ": no codeword to measure the latency on"});
                return;
            end
            if (scoreboard.first_quiet_latency != 50) fail($sformatf("%s: latency %0d cycles, the interface fixes 50", what, scoreboard.first_quiet_latency));
            if (scoreboard.first_quiet_latency > 56) fail($sformatf("%s: latency %0d cycles exceeds 56", what, scoreboard.first_quiet_latency));
            foreach (scoreboard.latencies[index]) begin
                if (scoreboard.latencies[index] < scoreboard.first_quiet_latency) fail($sformatf("%s: a dword left after %0d cycles", what, scoreboard.latencies[index]));
                if (scoreboard.latency_quiet[index] && scoreboard.latencies[index] != scoreboard.first_quiet_latency) begin
                    fail($sformatf("%s: latency %0d with no insert pending, %0d before", what, scoreboard.latencies[index], scoreboard.first_quiet_latency));
                end
            end
            scoreboard.latencies.delete();
            scoreboard.latency_quiet.delete();
        endtask

        // a simple editing set for runs that need live traffic
        task program_basic(int rule, int last_offset);
            stage(NO_MATCH);
            write_entry(rule, 255);
            stage(entry(0, 0, 32'h0000_5A00, 32'h0000_FF00));
            for (int offset = 0; offset <= last_offset; offset++) write_entry(rule, offset);
        endtask

        task send_traffic(int frames, int last_offset);
            for (int number = 0; number < frames; number++) begin
                send_frame(random.between(4, last_offset));
                send_idle(random.between(4, 10));
            end
        endtask

        // each reset alone, in mid-traffic
        task run_reset();
            bit [31:0] data;
            bit [127:0] kept;
            bit error;
            int first;
            int last;
            int attempts;
            int release_cycle;
            int length;

            program_basic(0, 20);
            stage(entry(32'h1234_5678, 32'hFFFF_0000, 32'h9ABC_DEF0, 32'h0000_FFFF));
            write_entry(2, 7);
            wait_lock("reset start");
            resume();
            set_control(0, control_word(1, 1, OP_REPLACE, 0, TAG_FRAME, ARM_ALWAYS, 0, 1, 0));
            send_traffic(12, 20);

            // core reset in mid-frame, with a transfer inside it
            phase("core reset in mid-frame, with a transfer inside it");
            wait_cycles(300);
            #0.237;
            core_reset_assert();
            wait_cycles(6);
            expect_error(1'b1, rule_address(3, RULE_CTRL), 32'h0000_0001, "write while the core is in reset");
            wait_cycles(30);
            line_queue.delete();
            error_queue.delete();
            @(posedge bus.pclk);
            #1.1;
            core_reset_release();
            release_cycle = cycle;

            // back to back from the first pclk cycle: errors while the flag is set, then one that completes
            phase("back to back from the first pclk cycle: errors while the flag is set, then one that completes");
            attempts = 0;
            do begin
                attempts++;
                apb_transfer(1'b1, rule_address(1, RULE_COUNT), 32'h0000_0100 + attempts, data, error, first, last);
                if (!error && first - release_cycle < 32) fail($sformatf("a write that started %0d cycles after the core reset ended completed", first - release_cycle));
                if (attempts > 40) begin
                    fail("the core-in-reset flag never clears");
                    break;
                end
            end while (error);
            if (attempts < 2) fail("the first transfer after the core reset did not end with PSLVERR");
            if (first - release_cycle > 32 + 48) fail($sformatf("the first write to complete started %0d cycles after the core reset ended", first - release_cycle));
            expect_register(rule_address(1, RULE_COUNT), 32'h0000_0100 + attempts, "the first write after the core reset, done once");

            // counters and rule registers from zero, entries kept
            phase("counters and rule registers from zero, entries kept");
            expect_counters_after_reset("counter after the core reset");
            for (int rule = 0; rule < rules; rule++) begin
                expect_register(rule_address(rule, RULE_CTRL), 32'd0, "RULE_CTRL after the core reset");
                if (rule != 1) expect_register(rule_address(rule, RULE_COUNT), 32'd0, "RULE_COUNT after the core reset");
                expect_register(rule_address(rule, RULE_FIRES), 32'd0, "RULE_FIRES after the core reset");
                expect_register(rule_address(rule, RULE_STATE), 32'd0, "RULE_STATE after the core reset");
            end
            expect_register(ENTRY_CMD, 32'd0, "ENTRY_CMD after the core reset");
            read_entry(2, 7, kept);
            if (kept !== entry(32'h1234_5678, 32'hFFFF_0000, 32'h9ABC_DEF0, 32'h0000_FFFF)) fail($sformatf("rule 2 entry 7 lost in the core reset: %032h", kept));

            // relock and edit again
            phase("relock and edit again");
            set_control(0, control_word(1, 1, OP_REPLACE, 0, TAG_FRAME, ARM_ALWAYS, 0, 1, 0));
            set_count(1, 0);
            wait_lock("after the core reset");
            resume();
            send_traffic(8, 20);
            drain();
            checkpoint();
            clear_counters();

            // APB reset in mid-traffic, cutting a write
            phase("APB reset in mid-traffic, cutting a write");
            send_traffic(16, 20);
            wait_cycles(200);
            fork
                apb_transfer(1'b1, rule_address(4, RULE_COUNT), 32'h0000_0044, data, error, first, last);
                begin
                    @(posedge bus.pclk);
                    @(posedge bus.pclk);
                    #0.7;
                    bus.preset_n = 1'b0;
                    @(posedge bus.pclk);
                    apb_abort = 1'b1;
                end
            join
            apb_abort = 1'b0;
            for (int index = 0; index < 4; index++) begin
                @(posedge bus.pclk);
                if (bus.apb_pready !== 1'b0) fail("apb_pready is not low while preset_n is low");
            end
            bus.apb_psel <= 1'b0;
            bus.apb_penable <= 1'b0;

            // a write in its setup phase in the first cycle after the release
            phase("a write in its setup phase in the first cycle after the release");
            @(negedge bus.pclk);
            bus.preset_n = 1'b1;
            bus.apb_psel <= 1'b1;
            bus.apb_penable <= 1'b0;
            bus.apb_pwrite <= 1'b1;
            bus.apb_paddr <= rule_address(5, RULE_COUNT);
            bus.apb_pwdata <= 32'h0000_0055;
            @(posedge bus.pclk);
            bus.apb_penable <= 1'b1;
            length = 0;
            forever begin
                @(posedge bus.pclk);
                length++;
                if (bus.apb_pready === 1'b1 || length > 500) break;
            end
            if (length > 500 || bus.apb_pslverr === 1'b1) fail("a write in the first pclk cycle after the APB reset did not complete");
            bus.apb_psel <= 1'b0;
            bus.apb_penable <= 1'b0;
            apb_last_edge = $realtime;
            expect_register(rule_address(5, RULE_COUNT), 32'h0000_0055, "the write after the APB reset");
            read_register(rule_address(4, RULE_COUNT), data);
            if (data !== 32'h0000_0044 && data !== 32'd0) fail($sformatf("the write cut by the APB reset left %08h", data));

            // a read already in its access phase when the reset ends
            phase("a read already in its access phase when the reset ends");
            @(posedge bus.pclk);
            bus.apb_psel <= 1'b1;
            bus.apb_penable <= 1'b1;
            bus.apb_pwrite <= 1'b0;
            bus.apb_paddr <= rule_address(5, RULE_COUNT);
            #0.7;
            bus.preset_n = 1'b0;
            repeat (3) @(posedge bus.pclk);
            #0.7;
            bus.preset_n = 1'b1;
            length = 0;
            forever begin
                @(posedge bus.pclk);
                length++;
                if (bus.apb_pready === 1'b1 || length > 500) break;
            end
            if (length > 500) fail("a read held in the access phase over the APB reset hangs");
            else if (bus.apb_pslverr === 1'b1 || bus.apb_prdata !== 32'h0000_0055) fail($sformatf("the read over the APB reset returned %08h, error %0d", bus.apb_prdata, bus.apb_pslverr));
            bus.apb_psel <= 1'b0;
            bus.apb_penable <= 1'b0;
            apb_last_edge = $realtime;
            drain();
            checkpoint();
            expect_counters("after the APB reset");

            // a 1 ns core reset at each step of a read and of a write
            phase("a 1 ns core reset at each step of a read and of a write");
            for (int write = 0; write < 2; write++) begin
                for (int step = 0; step < 16; step++) begin
                    set_control(2, 32'h0000_0100);
                    fork
                        apb_transfer(write[0], rule_address(2, RULE_CTRL), 32'h0000_0600, data, error, first, last);
                        begin
                            @(posedge bus.pclk);
                            repeat (step) @(posedge bus.pclk);
                            #0.9;
                            core_reset_assert();
                            #1.0;
                            core_reset_release();
                        end
                    join
                    if (!write && !error && data !== 32'h0000_0100) fail($sformatf("read cut by a core reset at step %0d returned %08h", step, data));
                    attempts = 0;
                    do begin
                        apb_transfer(1'b0, ID, 32'd0, data, error, first, last);
                        attempts++;
                    end while (error && attempts < 40);
                    if (error) fail("the core-in-reset flag never clears after a 1 ns reset");
                    expect_register(rule_address(2, RULE_CTRL), 32'd0, $sformatf("RULE_CTRL after a 1 ns reset at step %0d of a %s", step, write ? "write" : "read"));
                end
            end
            set_control(0, control_word(1, 1, OP_REPLACE, 0, TAG_FRAME, ARM_ALWAYS, 0, 1, 0));
            wait_lock("after the short resets");
            resume();
            clear_counters();
            send_traffic(4, 20);
            drain();
            checkpoint();
            expect_counters("after the short resets");
        endtask

        // symbol errors, then lock lost and regained at every codeword phase
        task run_fec();
            jam_line_dword frame [$];
            jam_packer packer;
            int first_symbol [8];
            int second_symbol [8];
            bit [299:0] mask;
            bit [299:0] trial;
            bit flagged;
            int count;
            bit [31:0] value;
            int breaks;
            int offset;
            int slip_start;

            program_basic(0, 31);
            wait_lock("fec start");
            resume();
            set_control(0, control_word(1, 1, OP_REPLACE, 0, TAG_FRAME, ARM_ALWAYS, 0, 1, 0));
            clear_counters();

            // one case a frame, in its second codeword
            phase("one case a frame, in its second codeword");
            first_symbol = '{5, 3, 13, 7, 14, 0, 14, -1};
            second_symbol = '{-1, 20, 29, 28, -1, -1, 15, -1};
            for (int number = 0; number < 7; number++) begin
                frame.delete();
                maker.frame(14, frame);
                packer = new();
                packer.pack(frame);
                wait_line_empty();
                @(negedge bus.clk_core);
                send_idle(8);
                foreach (packer.packets[index]) begin
                    line_queue.push_back(packer.packets[index]);
                    error_queue.push_back(150'd0);
                end
                mask = '0;
                if (number == 6) begin
                    for (int bit_index = 145; bit_index <= 155; bit_index++) mask[bit_index] = 1'b1;
                end else begin
                    mask[10 * first_symbol[number] +: 10] = 10'(random.between(1, 1023));
                    if (second_symbol[number] >= 0) mask[10 * second_symbol[number] +: 10] = 10'(random.between(1, 1023));
                end
                error_queue[error_queue.size() - packer.packets.size() + 2] = mask[149:0];
                error_queue[error_queue.size() - packer.packets.size() + 3] = mask[299:150];
                send_idle(16);
            end

            // raw headers made invalid in runs of three, all corrected, so the lock holds
            wait_line_empty();
            @(negedge bus.clk_core);
            for (int number = 0; number < 4; number++) send_frame(30);
            for (int index = 0; index < 16; index++) begin
                if (index % 4 == 3) continue;
                mask = '0;
                mask[10 * ((index % 2) ? 15 : 0) +: 10] = {8'(random.word()), 2'b01};
                if (index % 2) error_queue[error_queue.size() - 32 + 2 * index + 1] = mask[299:150];
                else error_queue[error_queue.size() - 32 + 2 * index] = mask[149:0];
            end
            send_idle(16);

            // one or two random symbol errors in every other codeword of live frames
            wait_line_empty();
            @(negedge bus.clk_core);
            for (int number = 0; number < 6; number++) send_frame(30);
            for (int index = 0; index < 24; index += 2) begin
                mask = '0;
                repeat (1 + index % 4 / 2) begin
                    do value = random.below(30); while (value == 0 || value == 15);
                    mask[10 * value +: 10] = 10'(random.between(1, 1023));
                end
                error_queue[error_queue.size() - 48 + 2 * index] = mask[149:0];
                error_queue[error_queue.size() - 48 + 2 * index + 1] = mask[299:150];
            end
            send_idle(16);
            drain();
            checkpoint();
            expect_counters("header and random errors");
            expect_register(LOCK_LOSS, 32'd0, "LOCK_LOSS after invalid headers three in a row");

            // three errors, flagged, in an IDLE codeword
            phase("three errors, flagged, in an IDLE codeword");
            wait_line_empty();
            @(negedge bus.clk_core);
            do begin
                mask = '0;
                mask[10 * random.between(0, 4) +: 10] = 10'(random.between(1, 1023));
                mask[10 * random.between(5, 8) +: 10] = 10'(random.between(1, 1023));
                mask[10 * random.between(9, 12) +: 10] = 10'(random.between(1, 1023));
                trial = rs_decode(rs_encode(300'd0) ^ mask, flagged, count);
            end while (!flagged);
            send_idle(16);
            error_queue[error_queue.size() - 2] = mask[149:0];
            send_idle(16);
            drain();
            checkpoint();
            if (receiver.error_packets == 0) fail("no header-00b packet after an uncorrectable codeword");
            expect_counters("symbol errors");

            // flagged codewords three in a row, twice, keep codeword lock
            send_idle(8);
            for (int index = 0; index < 7; index++) begin
                send_idle(8);
                if (index != 3) error_queue[error_queue.size() - 2] = mask[149:0];
            end
            send_idle(16);
            drain();
            checkpoint();
            expect_status_locked("after flagged codewords three in a row");
            expect_register(LOCK_LOSS, 32'd0, "LOCK_LOSS after flagged codewords three in a row");
            expect_counters("flagged codewords");

            // lock lost and regained at each codeword phase
            phase("lock lost and regained at each codeword phase");
            clear_counters();
            for (int phase = 0; phase < 15; phase++) begin
                offset = records[records.size() - 1].bit_offset;
                breaks = receiver.breaks;
                slip_line(offset == 19 ? 1 : 21);
                slip_start = cycle;
                wait_unlock($sformatf("slip %0d", phase));
                wait_lock($sformatf("relock %0d", phase));
                this.phase($sformatf("relock %0d after %0d cycles", phase, cycle - slip_start));
                if (cycle - slip_start > 15 * (5 * (offset == 19 ? 1 : 21) + 100)) begin
                    fail($sformatf("relock %0d took %0d cycles for a slip of %0d bits", phase, cycle - slip_start, offset == 19 ? 1 : 21));
                end
                resume();
                send_frame(12);
                drain(200);
                checkpoint();
                if (receiver.breaks != breaks + 1) fail($sformatf("relock %0d: %0d breaks in the transmitted codewords", phase, receiver.breaks - breaks));
                check_latencies($sformatf("relock %0d", phase));
                scoreboard.first_quiet_latency = -1;
            end
            expect_register(LOCK_LOSS, 32'd15, "LOCK_LOSS after 15 slips");
            expect_clears_alone("after the slips");
        endtask

        // a staging write, an entry command and each clearing write leave every other counter as it was
        task expect_clears_alone(string what);
            bit [31:0] counts [8];
            bit [127:0] ignored;
            drain(60);
            for (int counter = 0; counter < 8; counter++) read_register(CW_CORRECTED + 20'(4 * counter), counts[counter]);
            if (counts[COUNTER_LOCK_LOSS] == 0 || counts[COUNTER_FRAMES] == 0) fail($sformatf("%s: LOCK_LOSS or FRAMES is zero before the clears", what));
            staging_known = 1'b0;
            stage(NO_MATCH);
            read_entry(0, 255, ignored);
            for (int counter = 0; counter < 8; counter++) begin
                clear_counter(counter);
                counts[counter] = 32'd0;
                for (int other = 0; other < 8; other++) begin
                    if (other != counter && counts[other] == 32'd0) continue;
                    expect_register(CW_CORRECTED + 20'(4 * other), counts[other], $sformatf("%s: counter %0d after clearing counter %0d", what, other, counter));
                end
            end
        endtask

        // operations, counts, modes, priority, trigger outputs and arm sources
        task run_rules();
            int last_offset = 28;
            int compare_cycle;
            jam_line_dword dwords [$];
            jam_packer packer;
            bit [31:0] target;
            int pad;

            // templates
            phase("templates");
            program_template(0, 1'b1, 32'hB0B0_0000);
            program_template(1, 1'b1, 32'hB0B0_0001);
            program_template(2, 1'b1, 32'hB0B0_0002);
            program_template(6, 1'b0, ACK);
            program_template(7, 1'b0, NAK);

            stage(NO_MATCH);
            for (int rule = 0; rule < 12; rule++) begin
                for (int offset = 0; offset <= last_offset; offset++) write_entry(rule, offset);
                write_entry(rule, 255);
            end
            stage(entry(0, 0, 32'd0, 32'd0));
            write_entry(0, 3);
            write_entry(2, 26);
            write_entry(3, 9);
            write_entry(6, 12);
            stage(entry(0, 0, 32'hC0DE_0001, 32'hFFFF_FFFF));
            write_entry(1, 3);
            write_entry(1, 5);
            stage(entry(HOLD, 32'hFFFF_FF00, 32'h3500_0000, 32'hFF00_0000));
            write_entry(4, 255);
            stage(entry(0, 0, 32'hA5A5_A5A5, 32'h0F0F_0F0F));
            write_entry(5, 11);
            stage(entry(SOF, 32'hFFFF_FF00, 32'd0, 32'd0));
            write_entry(7, 255);
            stage(entry(0, 0, 32'h0000_0055, 32'h0000_00FF));
            for (int offset = 0; offset <= last_offset; offset++) write_entry(8, offset);
            stage(entry(0, 0, 32'h00AB_0000, 32'h00FF_0000));
            for (int offset = 0; offset <= last_offset; offset++) write_entry(10, offset);
            stage(entry(HOLD, 32'hFFFF_FF00, 32'h00AB_0000, 32'h00FF_0000));
            write_entry(10, 255);
            stage(entry(0, 0, 32'h0000_CD00, 32'h0000_FF00));
            for (int offset = 0; offset <= last_offset; offset++) write_entry(11, offset);
            stage(entry(EOF, 32'hFFFF_FF00, 32'd0, 32'd0));
            write_entry(11, 255);

            set_count(2, 2, 0, 3);
            set_count(3, 3);
            set_count(4, 0);
            set_count(7, 1, 6, 2);
            set_count(11, 2);
            wait_lock("rules start");
            resume();
            clear_counters();

            // operations, priority, counts and modes
            phase("operations, priority, counts and modes");
            set_control(0, control_word(1, 1, OP_DELETE, 0, TAG_FRAME, ARM_ALWAYS, 0, 1, 0));
            set_control(1, control_word(1, 1, OP_REPLACE, 0, TAG_FRAME, ARM_ALWAYS, 0, 1, 0));
            set_control(2, control_word(1, 1, OP_INSERT, 0, TAG_FRAME, ARM_ALWAYS, 0, 1, 2));
            set_control(3, control_word(1, 0, OP_MARK, 0, TAG_FRAME, ARM_ALWAYS, 0, 1, 3));
            set_control(4, control_word(1, 1, OP_REPLACE, 0, TAG_PRIMITIVE, ARM_ALWAYS, 0, 1, 4));
            set_control(5, control_word(1, 1, OP_REPLACE, 0, TAG_FRAME, ARM_ALWAYS, 0, 0, 0));
            set_control(6, control_word(1, 0, OP_DELETE, 0, TAG_FRAME, ARM_ALWAYS, 0, 1, 6));
            set_control(7, control_word(1, 1, OP_INSERT, 0, TAG_PRIMITIVE, ARM_ALWAYS, 0, 1, 7));
            for (int number = 0; number < 5; number++) begin
                dwords.delete();
                maker.frame(last_offset, dwords);
                dwords.insert(14, primitive_dword(HOLD));
                repeat (24) dwords.push_back(primitive_dword(IDLE));
                send_dwords(dwords);
            end
            drain();
            checkpoint();
            expect_counters("operations");
            for (int rule = 0; rule < 8; rule++) set_enable(rule, 1'b0);

            // trigger input: armed from the dword compared two cycles after the sample
            phase("trigger input: armed from the dword compared two cycles after the sample");
            for (int trial = 0; trial < 8; trial++) begin
                set_control(8, control_word(1, 1, OP_REPLACE, 0, TAG_FRAME, ARM_TRIGGER, trial, 1, trial));
                wait_line_empty();
                wait_cycles(20);
                dwords.delete();
                maker.frame(last_offset, dwords);
                target = dwords[1 + 10 + trial].value;
                repeat (12) dwords.push_back(primitive_dword(IDLE));
                send_dwords(dwords);
                locate(target, compare_cycle);
                trigger_plan[compare_cycle - 2] = 8'd1 << trial;
                trigger_plan[compare_cycle - 24] = 8'd1 << ((trial + 1) % 8);
                drain(120);
                set_enable(8, 1'b0);
            end
            checkpoint();

            // rule fire: armed from the second dword after the fire, at every codeword slot
            phase("rule fire: armed from the second dword after the fire, at every codeword slot");
            target = 32'hFEED_0000;
            set_control(9, control_word(1, 1, OP_MARK, 0, TAG_FRAME, ARM_ALWAYS, 0, 1, 1));
            for (int trial = 0; trial < 8; trial++) begin
                set_control(10, control_word(1, 1, OP_REPLACE, 0, TAG_FRAME | TAG_PRIMITIVE, ARM_RULE, 9, 1, 2));
                wait_line_empty();
                wait_cycles(20);
                stage(entry(target + trial, 32'hFFFF_FFFF, 32'd0, 32'd0));
                for (int offset = 0; offset <= last_offset; offset++) write_entry(9, offset);
                for (pad = 0; pad < 16; pad++) begin
                    dwords.delete();
                    repeat (pad) dwords.push_back(idle_dword());
                    dwords.push_back(start_frame());
                    for (int index = 0; index < 6; index++) dwords.push_back(next_data());
                    dwords.push_back(chosen_data(target + trial));
                    if (trial % 2 == 1) dwords.push_back(hold_dword());
                    for (int index = 0; index < 6; index++) dwords.push_back(next_data());
                    dwords.push_back(crc_now());
                    dwords.push_back(eof_dword());
                    repeat (12) dwords.push_back(idle_dword());
                    packer = new();
                    packer.pack(dwords);
                    if (codeword_slot(packer.packets, target + trial) == trial) break;
                end
                @(negedge bus.clk_core);
                send_packets(packer.packets);
                drain(150);
                set_enable(10, 1'b0);
            end
            set_enable(9, 1'b0);
            checkpoint();

            // start of frame: armed inside frames only, count restarted at each SOF
            phase("start of frame: armed inside frames only, count restarted at each SOF");
            set_control(11, control_word(1, 1, OP_REPLACE, 0, TAG_FRAME | TAG_PRIMITIVE, ARM_FRAME, 0, 1, 3));
            for (int number = 0; number < 6; number++) begin
                dwords.delete();
                maker.frame(3 + number, dwords);
                dwords.push_back(primitive_dword(EOF));
                dwords.push_back(data_dword(maker.fresh_data()));
                repeat (6) dwords.push_back(primitive_dword(IDLE));
                send_dwords(dwords);
            end
            drain();
            checkpoint();
            expect_counters("arm sources");
        endtask

        // the CRC mark and recomputation
        jam_packet case_packets [$];

        // pack a frame behind whole IDLE packets so that the anchor takes the codeword slot wanted
        task place(jam_line_dword body [$], bit [31:0] anchor, int slot);
            jam_line_dword dwords [$];
            jam_packer packer;
            for (int pad = 0; pad < 4; pad++) begin
                if (slot < 0 && pad > 0) break;
                dwords.delete();
                repeat (4 * pad) dwords.push_back(idle_dword());
                foreach (body[index]) dwords.push_back(body[index]);
                repeat (16) dwords.push_back(idle_dword());
                packer = new();
                packer.pack(dwords);
                if (slot < 0 || codeword_slot(packer.packets, anchor) == slot) begin
                    case_packets = packer.packets;
                    return;
                end
            end
            fail($sformatf("no layout puts %08h in codeword slot %0d", anchor, slot));
        endtask

        task send_case();
            wait_line_empty();
            wait_cycles(40);
            @(negedge bus.clk_core);
            send_packets(case_packets);
            wait_line_empty();
            wait_cycles(60);
        endtask

        task run_crc();
            jam_line_dword body [$];
            jam_line_dword crc;

            program_template(0, 1'b1, 32'hE0E0_0000);
            program_template(1, 1'b1, 32'hE0E0_0001);
            program_template(4, 1'b1, 32'hE4E4_0004);
            program_template(6, 1'b0, ACK);
            program_template(7, 1'b0, NAK);

            stage(NO_MATCH);
            for (int rule = 0; rule < 5; rule++) begin
                for (int offset = 0; offset <= 24; offset++) write_entry(rule, offset);
                write_entry(rule, 255);
            end
            stage(entry(32'hAAAA_0000, 32'hFFFF_0000, 32'h0000_1234, 32'h0000_FFFF));
            write_entry(0, 1);
            stage(entry(0, 0, 32'd0, 32'd0));
            for (int offset = 5; offset <= 7; offset++) write_entry(1, offset);
            for (int offset = 20; offset <= 24; offset++) write_entry(1, offset);
            stage(entry(32'hDDDD_0000, 32'hFFFF_0000, 32'd0, 32'd0));
            write_entry(2, 4);
            stage(entry(EOF, 32'hFFFF_FF00, 32'd0, 32'd0));
            write_entry(3, 255);
            stage(entry(HOLD, 32'hFFFF_FF00, 32'd0, 32'd0));
            write_entry(4, 255);
            set_count(1, 1, 0, 2);
            set_count(3, 1, 4, 1);
            set_count(4, 1, 6, 2);
            wait_lock("crc start");
            resume();
            clear_counters();
            set_control(0, control_word(1, 1, OP_REPLACE, 1, TAG_FRAME, ARM_ALWAYS, 0, 0, 0));
            set_control(1, control_word(1, 1, OP_INSERT, 1, TAG_CRC, ARM_ALWAYS, 0, 1, 1));
            set_control(2, control_word(1, 1, OP_DELETE, 1, TAG_FRAME, ARM_ALWAYS, 0, 0, 0));
            set_control(3, control_word(1, 1, OP_INSERT, 0, TAG_PRIMITIVE, ARM_ALWAYS, 0, 1, 3));
            set_control(4, control_word(1, 1, OP_INSERT, 0, TAG_PRIMITIVE, ARM_ALWAYS, 0, 1, 4));

            // CRC ending packet A and EOF opening packet B, with the data insert on EOF refused
            phase("CRC ending packet A and EOF opening packet B, with the data insert on EOF refused");
            body.delete();
            body.push_back(start_frame());
            body.push_back(chosen_data(32'hAAAA_0101));
            repeat (9) body.push_back(next_data());
            crc = crc_now();
            body.push_back(crc);
            body.push_back(eof_dword());
            place(body, crc.value, 3);
            send_case();

            // data equal to the running CRC in mid-frame, with data after it in its codeword
            phase("data equal to the running CRC in mid-frame, with data after it in its codeword");
            body.delete();
            body.push_back(start_frame());
            repeat (5) body.push_back(next_data());
            crc = crc_now();
            body.push_back(crc);
            repeat (6) body.push_back(next_data());
            body.push_back(crc_now());
            body.push_back(eof_dword());
            place(body, crc.value, 2);
            send_case();

            // CRC last in its codeword and EOF in the next, with an insert anchored on the CRC
            phase("CRC last in its codeword and EOF in the next, with an insert anchored on the CRC");
            body.delete();
            body.push_back(start_frame());
            body.push_back(chosen_data(32'hAAAA_0202));
            repeat (21) body.push_back(next_data());
            crc = crc_now();
            body.push_back(crc);
            body.push_back(eof_dword());
            place(body, crc.value, 7);
            send_case();

            // data equal to the running CRC as the eighth dword, followed by data, by a packet whose
            // control byte marks slot 1 as data, or by a packet of primitives alone
            phase("control byte marks slot 1 as data, or by a packet of primitives alone");
            for (int follow = 0; follow < 3; follow++) begin
                body.delete();
                body.push_back(start_frame());
                repeat (6) body.push_back(next_data());
                crc = crc_now();
                body.push_back(crc);
                if (follow == 1) body.push_back(hold_dword());
                if (follow == 2) repeat (4) body.push_back(hold_dword());
                repeat (5) body.push_back(next_data());
                body.push_back(crc_now());
                body.push_back(eof_dword());
                place(body, crc.value, 7);
                send_case();
            end

            // primitives between CRC and EOF, with a primitive insert after the mark
            phase("primitives between CRC and EOF, with a primitive insert after the mark");
            body.delete();
            body.push_back(start_frame());
            body.push_back(chosen_data(32'hAAAA_0303));
            repeat (8) body.push_back(next_data());
            crc = crc_now();
            body.push_back(crc);
            body.push_back(hold_dword());
            body.push_back(hold_dword());
            body.push_back(eof_dword());
            place(body, crc.value, -1);
            send_case();

            // a bad CRC leaves no mark, so the data insert on EOF is taken, with and without recomputation
            phase("a bad CRC leaves no mark, so the data insert on EOF is taken, with and without recomputation");
            for (int marked = 0; marked < 2; marked++) begin
                body.delete();
                body.push_back(start_frame());
                body.push_back(marked ? chosen_data(32'hAAAA_0404) : next_data());
                repeat (8) body.push_back(next_data());
                crc = data_dword(~build_register ^ 32'h0000_0001);
                body.push_back(crc);
                body.push_back(eof_dword());
                place(body, crc.value, -1);
                send_case();
            end

            // a delete with recomputation
            phase("a delete with recomputation");
            body.delete();
            body.push_back(start_frame());
            repeat (3) body.push_back(next_data());
            crc = chosen_data(32'hDDDD_0505);
            body.push_back(crc);
            repeat (6) body.push_back(next_data());
            body.push_back(crc_now());
            body.push_back(eof_dword());
            place(body, crc.value, -1);
            send_case();

            // each primitive one bit away from IDLE, ALIGN, SOF or EOF in every codeword slot, inside a frame
            case_packets.delete();
            body.delete();
            body.push_back(start_frame());
            repeat (3) body.push_back(next_data());
            case_packets.push_back(make_packet(body[0], body[1], body[2], body[3]));
            for (int number = 0; number < 96; number++) begin
                jam_line_dword slots [8];
                for (int slot = 0; slot < 8; slot++) begin
                    near_serial = (number + 12 * slot) % 96;
                    slots[slot] = primitive_dword(near_code());
                end
                case_packets.push_back(make_packet(slots[0], slots[1], slots[2], slots[3]));
                case_packets.push_back(make_packet(slots[4], slots[5], slots[6], slots[7]));
            end
            body.delete();
            body.push_back(next_data());
            body.push_back(chosen_data(32'hDDDD_0606));
            repeat (5) body.push_back(next_data());
            body.push_back(crc_now());
            body.push_back(eof_dword());
            repeat (3) body.push_back(idle_dword());
            for (int index = 0; index < body.size(); index += 4) begin
                case_packets.push_back(make_packet(primitive_dword(R_RDY), body[index], body[index + 1], body[index + 2]));
                case_packets.push_back(make_packet(primitive_dword(R_RDY), body[index + 3], idle_dword(), idle_dword()));
            end
            send_case();
            drain();
            checkpoint();
            expect_counters("CRC cases");
        endtask

        // wait out the core-in-reset flag with back-to-back reads
        task await_core();
            bit [31:0] data;
            bit error;
            int first;
            int last;
            int attempts = 0;
            do begin
                apb_transfer(1'b0, ID, 32'd0, data, error, first, last);
                attempts++;
            end while (error && attempts < 40);
            if (error) fail("the core-in-reset flag never clears");
        endtask

        // the decoder counts from the release on, since it runs while the lane hunts
        task expect_counters_after_reset(string what);
            bit [31:0] value;
            int limit = (cycle - reset_release_cycle) / 15 + 1;
            for (int counter = 0; counter < 2; counter++) begin
                read_register(CW_CORRECTED + 20'(4 * counter), value);
                if (value > limit) fail($sformatf("%s: %0d codewords counted in %0d cycles", what, value, cycle - reset_release_cycle));
            end
            for (int counter = 2; counter < 8; counter++) expect_register(CW_CORRECTED + 20'(4 * counter), 32'd0, what);
        endtask

        // the design-review cases
        task run_review();
            bit [31:0] status;
            bit busy_seen;
            int level_seen;
            int compare_cycle;
            bit [127:0] value;
            jam_line_dword dwords [$];
            bit [31:0] target;

            // a core reset in mid-traffic, then a rule programmed and enabled straight after it
            phase("a core reset in mid-traffic, then a rule programmed and enabled straight after it");
            program_basic(0, 20);
            wait_lock("review start");
            resume();
            set_control(0, control_word(1, 1, OP_REPLACE, 0, TAG_FRAME, ARM_ALWAYS, 0, 1, 0));
            send_traffic(10, 20);
            wait_cycles(400);
            #0.313;
            core_reset_assert();
            wait_cycles(20);
            line_queue.delete();
            error_queue.delete();
            #0.5;
            core_reset_release();
            await_core();
            stage(NO_MATCH);
            write_entry(1, 255);
            stage(entry(0, 0, 32'h0000_C100, 32'h0000_FF00));
            for (int offset = 0; offset <= 20; offset++) write_entry(1, offset);
            set_control(1, control_word(1, 1, OP_REPLACE, 0, TAG_FRAME, ARM_ALWAYS, 0, 1, 1));
            expect_counters_after_reset("counter after the core reset");
            for (int rule = 0; rule < rules; rule++) expect_register(rule_address(rule, RULE_FIRES), 32'd0, "RULE_FIRES after the core reset");
            wait_lock("after the core reset");
            resume();
            clear_counters();
            send_traffic(6, 20);
            drain();
            set_enable(1, 1'b0);
            checkpoint();
            expect_counters("rule enabled after reset");

            // 8-dword inserts proposed on every dword for 14 codewords, while rule 3 is programmed
            phase("8-dword inserts proposed on every dword for 14 codewords, while rule 3 is programmed");
            for (int index = 0; index < 8; index++) program_template(index, 1'b1, 32'hD6D6_0000 + index);
            for (int index = 8; index < 16; index++) program_template(index, 1'b1, 32'hD7D7_0000 + index);
            stage(entry(0, 0, 32'd0, 32'd0));
            write_entry(2, 255);
            set_count(2, 1, 0, 8);
            set_count(3, 1, 8, 8);
            set_control(2, control_word(1, 1, OP_INSERT, 0, TAG_OUTSIDE, ARM_ALWAYS, 0, 1, 2));
            dwords.delete();
            repeat (112) dwords.push_back(data_dword(maker.fresh_data()));
            repeat (64) dwords.push_back(idle_dword());
            wait_line_empty();
            @(negedge bus.clk_core);
            send_dwords(dwords);
            busy_seen = 1'b0;
            level_seen = 0;
            for (int poll = 0; poll < 6; poll++) begin
                read_register(STATUS, status);
                if (status[2]) busy_seen = 1'b1;
                if (status[14:8] > level_seen) level_seen = status[14:8];
                if (status[14:8] > 7'd64 || status[1:0] !== 2'b11) fail($sformatf("STATUS %08h during inserts", status));
            end
            if (!busy_seen || level_seen < 16) fail($sformatf("STATUS never showed an insert in progress (%0d) or a slip FIFO level above 16 (%0d) during inserts", busy_seen, level_seen));
            stage(NO_MATCH);
            for (int offset = 0; offset < 256; offset++) begin
                if (offset % 16 != 15 || offset == 255) write_entry(3, offset);
            end
            stage(entry(0, 0, 32'd0, 32'd0));
            for (int offset = 15; offset < 255; offset += 16) write_entry(3, offset);
            drain(600);
            set_enable(2, 1'b0);
            checkpoint();
            if (scoreboard.accepted == 0 || scoreboard.refused == 0) fail($sformatf("8-dword inserts: %0d accepted, %0d refused", scoreboard.accepted, scoreboard.refused));
            expect_counters("8-dword inserts on every dword");

            // a frame of 256 data dwords with an 8-dword insert every 16 and recomputation
            phase("a frame of 256 data dwords with an 8-dword insert every 16 and recomputation");
            set_control(3, control_word(1, 1, OP_INSERT, 1, TAG_FRAME, ARM_ALWAYS, 0, 1, 3));
            send_frame(255);
            send_idle(80);
            drain(800);
            set_enable(3, 1'b0);
            checkpoint();
            expect_counters("256-dword frame");

            // a rule disabled with its proposals in flight, then enabled again from a clean state
            phase("a rule disabled with its proposals in flight, then enabled again from a clean state");
            stage(entry(0, 0, 32'h0000_00E4, 32'h0000_00FF));
            for (int offset = 0; offset <= 40; offset++) write_entry(4, offset);
            stage(NO_MATCH);
            write_entry(4, 255);
            for (int trial = 0; trial < 2; trial++) begin
                set_count(4, trial == 0 ? 1 : 3);
                set_control(4, control_word(1, 1, OP_REPLACE, 0, TAG_FRAME, ARM_ALWAYS, 0, 1, 4));
                dwords.delete();
                maker.frame(40, dwords);
                target = dwords[20].value;
                repeat (16) dwords.push_back(idle_dword());
                wait_line_empty();
                @(negedge bus.clk_core);
                send_dwords(dwords);
                locate(target, compare_cycle);
                while (cycle < compare_cycle - 22 - 7 * trial) @(negedge bus.clk_core);
                set_enable(4, 1'b0, 1'b1);
                drain(100);
                expect_register(rule_address(4, RULE_STATE), 32'd0, "RULE_STATE of a disabled rule");
                set_enable(4, 1'b1);
                send_frame(20);
                send_idle(16);
                drain(100);
                set_enable(4, 1'b0);
            end
            checkpoint();

            // an entry rewritten with fewer ones, read back and matched
            phase("an entry rewritten with fewer ones, read back and matched");
            stage(NO_MATCH);
            for (int offset = 0; offset <= 20; offset++) write_entry(5, offset);
            write_entry(5, 255);
            stage(entry(32'hFFFF_0000, 32'hFFFF_0000, 32'hFFFF_FFFF, 32'hFFFF_FFFF));
            write_entry(5, 5);
            read_entry(5, 5, value);
            if (value !== staging) fail($sformatf("rule 5 entry 5 reads %032h after the first write", value));
            stage(entry(32'h00F0_0000, 32'h00FF_0000, 32'h0000_000F, 32'h0000_00FF));
            write_entry(5, 5);
            read_entry(5, 5, value);
            if (value !== staging) fail($sformatf("rule 5 entry 5 reads %032h after a rewrite with fewer ones", value));
            set_control(5, control_word(1, 1, OP_REPLACE, 0, TAG_FRAME, ARM_ALWAYS, 0, 1, 5));
            for (int number = 0; number < 2; number++) begin
                dwords.delete();
                dwords.push_back(start_frame());
                repeat (5) dwords.push_back(next_data());
                dwords.push_back(chosen_data(number == 0 ? 32'h12F0_3456 : 32'hFFFF_1234));
                repeat (4) dwords.push_back(next_data());
                dwords.push_back(crc_now());
                dwords.push_back(eof_dword());
                repeat (8) dwords.push_back(idle_dword());
                send_dwords(dwords);
            end
            drain();
            set_enable(5, 1'b0);
            checkpoint();

            // APB access to a rule SRAM during lookups
            phase("APB access to a rule SRAM during lookups");
            stage(entry(0, 0, 32'h0000_6600, 32'h0000_FF00));
            for (int offset = 0; offset <= 30; offset++) write_entry(6, offset);
            stage(NO_MATCH);
            write_entry(6, 255);
            set_control(6, control_word(1, 1, OP_REPLACE, 0, TAG_FRAME, ARM_ALWAYS, 0, 1, 6));
            for (int number = 0; number < 8; number++) begin
                send_frame(30);
                send_idle(4);
            end
            wait_cycles(100);
            for (int offset = 3; offset < 30; offset += 7) begin
                read_entry(6, offset, value);
                if (value !== entry(0, 0, 32'h0000_6600, 32'h0000_FF00)) fail($sformatf("rule 6 entry %0d reads %032h during lookups", offset, value));
            end
            stage(entry(0, 0, 32'h0000_7700, 32'h0000_FF00));
            write_entry(6, 10, 1'b1);
            read_entry(6, 10, value);
            if (value !== staging) fail($sformatf("rule 6 entry 10 reads %032h after a write during lookups", value));
            drain();
            set_enable(6, 1'b0);
            checkpoint();
            expect_counters("review");
            expect_fill_bounds("review");
        endtask

        // every rule in every role, one round after another
        task run_sweep();
            int last_offset = rules;
            int role;
            int turn;
            int flip;
            int pulse;

            for (int index = 0; index < 24; index++) program_template(index, 1'b1, 32'hC0C0_0000 + 32'h0001_0101 * index);
            stage(NO_MATCH);
            for (int rule = 0; rule < rules; rule++) begin
                for (int offset = 0; offset <= last_offset; offset++) begin
                    if (offset != rule) write_entry(rule, offset);
                end
                write_entry(rule, 255);
            end
            for (int rule = 0; rule < rules; rule++) begin
                stage(entry(0, 0, {8'(rule + 1), 24'd0}, 32'hFF00_0000));
                write_entry(rule, rule);
            end
            wait_lock("sweep start");
            resume();
            clear_counters();

            // eight rounds, each bit of each field set in one round and clear in another
            // Every rule matches at its own offset and pulses trigger bit (rule + round) mod 8, so each
            // rule pulses each bit once in a cycle of its own. Rules armed by a trigger or by SOF need
            // one match, since their last arming frame or their frame may hold only one.
            for (int round = 0; round < 8; round++) begin
                phase($sformatf("round %0d", round));
                for (int rule = 0; rule < rules; rule++) set_control(rule, 32'd0);
                for (int rule = 0; rule < rules; rule++) begin
                    role = (rule + round) % 4;
                    turn = (rule + round) % 8;
                    flip = (round < 4) ? turn : 7 - turn;
                    set_count(rule, (role % 2 == 1) ? 1 : 1 + (rule + round) % 3, (round < 4) ? turn : 16 - turn, 1 + flip);
                end
                for (int rule = 0; rule < rules; rule++) begin
                    role = (rule + round) % 4;
                    turn = (rule + round) % 8;
                    flip = (round < 4) ? turn : 7 - turn;
                    pulse = (rule + round) % 8;
                    case (role)
                        0: set_control(rule, control_word(1, 1, OP_REPLACE, 0, TAG_FRAME, ARM_ALWAYS, 0, 1, pulse));
                        1: set_control(rule, control_word(1, 1, OP_INSERT, 0, TAG_FRAME, ARM_TRIGGER, flip, 1, pulse));
                        2: set_control(rule, control_word(1, 1, OP_DELETE, 0, TAG_FRAME, ARM_RULE,
                                                          (round < 4) ? (rule + 1) % rules : (rule + rules / 2) % rules, 1, pulse));
                        default: set_control(rule, control_word(1, 0, OP_MARK, 0, TAG_FRAME, ARM_FRAME, 0, 1, pulse));
                    endcase
                end
                for (int number = 0; number < 8; number++) begin
                    wait_line_empty();
                    wait_cycles(60);

                    // a control write to an enabled rule keeps its arm and count state
                    if (number == 4) begin
                        for (int rule = 0; rule < rules; rule++) set_control(rule, control_shadow[rule]);
                    end
                    trigger_plan[cycle + 8] = 8'd1 << number;
                    wait_cycles(12);
                    send_frame(last_offset);
                end
                drain();
                checkpoint();
                expect_counters($sformatf("round %0d", round));
            end
            for (int rule = 0; rule < rules; rule++) begin
                if (model.pulsed_alone[rule] != 8'hFF) fail($sformatf("rule %0d pulsed trigger bits %08b alone in the rounds, not all eight", rule, model.pulsed_alone[rule]));
            end

            // Arming by rule fire, in a chain where rule i is armed by rule i + 1 and the last rule is
            // armed always, so that rule i fires first in frame rules - 1 - i. Arming by any rule
            // numbered above the one named would come a frame or more early.
            phase("a chain of rules, each armed by the next");
            for (int rule = 0; rule < rules; rule++) set_control(rule, 32'd0);
            for (int rule = 0; rule < rules; rule++) set_count(rule, 1);
            for (int rule = 0; rule < rules; rule++) begin
                set_control(rule, control_word(1, 1, OP_REPLACE, 0, TAG_FRAME, (rule == rules - 1) ? ARM_ALWAYS : ARM_RULE,
                                               (rule == rules - 1) ? 0 : rule + 1, 1, rule % 8));
            end
            for (int number = 0; number < rules; number++) begin
                send_frame(last_offset);
                send_idle(4);
            end
            drain();
            checkpoint();
            expect_counters("a chain of rules");

            // Every rule armed by rule 0, which fires on the first data dword of a frame, with the
            // others matching in reverse order (rule k at offset rules - k). Arming by any other rule
            // k up to one above the rule would come after the rule's own offset and delay its first
            // fire by a frame.
            phase("every rule armed by rule 0, offsets reversed");
            for (int rule = 0; rule < rules; rule++) set_control(rule, 32'd0);
            for (int rule = 1; rule < rules; rule++) begin
                if (rules - rule == rule) continue;
                stage(NO_MATCH);
                write_entry(rule, rule);
                stage(entry(0, 0, {8'(rule + 1), 24'd0}, 32'hFF00_0000));
                write_entry(rule, rules - rule);
            end
            set_control(0, control_word(1, 1, OP_REPLACE, 0, TAG_FRAME, ARM_ALWAYS, 0, 1, 0));
            for (int rule = 1; rule < rules; rule++) set_control(rule, control_word(1, 1, OP_REPLACE, 0, TAG_FRAME, ARM_RULE, 0, 1, rule % 8));
            for (int number = 0; number < 3; number++) begin
                send_frame(last_offset);
                send_idle(4);
            end
            drain();
            checkpoint();
            expect_counters("every rule armed by rule 0");

            // every rule disabled with its proposals in flight
            for (int rule = 0; rule < rules; rule++) set_control(rule, 32'd0);
            for (int rule = 0; rule < rules; rule++) set_count(rule, 1);
            for (int rule = 0; rule < rules; rule++) set_control(rule, control_word(1, 1, OP_REPLACE, 0, TAG_FRAME, ARM_ALWAYS, 0, 1, rule % 8));
            for (int number = 0; number < 40; number++) begin
                send_frame(last_offset);
                send_idle(4);
            end
            wait_cycles(150);
            for (int rule = 0; rule < rules; rule++) set_enable(rule, 1'b0, 1'b1);
            drain();
            checkpoint();
            expect_counters("rules disabled in flight");
        endtask

        // return on a pclk edge, so that a transfer requested now starts on the next edge, the first at or
        // after cycle wanted as far as the last two edges tell
        task await_edge(int wanted);
            int previous = -1;
            int current;
            forever begin
                @(posedge bus.pclk);
                current = cycle;
                if (previous >= 0 && current + 9 - (current - previous) >= wanted) break;
                previous = current;
            end
        endtask

        // put packets on the line once it is empty and return the cycle in which their codeword starts
        task place_burst(jam_packet burst [$], output int start);
            int waited = 0;
            bit found = 1'b0;
            wait_line_empty();
            @(negedge bus.clk_core);
            start = records[records.size() - 1].start_cycle + 15;
            send_packets(burst);
            while (!found) begin
                foreach (records[index]) begin
                    if (records[index].start_cycle == start) begin
                        found = 1'b1;
                        if (records[index].first != burst[0]) fail($sformatf("the burst did not take the codeword of cycle %0d", start));
                    end
                end
                if (!found) @(negedge bus.clk_core);
                if (++waited > 100) begin
                    fail($sformatf("no codeword starts in cycle %0d", start));
                    return;
                end
            end
        endtask

        // A transfer on the next pclk edge. Its key gives the cycles of its first four pclk edges from
        // the first bit of a burst, which decide the cycle in which it acts.
        task keyed_transfer(int start, bit write, bit [19:0] address, output bit [31:0] data, output string key);
            int edges [4];
            bit error;
            int first;
            int last;
            fork
                apb_transfer(write, address, 32'd0, data, error, first, last);
                begin
                    for (int index = 0; index < 4; index++) begin
                        @(posedge bus.pclk);
                        edges[index] = cycle - start;
                    end
                end
            join
            if (error) fail($sformatf("a transfer to %05h in a burst ends with PSLVERR", address));
            if (first - start != edges[0]) fail($sformatf("a transfer in a burst started in cycle %0d, not on the edge of cycle %0d", first, start + edges[0]));
            key = $sformatf("%0d %0d %0d %0d", edges[0], edges[1], edges[2], edges[3]);
        endtask

        // A read and a clearing write whose pclk edges fall in the same cycles against a burst of 8
        // events, one a cycle, split the burst between them: the read counts the events before its
        // cycle and the clear keeps the events from its cycle on. A lost event in the clearing cycle
        // shows as a shortfall whenever the cut falls inside the burst. The clear goes 20 pclk periods
        // after the read, against a second burst 90 cycles after the first, so that the pclk edges
        // have moved by only 0.09 cycles. Counter 100 + i stands for RULE_FIRES of rule i, as in the
        // model's clear events.
        task clear_sweep(string what, bit [19:0] address, int counter);
            jam_packet burst [$];
            jam_packet line [$];
            bit [31:0] counted_at [string];
            bit [31:0] kept_at [string];
            bit [31:0] value;
            bit [31:0] quiet_count = 32'd0;
            string read_key;
            string clear_key;
            realtime launch;
            int start;
            int pairs = 0;
            int cuts_inside = 0;

            burst.push_back(make_packet(primitive_dword(SOF), primitive_dword(SOF), primitive_dword(SOF), primitive_dword(SOF)));
            burst.push_back(burst[0]);
            line = burst;
            repeat (10) line.push_back(idle_packet());
            line.push_back(burst[0]);
            line.push_back(burst[0]);
            if (counter < 100) clear_counter(counter);
            else clear_fires(counter - 100);
            for (int offset = 12; offset <= 26; offset++) begin
                for (int attempt = 0; attempt < 3; attempt++) begin
                    place_burst(line, start);
                    await_edge(start + offset);
                    launch = $realtime;
                    keyed_transfer(start, 1'b0, address, value, read_key);
                    counted_at[read_key] = value - quiet_count;
                    #(launch + 80.5 - $realtime);
                    keyed_transfer(start + 90, 1'b1, address, value, clear_key);
                    wait_cycles(30);
                    read_register(address, quiet_count);
                    kept_at[clear_key] = quiet_count;
                    checkpoint();
                    if (read_key == clear_key) break;
                end
            end
            foreach (counted_at[key]) begin
                if (!kept_at.exists(key)) continue;
                pairs++;
                if (counted_at[key] > 0 && counted_at[key] < 8) cuts_inside++;
                if (counted_at[key] + kept_at[key] != 32'd8) begin
                    fail($sformatf("%s: a read at pclk edges %s of a burst of 8 counts %0d, a clear at the same edges leaves %0d",
                                   what, key, counted_at[key], kept_at[key]));
                end
            end
            phase($sformatf("%s: %0d pairs of a read and a clear, %0d with the cut inside the burst", what, pairs, cuts_inside));
            if (cuts_inside < 4) fail($sformatf("%s: the clearing cycle fell inside the burst only %0d times", what, cuts_inside));
            if (counter < 100) clear_counter(counter);
            else clear_fires(counter - 100);
        endtask

        // the widest run of cycles, modulo 15, from one placed start to the next
        function int widest_gap(bit [14:0] placed, output int from);
            int widest = 0;
            int length;
            from = 0;
            for (int position = 0; position < 15; position++) begin
                if (!placed[position]) continue;
                length = 1;
                while (!placed[(position + length) % 15]) length++;
                if (length > widest) begin
                    widest = length;
                    from = position;
                end
            end
            return (widest == 0) ? 15 : widest;
        endfunction

        // Each rule is disabled on a run of HOLD, which it fires on, from transfer starts spread over
        // the codeword until no 8 of its 15 cycles are left without one, so that some disable lands in
        // a cycle with a fire. The disabling write also sets a new operation and trigger bit, which no
        // proposal may carry.
        task disable_sweep();
            jam_packet burst [$];
            bit [14:0] placed;
            int start;
            int from;
            int widest;
            int aim;

            stage(entry(HOLD, 32'hFFFF_FF00, 32'd0, 32'd0));
            for (int rule = 0; rule < rules; rule++) write_entry(rule, 255);
            repeat (8) burst.push_back(make_packet(hold_dword(), hold_dword(), hold_dword(), hold_dword()));
            for (int rule = 0; rule < rules; rule++) begin
                placed = '0;
                widest = widest_gap(placed, from);
                for (int trial = 0; widest > 7; trial++) begin
                    if (trial == 8) begin
                        fail($sformatf("the disables of rule %0d leave %0d cycles of the codeword untried", rule, widest - 1));
                        break;
                    end
                    wait_line_empty();
                    wait_cycles(60);
                    set_control(rule, control_word(1, 1, OP_REPLACE, 0, TAG_PRIMITIVE, ARM_ALWAYS, 0, 1, rule % 8));
                    place_burst(burst, start);
                    aim = (from + widest / 2) % 15;
                    await_edge(start + 40 + (aim + 5) % 15);
                    set_control(rule, control_word(0, 1, OP_DELETE, 0, TAG_PRIMITIVE, ARM_ALWAYS, 0, 1, (rule + 4) % 8), 1'b1);
                    placed[(apb_result_first - start) % 15] = 1'b1;
                    widest = widest_gap(placed, from);
                end
                drain(100);
                checkpoint();
            end
            drain();
        endtask

        // RULE_STATE of every rule armed by SOF, read against a frame whose EOF ends a codeword and
        // whose next SOF starts the one after, 8 cycles later. The rules count EOF alone, so a read
        // with count 1 falls between the two and must show the rule disarmed, and one with count 0
        // must show it armed. Reads start at a pclk edge about 25 cycles after the burst, which brings
        // them into that gap, and move out a cycle a try until one of each rule lands there.
        task arm_state_sweep();
            jam_packet line [$];
            bit [31:0] value;
            string key;
            int start;
            int aim;
            int reads = 0;
            bit between;

            line.push_back(make_packet(primitive_dword(SOF), hold_dword(), hold_dword(), hold_dword()));
            line.push_back(make_packet(hold_dword(), hold_dword(), hold_dword(), eof_dword()));
            line.push_back(make_packet(primitive_dword(SOF), hold_dword(), hold_dword(), hold_dword()));
            line.push_back(make_packet(hold_dword(), hold_dword(), hold_dword(), hold_dword()));
            stage(entry(EOF, 32'hFFFF_FF00, 32'd0, 32'd0));
            for (int rule = 0; rule < rules; rule++) write_entry(rule, 255);
            for (int rule = 0; rule < rules; rule++) set_count(rule, 2);
            for (int rule = 0; rule < rules; rule++) set_control(rule, control_word(1, 1, OP_MARK, 0, TAG_PRIMITIVE, ARM_FRAME, 0, 0, 0));
            place_burst(line, start);
            for (int rule = 0; rule < rules; rule++) begin
                between = 1'b0;
                for (int trial = 0; trial < 10 && !between; trial++) begin
                    aim = 25 + ((trial % 2) ? -(trial + 1) / 2 : trial / 2);
                    place_burst(line, start);
                    await_edge(start + aim);
                    keyed_transfer(start, 1'b0, rule_address(rule, RULE_STATE), value, key);
                    reads++;
                    if (value == 32'h0000_0004) begin
                        between = 1'b1;
                    end else if (value != 32'h0000_0001) begin
                        fail($sformatf("RULE_STATE of rule %0d armed by SOF reads %08h at pclk edges %s of a frame ending in EOF: armed %0d with count %0d",
                                       rule, value, key, value[0], value[9:2]));
                    end
                end
                if (!between) fail($sformatf("no read of rule %0d's RULE_STATE fell between EOF and the next SOF", rule));
            end
            phase($sformatf("%0d reads of RULE_STATE for %0d rules", reads, rules));
            wait_line_empty();
            line.delete();
            line.push_back(make_packet(eof_dword(), idle_dword(), idle_dword(), idle_dword()));
            send_packets(line);
            drain(100);
            checkpoint();
            expect_counters("rules armed by SOF");
            for (int rule = 0; rule < rules; rule++) set_control(rule, 32'd0);
        endtask

        // writes timed against line events
        task run_timing();
            stage(NO_MATCH);
            for (int offset = 0; offset < 8; offset++) write_entry(0, offset);
            stage(entry(SOF, 32'hFFFF_FF00, 32'd0, 32'd0));
            write_entry(0, 255);
            wait_lock("timing start");
            resume();
            send_idle(16);
            drain(60);
            clear_counters();
            clear_fires(0);
            set_control(0, control_word(1, 1, OP_REPLACE, 0, TAG_PRIMITIVE, ARM_ALWAYS, 0, 1, 0));

            phase("FRAMES read and cleared against a burst of SOF");
            clear_sweep("FRAMES", FRAMES, COUNTER_FRAMES);
            phase("RULE_FIRES read and cleared against a burst of fires");
            clear_sweep("RULE_FIRES", rule_address(0, RULE_FIRES), 100);
            set_enable(0, 1'b0);
            checkpoint();
            expect_counters("counters cleared in bursts");

            phase("every rule disabled on a run of fires");
            disable_sweep();
            checkpoint();
            expect_counters("rules disabled on a run of fires");

            phase("RULE_STATE of rules armed by SOF between EOF and the next SOF");
            arm_state_sweep();
        endtask

        // Inserts of 1 to 8 primitives, each on the first dword of a codeword of ALIGN. The FIFO drops
        // the run and every IDLE that the packer sent for a dword that the insert still held at its
        // take, no more, and with ALIGN as the fill those IDLE are seen at tx_data. They belong to the
        // codeword sent 50 cycles after the insert's own. A later one is right only when the run and
        // that stall fill the gap to the next codeword, so that it is held too.
        task insert_drops();
            jam_packet burst [$];
            jam_line_dword fill;
            bit [31:0] dropped_first;
            bit [31:0] dropped_last;
            int rule = 1;
            int start;
            int stall;
            int padded;

            for (int index = 0; index < 8; index++) program_template(64 + index, 1'b0, HOLD);
            stage(entry(R_RDY, 32'hFFFF_FF00, 32'd0, 32'd0));
            write_entry(rule, 255);
            line_fill = ALIGN;
            fill = primitive_dword(ALIGN);
            burst.push_back(make_packet(primitive_dword(R_RDY), fill, fill, fill));
            burst.push_back(make_packet(fill, fill, fill, fill));
            for (int length = 1; length <= 8; length++) begin
                set_control(rule, 32'd0);
                set_count(rule, 1, 64, length);
                set_control(rule, control_word(1, 1, OP_INSERT, 0, TAG_PRIMITIVE, ARM_ALWAYS, 0, 0, 0));
                wait_line_empty();
                wait_cycles(60);
                read_register(FILL_DROPPED, dropped_first);
                receiver.idle_seen.delete();
                receiver.idle_watch = 1'b1;
                place_burst(burst, start);
                wait_cycles(200);
                receiver.idle_watch = 1'b0;
                read_register(FILL_DROPPED, dropped_last);
                stall = receiver.idle_seen.exists(start + LATENCY) ? receiver.idle_seen[start + LATENCY] : 0;
                padded = 0;
                foreach (receiver.idle_seen[tx_start]) begin
                    padded += receiver.idle_seen[tx_start];
                    if (tx_start != start + LATENCY && length + stall < 8) begin
                        fail($sformatf("an insert of %0d dwords on a line of ALIGN: %0d IDLE in the codeword sent at cycle %0d, later than the insert's own at cycle %0d (%0d IDLE)",
                                       length, receiver.idle_seen[tx_start], tx_start, start + LATENCY, stall));
                    end
                end
                phase($sformatf("an insert of %0d: FILL_DROPPED up by %0d, %0d IDLE sent in place of held dwords", length, dropped_last - dropped_first, padded));
                if (dropped_last - dropped_first != 32'(length + padded)) begin
                    fail($sformatf("an insert of %0d dwords on a line of ALIGN raises FILL_DROPPED by %0d, with %0d IDLE sent for held dwords",
                                   length, dropped_last - dropped_first, padded));
                end
            end
            set_control(rule, 32'd0);
            line_fill = IDLE;
            wait_line_empty();
            wait_cycles(60);
        endtask

        // the register map
        task run_registers();
            bit [31:0] data;
            bit [31:0] unmapped [$];
            bit [127:0] value;

            // reset values, before lock
            phase("reset values, before lock");
            read_register(STATUS, data);
            if (data[1:0] !== 2'b00 || data[2] !== 1'b0) fail($sformatf("STATUS %08h straight after reset", data));
            expect_counters_after_reset("counter reset value");
            for (int rule = 0; rule < rules; rule++) begin
                expect_register(rule_address(rule, RULE_CTRL), 32'd0, "RULE_CTRL reset value");
                expect_register(rule_address(rule, RULE_COUNT), 32'd0, "RULE_COUNT reset value");
                expect_register(rule_address(rule, RULE_FIRES), 32'd0, "RULE_FIRES reset value");
                expect_register(rule_address(rule, RULE_STATE), 32'd0, "RULE_STATE reset value");
            end
            expect_register(ENTRY_CMD, 32'd0, "ENTRY_CMD reset value");

            // byte address bits 1:0 are ignored
            phase("byte address bits 1:0 are ignored");
            expect_register(ID | 20'h3, {24'h4A4C01, 8'(rules)}, "ID at byte 3");
            write_register(rule_address(0, RULE_COUNT) | 20'h2, 32'h0001_2345);
            expect_register(rule_address(0, RULE_COUNT), 32'h0001_2345, "RULE_COUNT written at byte 2");

            // addresses outside the map end with an error and do nothing
            phase("addresses outside the map end with an error and do nothing");
            unmapped = '{32'h00008, 32'h0000C, 32'h00030, 32'h000FC, 32'h00114, 32'h00118, 32'h0011C, 32'h00130,
                         32'h00200, 32'h00FFC, 32'h01010, 32'h0101C, 32'h01FF0, 32'h40000, 32'h80000, 32'hFFFFC};
            unmapped.push_back(32'(rule_address(rules, RULE_CTRL)));
            unmapped.push_back(32'(rule_address(rules, RULE_COUNT)));
            unmapped.push_back(32'(rule_address(31, RULE_STATE)));
            foreach (unmapped[index]) begin
                expect_error(1'b0, unmapped[index][19:0], 32'd0, "unmapped read");
                expect_error(1'b1, unmapped[index][19:0], 32'hFFFF_FFFF, "unmapped write");
            end
            expect_register(rule_address(0, RULE_CTRL), 32'd0, "RULE_CTRL after unmapped writes");
            expect_register(rule_address(0, RULE_COUNT), 32'h0001_2345, "RULE_COUNT after unmapped writes");
            expect_register(rule_address(rules - 1, RULE_CTRL), 32'd0, "last RULE_CTRL after unmapped writes");
            expect_register(rule_address(rules - 1, RULE_COUNT), 32'd0, "last RULE_COUNT after unmapped writes");

            // every rule's registers, with their unused bits
            phase("every rule's registers, with their unused bits");
            for (int rule = 0; rule < rules; rule++) begin
                write_register(rule_address(rule, RULE_COUNT), 32'hFFF8_0000 | (32'h0000_1357 * (rule + 1)));
            end
            for (int rule = 0; rule < rules; rule++) begin
                expect_register(rule_address(rule, RULE_COUNT), 32'h0007_FFFF & (32'h0000_1357 * (rule + 1)), "RULE_COUNT of each rule");
            end
            for (int rule = 0; rule < rules; rule++) set_control(rule, (rule % 2 == 0) ? 32'h0A1A_2A1A ^ (rule << 16) : 32'h0505_150A ^ (rule << 16));
            for (int rule = 0; rule < rules; rule++) begin
                expect_register(rule_address(rule, RULE_CTRL), ((rule % 2 == 0) ? 32'h0A1A_2A1A ^ (rule << 16) : 32'h0505_150A ^ (rule << 16)) & 32'h0F1F_3F1E,
                                "RULE_CTRL of each rule");
            end
            for (int rule = 0; rule < rules; rule++) set_control(rule, 32'd0);
            set_control(0, 32'hFFFF_FFFE);
            expect_register(rule_address(0, RULE_CTRL), 32'h0F1F_3F1E, "RULE_CTRL with every bit written");
            set_control(rules - 1, 32'h0A0A_2A0A);
            expect_register(rule_address(rules - 1, RULE_CTRL), 32'h0A0A_2A0A, "RULE_CTRL of the last rule");
            write_register(rule_address(1, RULE_COUNT), 32'hFFFF_FFFF);
            expect_register(rule_address(1, RULE_COUNT), 32'h0007_FFFF, "RULE_COUNT with every bit written");
            set_control(0, 32'd0);
            set_control(rules - 1, 32'd0);
            for (int rule = 0; rule < rules; rule++) set_count(rule, 0);

            // read-only registers ignore writes
            phase("read-only registers ignore writes");
            write_register(ID, 32'd0);
            expect_register(ID, {24'h4A4C01, 8'(rules)}, "ID after a write");
            write_register(STATUS, 32'hFFFF_FFFF);
            write_register(rule_address(0, RULE_STATE), 32'hFFFF_FFFF);
            expect_register(rule_address(0, RULE_STATE), 32'd0, "RULE_STATE after a write");

            // staging and entry commands
            phase("staging and entry commands");
            for (int word = 0; word < 4; word++) write_register(STAGE0 + 20'(4 * word), 32'h1111_1111 * (word + 1) ^ 32'hA5A5_0000);
            for (int word = 0; word < 4; word++) expect_register(STAGE0 + 20'(4 * word), 32'h1111_1111 * (word + 1) ^ 32'hA5A5_0000, "STAGE");
            staging_known = 1'b0;
            stage(entry(32'hCAFE_0001, 32'h0F0F_0F0F, 32'h1234_5678, 32'h8765_4321));
            write_entry(0, 0);
            write_entry(rules - 1, 255);
            stage(entry(32'hBEEF_0002, 32'hF0F0_F0F0, 32'h2222_3333, 32'h4444_5555));
            write_entry(0, 255);
            write_entry(TEMPLATE_TARGET, 200);
            read_entry(0, 0, value);
            if (value !== entry(32'hCAFE_0001, 32'h0F0F_0F0F, 32'h1234_5678, 32'h8765_4321)) fail($sformatf("rule 0 entry 0 reads %032h", value));
            expect_register(ENTRY_CMD, 32'h0000_0000, "ENTRY_CMD after a read of rule 0 entry 0");
            read_entry(rules - 1, 255, value);
            if (value !== entry(32'hCAFE_0001, 32'h0F0F_0F0F, 32'h1234_5678, 32'h8765_4321)) fail($sformatf("last rule entry 255 reads %032h", value));
            read_entry(0, 255, value);
            if (value !== staging) fail($sformatf("rule 0 entry 255 reads %032h", value));
            write_register(READBACK0, 32'h1234_5678);
            read_entry(TEMPLATE_TARGET, 200, value);
            if (value !== {64'd0, staging[63:0]}) fail($sformatf("template entry 200 reads %032h", value));
            expect_register(ENTRY_CMD, {8'h1F, 16'd0, 8'd200}, "ENTRY_CMD after a template read");
            for (int target = rules; target < 31; target++) begin
                expect_error(1'b1, ENTRY_CMD, {1'b1, 2'b00, 5'(target), 16'd0, 8'd3}, $sformatf("entry write to missing target %0d", target));
                expect_error(1'b1, ENTRY_CMD, {1'b0, 2'b00, 5'(target), 16'd0, 8'd3}, $sformatf("entry read of missing target %0d", target));
            end
            expect_register(ENTRY_CMD, {8'h1F, 16'd0, 8'd200}, "ENTRY_CMD after refused commands");
            read_entry(0, 0, value);
            if (value !== entry(32'hCAFE_0001, 32'h0F0F_0F0F, 32'h1234_5678, 32'h8765_4321)) fail($sformatf("rule 0 entry 0 reads %032h after refused commands", value));

            // every data bit of a rule entry and a template entry, read back as ones and as zeros
            for (int pattern = 0; pattern < 2; pattern++) begin
                stage(pattern ? {4{32'h5A5A_A5A5}} : {4{32'hA5A5_5A5A}});
                write_entry(rules - 1, 17);
                write_entry(TEMPLATE_TARGET, 17);
                read_entry(rules - 1, 17, value);
                if (value !== staging) fail($sformatf("last rule entry 17 reads %032h for %032h", value, staging));
                read_entry(TEMPLATE_TARGET, 17, value);
                if (value !== {64'd0, staging[63:0]}) fail($sformatf("template entry 17 reads %032h for %016h", value, staging[63:0]));
            end

            // an entry of every rule, each with its own low word, read back through its own readback path
            phase("an entry of every rule, read back");
            stage({32'h3C3C_C3C3, 32'hC3C3_3C3C, 32'h0F0F_F0F0, 32'h0000_0000});
            for (int rule = 0; rule < rules; rule++) begin
                write_register(STAGE0, 32'hE000_0000 | (32'h0001_0001 * rule));
                staging[31:0] = 32'hE000_0000 | (32'h0001_0001 * rule);
                write_entry(rule, 100 + rule);
            end
            for (int rule = 0; rule < rules; rule++) begin
                read_entry(rule, 100 + rule, value);
                if (value !== {32'h3C3C_C3C3, 32'hC3C3_3C3C, 32'h0F0F_F0F0, 32'hE000_0000 | (32'h0001_0001 * rule)}) begin
                    fail($sformatf("rule %0d entry %0d reads %032h", rule, 100 + rule, value));
                end
            end

            // counters count, and a write clears them
            phase("counters count, and a write clears them");
            program_basic(0, 12);
            wait_lock("registers");
            resume();
            clear_counters();
            read_register(STATUS, data);
            if (data[1:0] !== 2'b11) fail($sformatf("STATUS %08h with lock", data));
            set_control(0, control_word(1, 1, OP_REPLACE, 0, TAG_FRAME, ARM_ALWAYS, 0, 1, 5));
            send_traffic(6, 12);
            drain();
            checkpoint();
            expect_counters("registers");
            clear_counters();
            clear_fires(0);
            drain(20);
            checkpoint();
            expect_counters("after clearing");

            // FILL_DROPPED after inserts on a quiet line
            phase("FILL_DROPPED after inserts on a quiet line");
            insert_drops();
            checkpoint();
            expect_counters("inserts on a quiet line");
        endtask

        task run(string name);
            test_name = name;
            start_run();
            case (test_name)
                "workload":  run_workload();
                "reset":     run_reset();
                "fec":       run_fec();
                "rules":     run_rules();
                "crc":       run_crc();
                "review":    run_review();
                "registers": run_registers();
                "sweep":     run_sweep();
                "timing":    run_timing();
                default:     fail({"no run named ", test_name});
            endcase
            drain(300);
            checkpoint(1'b1);
            finish_run();
        endtask

    endclass

endpackage
