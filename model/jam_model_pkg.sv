package jam_model_pkg;

    // primitives
    localparam bit [31:0] IDLE  = 32'h4A4A4ABC;
    localparam bit [31:0] ALIGN = 32'h7B4A4ABC;
    localparam bit [31:0] SOF   = 32'h36B557BC;
    localparam bit [31:0] EOF   = 32'hD5D5B5BC;
    localparam bit [31:0] HOLD  = 32'h95AAD5BC;
    localparam bit [31:0] R_RDY = 32'h4A5595BC;
    localparam bit [31:0] ACK   = 32'h353595BC;
    localparam bit [31:0] NAK   = 32'hD5B595BC;

    localparam bit [1:0] HEADER_DATA      = 2'b10;
    localparam bit [1:0] HEADER_PRIMITIVE = 2'b01;
    localparam bit [1:0] HEADER_ERROR     = 2'b00;

    // a data value that no generated frame carries, for entries that never match
    localparam bit [31:0] NEVER = 32'h5EED0000;

    localparam int MAX_RULES = 32;

    localparam int OP_REPLACE = 0;
    localparam int OP_DELETE  = 1;
    localparam int OP_INSERT  = 2;
    localparam int OP_MARK    = 3;

    localparam int ARM_ALWAYS  = 0;
    localparam int ARM_TRIGGER = 1;
    localparam int ARM_RULE    = 2;
    localparam int ARM_FRAME   = 3;

    localparam int CLASS_FRAME_DATA   = 0;
    localparam int CLASS_CRC_DATA     = 1;
    localparam int CLASS_PRIMITIVE    = 2;
    localparam int CLASS_OUTSIDE_DATA = 3;

    function automatic bit same_primitive(bit [31:0] left, bit [31:0] right);
        return left[31:8] == right[31:8];
    endfunction

    function automatic bit is_fill_value(bit [31:0] value);
        return same_primitive(value, IDLE) || same_primitive(value, ALIGN);
    endfunction

    function automatic string primitive_name(bit [31:0] value);
        if (same_primitive(value, IDLE)) return "IDLE";
        if (same_primitive(value, ALIGN)) return "ALIGN";
        if (same_primitive(value, SOF)) return "SOF";
        if (same_primitive(value, EOF)) return "EOF";
        if (same_primitive(value, HOLD)) return "HOLD";
        if (same_primitive(value, R_RDY)) return "R_RDY";
        if (same_primitive(value, ACK)) return "ACK";
        if (same_primitive(value, NAK)) return "NAK";
        return $sformatf("P%06h", value[31:8]);
    endfunction

    // xorshift source, so every simulator draws the same stimulus
    class jam_random;
        bit [63:0] state;

        function new(bit [63:0] seed);
            state = seed ^ 64'h9E3779B97F4A7C15;
            if (state == 64'd0) state = 64'd1;
        endfunction

        function bit [31:0] word();
            state = state ^ (state << 13);
            state = state ^ (state >> 7);
            state = state ^ (state << 17);
            return state[63:32] ^ state[31:0];
        endfunction

        function int below(int limit);
            bit [31:0] draw = word();
            return int'(draw % 32'(limit));
        endfunction

        function int between(int low, int high);
            return low + below(high - low + 1);
        endfunction
    endclass

    // arithmetic of the line code, kept out of line
    class jam_code;

        // GF(2^10), x^10 + x^3 + 1
        static bit [9:0] gf_exp [0:2047];
        static int       gf_log [0:1023];
        static bit       gf_ready = 1'b0;

        static function void gf_setup();
            bit [9:0] value = 10'd1;
            for (int exponent = 0; exponent < 1023; exponent++) begin
                gf_exp[exponent] = value;
                gf_exp[exponent + 1023] = value;
                gf_log[value] = exponent;
                value = {value[8:0], 1'b0} ^ (value[9] ? 10'h009 : 10'h000);
            end
            gf_exp[2046] = gf_exp[0];
            gf_exp[2047] = gf_exp[1];
            gf_log[0] = -1;
            gf_ready = 1'b1;
        endfunction

        static function bit [9:0] gf_multiply(bit [9:0] left, bit [9:0] right);
            if (!gf_ready) gf_setup();
            if (left == 10'd0 || right == 10'd0) return 10'd0;
            return gf_exp[gf_log[left] + gf_log[right]];
        endfunction

        static function bit [9:0] gf_inverse(bit [9:0] value);
            if (!gf_ready) gf_setup();
            return gf_exp[(1023 - gf_log[value]) % 1023];
        endfunction

        static function bit [9:0] gf_divide(bit [9:0] top, bit [9:0] bottom);
            return gf_multiply(top, gf_inverse(bottom));
        endfunction

        static function bit [9:0] gf_alpha(int exponent);
            if (!gf_ready) gf_setup();
            exponent = exponent % 1023;
            if (exponent < 0) exponent += 1023;
            return gf_exp[exponent];
        endfunction

        // RS(30,26): the polynomial degree of line symbol k
        static function int symbol_degree(int symbol);
            if (symbol <= 12) return 29 - symbol;
            if (symbol == 13) return 3;
            if (symbol == 14) return 2;
            if (symbol <= 27) return 31 - symbol;
            if (symbol == 28) return 1;
            return 0;
        endfunction

        static function int degree_symbol(int degree);
            for (int symbol = 0; symbol < 30; symbol++) begin
                if (symbol_degree(symbol) == degree) return symbol;
            end
            return -1;
        endfunction

        static function bit is_parity_symbol(int symbol);
            return symbol == 13 || symbol == 14 || symbol == 28 || symbol == 29;
        endfunction

        static function bit [299:0] rs_encode(bit [299:0] codeword);
            bit [9:0] generator [0:4];
            bit [9:0] remainder [0:3];
            bit [9:0] feedback;
            bit [9:0] root;

            generator[0] = 10'd1;
            for (int index = 1; index <= 4; index++) generator[index] = 10'd0;
            for (int power = 0; power < 4; power++) begin
                root = gf_alpha(power);
                for (int index = 4; index > 0; index--) begin
                    generator[index] = generator[index - 1] ^ gf_multiply(generator[index], root);
                end
                generator[0] = gf_multiply(generator[0], root);
            end

            for (int index = 0; index < 4; index++) remainder[index] = 10'd0;
            for (int symbol = 0; symbol < 28; symbol++) begin
                if (is_parity_symbol(symbol)) continue;
                feedback = codeword[10 * symbol +: 10] ^ remainder[3];
                remainder[3] = remainder[2] ^ gf_multiply(feedback, generator[3]);
                remainder[2] = remainder[1] ^ gf_multiply(feedback, generator[2]);
                remainder[1] = remainder[0] ^ gf_multiply(feedback, generator[1]);
                remainder[0] = gf_multiply(feedback, generator[0]);
            end
            codeword[139:130] = remainder[3];
            codeword[149:140] = remainder[2];
            codeword[289:280] = remainder[1];
            codeword[299:290] = remainder[0];
            return codeword;
        endfunction

        static function bit [39:0] rs_syndromes(bit [299:0] codeword);
            bit [39:0] syndromes = '0;
            bit [9:0] sum;
            for (int power = 0; power < 4; power++) begin
                sum = 10'd0;
                for (int symbol = 0; symbol < 30; symbol++) begin
                    sum ^= gf_multiply(codeword[10 * symbol +: 10], gf_alpha(power * symbol_degree(symbol)));
                end
                syndromes[10 * power +: 10] = sum;
            end
            return syndromes;
        endfunction

        static function bit rs_valid(bit [299:0] codeword);
            return rs_syndromes(codeword) == 40'd0;
        endfunction

        // direct solution for up to two errors, search over all 30 positions
        static function bit [299:0] rs_decode(bit [299:0] codeword, output bit uncorrectable, output int corrected);
            bit [39:0] syndromes = rs_syndromes(codeword);
            bit [9:0] s0 = syndromes[9:0];
            bit [9:0] s1 = syndromes[19:10];
            bit [9:0] s2 = syndromes[29:20];
            bit [9:0] s3 = syndromes[39:30];
            bit [9:0] determinant;
            bit [9:0] sigma1;
            bit [9:0] sigma2;
            bit [9:0] inverse;
            bit [9:0] locator;
            bit [9:0] value1;
            bit [9:0] value2;
            int degree;
            int roots [$];

            uncorrectable = 1'b0;
            corrected = 0;
            if (syndromes == 40'd0) return codeword;

            determinant = gf_multiply(s1, s1) ^ gf_multiply(s0, s2);
            if (determinant != 10'd0) begin
                sigma1 = gf_divide(gf_multiply(s2, s1) ^ gf_multiply(s0, s3), determinant);
                sigma2 = gf_divide(gf_multiply(s1, s3) ^ gf_multiply(s2, s2), determinant);
            end else if (s0 != 10'd0) begin
                sigma1 = gf_divide(s1, s0);
                sigma2 = 10'd0;
            end else begin
                sigma1 = 10'd0;
                sigma2 = 10'd0;
            end
            degree = (sigma2 != 10'd0) ? 2 : (sigma1 != 10'd0) ? 1 : 0;

            for (int position = 0; position < 30; position++) begin
                inverse = gf_alpha(-position);
                locator = 10'd1 ^ gf_multiply(sigma1, inverse) ^ gf_multiply(sigma2, gf_multiply(inverse, inverse));
                if (locator == 10'd0) roots.push_back(position);
            end
            if (degree == 0 || roots.size() != degree) begin
                uncorrectable = 1'b1;
                return codeword;
            end

            if (degree == 1) begin
                value1 = s0;
                value2 = 10'd0;
            end else begin
                value1 = gf_divide(s1 ^ gf_multiply(s0, gf_alpha(roots[1])), gf_alpha(roots[0]) ^ gf_alpha(roots[1]));
                value2 = s0 ^ value1;
            end
            corrected = degree;
            for (int index = 0; index < degree; index++) begin
                int symbol = degree_symbol(roots[index]);
                if (!is_parity_symbol(symbol)) codeword[10 * symbol +: 10] ^= (index == 0) ? value1 : value2;
            end
            return codeword;
        endfunction


        // Ethernet frame check sequence, byte 0 first, bit 0 first
        static function bit [31:0] crc_step(bit [31:0] register, bit [31:0] dword);
            bit feedback;
            for (int index = 0; index < 32; index++) begin
                feedback = register[0] ^ dword[index];
                register = register >> 1;
                if (feedback) register ^= 32'hEDB88320;
            end
            return register;
        endfunction
    endclass

    function automatic bit [9:0] gf_multiply(bit [9:0] left, bit [9:0] right);
        return jam_code::gf_multiply(left, right);
    endfunction

    function automatic bit [9:0] gf_alpha(int exponent);
        return jam_code::gf_alpha(exponent);
    endfunction

    function automatic bit is_parity_symbol(int symbol);
        return jam_code::is_parity_symbol(symbol);
    endfunction

    function automatic bit [299:0] rs_encode(bit [299:0] codeword);
        return jam_code::rs_encode(codeword);
    endfunction

    function automatic bit rs_valid(bit [299:0] codeword);
        return jam_code::rs_valid(codeword);
    endfunction

    function automatic bit [299:0] rs_decode(bit [299:0] codeword, output bit uncorrectable, output int corrected);
        return jam_code::rs_decode(codeword, uncorrectable, corrected);
    endfunction

    function automatic bit [31:0] crc_step(bit [31:0] register, bit [31:0] dword);
        return jam_code::crc_step(register, dword);
    endfunction

    // scrambler x^58 + x^39 + 1, with history[0] the latest scrambled bit
    class jam_scrambler;
        bit [57:0] history;

        function new();
            history = '1;
        endfunction

        function bit [127:0] scramble(bit [127:0] plain);
            bit [127:0] scrambled;
            for (int index = 0; index < 128; index++) begin
                scrambled[index] = plain[index] ^ history[38] ^ history[57];
                history = {history[56:0], scrambled[index]};
            end
            return scrambled;
        endfunction

        function bit [127:0] descramble(bit [127:0] scrambled);
            bit [127:0] plain;
            for (int index = 0; index < 128; index++) begin
                plain[index] = scrambled[index] ^ history[38] ^ history[57];
                history = {history[56:0], scrambled[index]};
            end
            return plain;
        endfunction

        function void feed(bit scrambled);
            history = {history[56:0], scrambled};
        endfunction
    endclass

    // packets
    typedef struct packed {
        bit [1:0]       header;
        bit [3:0]       is_data;
        bit [3:0][31:0] slot;
    } jam_packet;

    typedef struct packed {
        bit        is_data;
        bit [31:0] value;
    } jam_line_dword;

    function automatic jam_line_dword data_dword(bit [31:0] value);
        jam_line_dword dword;
        dword.is_data = 1'b1;
        dword.value = value;
        return dword;
    endfunction

    function automatic jam_line_dword primitive_dword(bit [31:0] value);
        jam_line_dword dword;
        dword.is_data = 1'b0;
        dword.value = value;
        return dword;
    endfunction

    function automatic jam_packet idle_packet();
        jam_packet packet;
        packet.header = HEADER_PRIMITIVE;
        packet.is_data = 4'b0000;
        for (int index = 0; index < 4; index++) packet.slot[index] = IDLE;
        return packet;
    endfunction

    function automatic jam_packet make_packet(jam_line_dword first, jam_line_dword second, jam_line_dword third, jam_line_dword fourth);
        jam_packet packet;
        packet.slot[0] = first.value;
        packet.slot[1] = second.value;
        packet.slot[2] = third.value;
        packet.slot[3] = fourth.value;
        packet.is_data = {fourth.is_data, third.is_data, second.is_data, first.is_data};
        packet.header = first.is_data ? HEADER_DATA : HEADER_PRIMITIVE;
        return packet;
    endfunction

    function automatic bit [127:0] packet_payload(jam_packet packet);
        bit [127:0] payload = packet.slot;
        if (packet.header == HEADER_PRIMITIVE) payload[7:0] = {5'b00000, packet.is_data[3:1]};
        return payload;
    endfunction

    function automatic bit [299:0] build_codeword(jam_packet first, jam_packet second, jam_scrambler scrambler);
        bit [299:0] codeword = '0;
        codeword[1:0] = first.header;
        codeword[129:2] = scrambler.scramble(packet_payload(first));
        codeword[151:150] = second.header;
        codeword[279:152] = scrambler.scramble(packet_payload(second));
        return rs_encode(codeword);
    endfunction

    // a received payload as dwords; slot 0 of a primitive packet gets its BCh back
    function automatic jam_packet parse_packet(bit [1:0] header, bit [127:0] payload);
        jam_packet packet;
        packet.header = header;
        packet.slot = payload;
        if (header == HEADER_PRIMITIVE) begin
            packet.is_data = {payload[2:0], 1'b0};
            packet.slot[0][7:0] = 8'hBC;
        end else begin
            packet.is_data = 4'b1111;
        end
        return packet;
    endfunction

    // the packer rules, for the line that the bench sends
    class jam_packer;
        jam_packet packets [$];

        function void pack(jam_line_dword dwords [$]);
            jam_line_dword take [4];
            jam_line_dword idle = primitive_dword(IDLE);
            int next = 0;
            int ready;
            int primitive_at;
            packets.delete();
            while (next < dwords.size()) begin
                ready = dwords.size() - next;
                primitive_at = 0;
                for (int index = 1; index < 4 && index < ready; index++) begin
                    if (!dwords[next + index].is_data && primitive_at == 0) primitive_at = index;
                end
                if (!dwords[next].is_data) begin
                    for (int index = 0; index < 4; index++) take[index] = (index < ready) ? dwords[next + index] : idle;
                    next += (ready < 4) ? ready : 4;
                end else if (ready >= 4 && primitive_at == 0) begin
                    for (int index = 0; index < 4; index++) take[index] = dwords[next + index];
                    next += 4;
                end else begin
                    take[0] = idle;
                    for (int index = 1; index < 4; index++) take[index] = (index - 1 < ready) ? dwords[next + index - 1] : idle;
                    next += (ready < 3) ? ready : 3;
                end
                packets.push_back(make_packet(take[0], take[1], take[2], take[3]));
            end
        endfunction
    endclass

    // frames whose data never equal the running CRC by chance
    class jam_frame_maker;
        jam_random random;

        function new(bit [63:0] seed);
            random = new(seed);
        endfunction

        function bit [31:0] fresh_data();
            bit [31:0] value;
            do value = random.word(); while (value[31:16] == NEVER[31:16]);
            return value;
        endfunction

        function void frame(int data_count, ref jam_line_dword dwords [$]);
            bit [31:0] register = '1;
            bit [31:0] value;
            dwords.push_back(primitive_dword(SOF));
            for (int index = 0; index < data_count; index++) begin
                do value = fresh_data(); while (value == ~register);
                dwords.push_back(data_dword(value));
                register = crc_step(register, value);
            end
            dwords.push_back(data_dword(~register));
            dwords.push_back(primitive_dword(EOF));
        endfunction
    endclass

    function automatic bit [31:0] frame_crc(bit [31:0] values [$]);
        bit [31:0] register = '1;
        foreach (values[index]) register = crc_step(register, values[index]);
        return ~register;
    endfunction

    // one codeword as it went onto rx_data
    class jam_codeword_record;
        bit [299:0] bits;
        int         start_cycle;
        int         bit_offset;
        int         serial;
        bit         unpack;
        bit         relock;
        bit         loss;
        bit         may_lose;
        int         segment;
        jam_packet  first;
        jam_packet  second;
    endclass

    localparam int ITEM_DWORD  = 0;
    localparam int ITEM_INSERT = 1;
    localparam int ITEM_ERROR  = 2;
    localparam int ITEM_LOSS   = 3;
    localparam int ITEM_DELETE = 4;

    localparam int POLICY_OPEN   = 0;
    localparam int POLICY_REFUSE = 1;

    // one expected event on the transmit side
    class jam_item;
        int        kind;
        bit [31:0] value;
        bit        is_data;
        bit        in_frame;
        int        frame_id;
        bit        fill;
        bit        crc_replace;
        bit        has_alternative;
        bit [31:0] alternative;
        int        group;
        bit        may_lose;
        int        segment;
        int        policy;
        int        anchor_cycle;
        bit [32:0] run [$];
        int        rule;
        int        rx_start;
        int        slot;
        int        offset;

        function string describe();
            string text;
            if (kind == ITEM_INSERT) return $sformatf("insert of %0d by rule %0d at cycle %0d", run.size(), rule, anchor_cycle);
            if (kind == ITEM_LOSS) return "lock loss";
            text = is_data ? $sformatf("data %08h", value) : $sformatf("%s (%08h)", primitive_name(value), value);
            if (crc_replace) text = {text, " recomputed CRC"};
            return $sformatf("%s%s from rx codeword at cycle %0d dword %0d offset %0d", kind == ITEM_ERROR ? "error " : "", text, rx_start, slot, offset);
        endfunction
    endclass

    // a configuration change seen by the core somewhere in [first, last]
    localparam int EVENT_CTRL     = 0;
    localparam int EVENT_COUNT    = 1;
    localparam int EVENT_ENTRY    = 2;
    localparam int EVENT_TEMPLATE = 3;
    localparam int EVENT_RESET    = 4;
    localparam int EVENT_CLEAR    = 5;

    class jam_event;
        int         kind;
        int         first;
        int         last;
        int         rule;
        int         address;
        bit [31:0]  data;
        bit [127:0] entry;
        bit         windowed;
        int         group;
    endclass

    // counter addresses, in the order of the map
    localparam int COUNTER_CORRECTED     = 0;
    localparam int COUNTER_UNCORRECTABLE = 1;
    localparam int COUNTER_LOCK_LOSS     = 2;
    localparam int COUNTER_REFUSED       = 3;
    localparam int COUNTER_FILL          = 4;
    localparam int COUNTER_LOST          = 5;
    localparam int COUNTER_CRC           = 6;
    localparam int COUNTER_FRAMES        = 7;

    // receive path and rules of the lane, from the line record to expected items
    class jam_lane_model;
        int rules;

        // configuration
        bit [31:0]  control [MAX_RULES];
        bit [31:0]  counts [MAX_RULES];
        bit [127:0] entries [MAX_RULES][256];
        bit         entry_known [MAX_RULES][256];
        bit [63:0]  templates [256];

        // rule state
        bit      armed_trigger [MAX_RULES];
        longint  armed_from [MAX_RULES];
        bit      done [MAX_RULES];
        int      match_count [MAX_RULES];
        int      enabled_at [MAX_RULES];
        int      trigger_scan [MAX_RULES];
        int      disable_group [MAX_RULES];

        // trigger bits that a rule pulsed in a cycle where no other rule pulsed them
        bit [7:0] pulsed_alone [MAX_RULES];

        // counters since the last clear
        longint  fires [MAX_RULES];
        longint  fires_uncertain [MAX_RULES];
        longint  frames;
        longint  crc_replaced;
        longint  corrected;
        longint  uncorrectable;
        longint  proposals;
        longint  fill_seen;
        longint  deleted;

        // receive state
        jam_scrambler descrambler;
        bit      in_frame;
        int      frame_count;
        int      frame_id;
        int      frame_serial;
        bit [31:0] crc_register;
        bit      frame_marked;
        bit      mark_seen;
        longint  dword_index;
        int      segment;

        // trigger input as driven, by cycle
        bit [7:0] trigger_in [];
        bit [7:0] trigger_expected [int];
        bit [7:0] trigger_uncertain [int];

        jam_event events [$];
        jam_item  items [$];
        string    hazards [$];
        int       group_serial;

        function new(int rule_count, int cycles);
            rules = rule_count;
            descrambler = new();
            trigger_in = new[cycles];
            foreach (trigger_in[index]) trigger_in[index] = 8'd0;
            for (int address = 0; address < 256; address++) templates[address] = 64'd0;
            for (int rule = 0; rule < MAX_RULES; rule++) begin
                for (int address = 0; address < 256; address++) begin
                    entries[rule][address] = 128'd0;
                    entry_known[rule][address] = 1'b0;
                end
                fires[rule] = 0;
                fires_uncertain[rule] = 0;
                disable_group[rule] = 0;
                pulsed_alone[rule] = 8'd0;
            end
            group_serial = 0;
            reset_core();
            frames = 0;
            crc_replaced = 0;
            corrected = 0;
            uncorrectable = 0;
            proposals = 0;
            fill_seen = 0;
            deleted = 0;
            segment = 0;
            dword_index = 0;
            frame_serial = 0;
        endfunction

        function void reset_core();
            for (int rule = 0; rule < MAX_RULES; rule++) begin
                control[rule] = 32'd0;
                counts[rule] = 32'd0;
                clear_rule(rule);
                fires[rule] = 0;
                fires_uncertain[rule] = 0;
            end
            frames = 0;
            crc_replaced = 0;
            corrected = 0;
            uncorrectable = 0;
            in_frame = 1'b0;
            frame_marked = 1'b0;
            mark_seen = 1'b0;
            frame_id = 0;
        endfunction

        function void clear_rule(int rule);
            armed_trigger[rule] = 1'b0;
            armed_from[rule] = -1;
            done[rule] = 1'b0;
            match_count[rule] = 0;
            enabled_at[rule] = 0;
            trigger_scan[rule] = 0;
        endfunction

        // register fields
        function bit enabled(int rule);          return control[rule][0]; endfunction
        function bit repeating(int rule);        return control[rule][1]; endfunction
        function int operation(int rule);        return control[rule][3:2]; endfunction
        function bit recompute(int rule);        return control[rule][4]; endfunction
        function bit [3:0] tag_select(int rule); return control[rule][11:8]; endfunction
        function int arm_source(int rule);       return control[rule][13:12]; endfunction
        function int arm_index(int rule);        return control[rule][20:16]; endfunction
        function bit trigger_enable(int rule);   return control[rule][24]; endfunction
        function int trigger_index(int rule);    return control[rule][27:25]; endfunction
        function int needed(int rule);           return (counts[rule][7:0] == 8'd0) ? 1 : counts[rule][7:0]; endfunction
        function int insert_start(int rule);     return counts[rule][15:8]; endfunction
        function int insert_length(int rule);    return counts[rule][18:16] + 1; endfunction

        function void add_event(jam_event item);
            events.push_back(item);
        endfunction

        function void apply(jam_event item);
            case (item.kind)
                EVENT_CTRL: begin
                    if (item.data[0] && !control[item.rule][0]) begin
                        clear_rule(item.rule);
                        enabled_at[item.rule] = item.last;
                        trigger_scan[item.rule] = item.last + 1;
                    end
                    if (!item.data[0]) clear_rule(item.rule);
                    control[item.rule] = item.data & 32'h0F1F3F1F;
                end
                EVENT_COUNT: counts[item.rule] = item.data & 32'h0007FFFF;
                EVENT_ENTRY: begin
                    entries[item.rule][item.address] = item.entry;
                    entry_known[item.rule][item.address] = 1'b1;
                end
                EVENT_TEMPLATE: templates[item.address] = item.entry[63:0];
                EVENT_RESET: reset_core();
                EVENT_CLEAR: begin
                    case (item.address)
                        COUNTER_CORRECTED: corrected = 0;
                        COUNTER_UNCORRECTABLE: uncorrectable = 0;
                        COUNTER_CRC: crc_replaced = 0;
                        COUNTER_FRAMES: frames = 0;
                        default: ;
                    endcase
                    if (item.address >= 100) begin
                        fires[item.address - 100] = 0;
                        fires_uncertain[item.address - 100] = 0;
                    end
                end
                default: ;
            endcase
        endfunction

        // apply every event that ended before the cycle
        function void advance(int cycle);
            while (events.size() > 0 && events[0].last < cycle) begin
                apply(events[0]);
                void'(events.pop_front());
            end
        endfunction

        function int dword_class(bit is_data, bit frame, bit crc);
            if (!is_data) return CLASS_PRIMITIVE;
            if (!frame) return CLASS_OUTSIDE_DATA;
            return crc ? CLASS_CRC_DATA : CLASS_FRAME_DATA;
        endfunction

        function bit entry_matches(int rule, bit [127:0] entry, bit [31:0] value, int class_index, bit error);
            if (error) return 1'b0;
            if (!control[rule][8 + class_index]) return 1'b0;
            return ((value ^ entry[31:0]) & entry[63:32]) == 32'd0;
        endfunction

        // the look-ahead at the next codeword's first packet, as received
        function bit lookahead_confirms(bit [299:0] next_bits);
            bit [57:0] saved = descrambler.history;
            bit [127:0] payload;
            bit [1:0] header = next_bits[1:0];
            payload = descrambler.descramble(next_bits[129:2]);
            descrambler.history = saved;
            if (header == HEADER_DATA) return 1'b0;
            if (header == HEADER_PRIMITIVE) begin
                if (same_primitive(payload[31:0], EOF)) return 1'b1;
                if (payload[0]) return 1'b0;
            end
            return 1'b1;
        endfunction

        function void receive(jam_codeword_record record, jam_codeword_record next);
            bit [299:0] fixed;
            bit flagged;
            int symbols;
            bit [127:0] payload [2];
            jam_packet packets [2];
            bit [31:0] values [8];
            bit is_data [8];
            bit error [8];
            bit frame_tag [8];
            bit crc_tag [8];
            bit sof_tag [8];
            bit fill_tag [8];
            int offsets [8];
            int frame_ids [8];
            int pending;
            bit [1:0] header;

            advance(record.start_cycle + 30);
            fixed = rs_decode(record.bits, flagged, symbols);
            payload[0] = descrambler.descramble(fixed[129:2]);
            payload[1] = descrambler.descramble(fixed[279:152]);
            if (record.loss) begin
                jam_item marker = new();
                marker.kind = ITEM_LOSS;
                marker.segment = record.segment;
                items.push_back(marker);
                in_frame = 1'b0;
            end
            if (!record.unpack) return;
            corrected += (symbols > 0 && !flagged) ? 1 : 0;
            uncorrectable += flagged ? 1 : 0;
            if (record.relock) begin
                in_frame = 1'b0;
                frame_marked = 1'b0;
                mark_seen = 1'b0;
            end
            segment = record.segment;

            // unpack
            pending = -1;
            for (int half = 0; half < 2; half++) begin
                header = fixed[150 * half +: 2];
                packets[half] = parse_packet(header, payload[half]);
                for (int slot = 0; slot < 4; slot++) begin
                    int index = 4 * half + slot;
                    values[index] = packets[half].slot[slot];
                    is_data[index] = packets[half].is_data[slot];
                    error[index] = flagged || (header != HEADER_DATA && header != HEADER_PRIMITIVE);
                    crc_tag[index] = 1'b0;
                    sof_tag[index] = 1'b0;
                    fill_tag[index] = 1'b0;
                    offsets[index] = 255;
                    frame_tag[index] = in_frame;
                    frame_ids[index] = in_frame ? frame_id : 0;
                    if (error[index]) continue;
                    if (!is_data[index]) begin
                        fill_tag[index] = is_fill_value(values[index]);
                        if (same_primitive(values[index], SOF)) begin
                            if (pending >= 0) crc_tag[pending] = 1'b1;
                            pending = -1;
                            sof_tag[index] = 1'b1;
                            frame_tag[index] = 1'b0;
                            frame_ids[index] = 0;
                            in_frame = 1'b1;
                            frame_serial++;
                            frame_id = frame_serial;
                            frame_count = 0;
                            crc_register = '1;
                        end else if (same_primitive(values[index], EOF) && in_frame) begin
                            if (pending >= 0) crc_tag[pending] = 1'b1;
                            pending = -1;
                            in_frame = 1'b0;
                        end
                    end else if (in_frame) begin
                        offsets[index] = (frame_count > 255) ? 255 : frame_count;
                        frame_count++;
                        pending = (values[index] == ~crc_register) ? index : -1;
                        crc_register = crc_step(crc_register, values[index]);
                    end
                end
            end
            if (pending >= 0 && next != null) begin
                if (lookahead_confirms(next.bits)) crc_tag[pending] = 1'b1;
            end

            // rules, one dword at a time
            for (int index = 0; index < 8; index++) begin
                evaluate(record, index, values[index], is_data[index], error[index], frame_tag[index], crc_tag[index],
                         sof_tag[index], fill_tag[index], offsets[index], frame_ids[index]);
            end
        endfunction

        function void evaluate(jam_codeword_record record, int index, bit [31:0] value, bit is_data, bit error, bit frame,
                               bit crc, bit sof, bit fill, int offset, int id);
            int cycle = record.start_cycle + 30 + index;
            int class_index = dword_class(is_data, frame, crc);
            bit fired [MAX_RULES];
            bit armed;
            bit hit;
            bit [127:0] entry;
            int winner;
            bit any_recompute;
            jam_item item;

            advance(cycle);
            if (fill && !error) fill_seen++;
            if (sof && !error) begin
                frames++;
                frame_marked = 1'b0;
                mark_seen = 1'b0;
            end
            for (int rule = 0; rule < rules; rule++) begin
                fired[rule] = 1'b0;
                uncertain[rule] = 1'b0;
                rewrite_valid[rule] = 1'b0;
                if (!enabled(rule)) continue;
                if (arm_source(rule) == ARM_FRAME && sof && !error) match_count[rule] = 0;
                case (arm_source(rule))
                    ARM_ALWAYS: armed = 1'b1;
                    ARM_TRIGGER: begin
                        while (!armed_trigger[rule] && trigger_scan[rule] <= cycle - 2) begin
                            if (trigger_in[trigger_scan[rule]][arm_index(rule) % 8]) armed_trigger[rule] = 1'b1;
                            trigger_scan[rule]++;
                        end
                        armed = armed_trigger[rule];
                    end
                    ARM_RULE: armed = armed_from[rule] >= 0 && dword_index >= armed_from[rule];
                    default: armed = frame;
                endcase
                if (!entry_known[rule][offset]) begin
                    hazard($sformatf("rule %0d enabled with entry %0d never written (cycle %0d)", rule, offset, cycle));
                    continue;
                end
                entry = entries[rule][offset];
                hit = entry_matches(rule, entry, value, class_index, error);
                check_window(rule, offset, value, class_index, error, cycle, hit);
                if (armed && !done[rule] && hit) begin
                    match_count[rule]++;
                    if (match_count[rule] >= needed(rule)) begin
                        fired[rule] = 1'b1;
                        match_count[rule] = 0;
                        if (!repeating(rule)) done[rule] = 1'b1;
                    end
                end
            end

            // fires count, arm others and pulse triggers
            winner = -1;
            any_recompute = 1'b0;
            for (int rule = 0; rule < rules; rule++) begin
                if (!fired[rule]) continue;
                if (winner < 0) winner = rule;
                if (uncertain[rule]) fires_uncertain[rule]++;
                else fires[rule]++;
                if (recompute(rule) && !uncertain[rule]) any_recompute = 1'b1;
                for (int other = 0; other < rules; other++) begin
                    if (other != rule && enabled(other) && arm_source(other) == ARM_RULE && arm_index(other) == rule && armed_from[other] < 0) begin
                        armed_from[other] = dword_index + 2;
                        if (uncertain[rule]) hazard($sformatf("rule %0d arms rule %0d from an uncertain fire", rule, other));
                    end
                end
                if (trigger_enable(rule)) begin
                    if (uncertain[rule]) trigger_uncertain[cycle + 3] |= 8'd1 << trigger_index(rule);
                    else trigger_expected[cycle + 3] |= 8'd1 << trigger_index(rule);
                end
            end
            for (int rule = 0; rule < rules; rule++) begin
                bit common = 1'b0;
                if (!fired[rule] || uncertain[rule] || !trigger_enable(rule)) continue;
                for (int other = 0; other < rules; other++) begin
                    if (other != rule && fired[other] && trigger_enable(other) && trigger_index(other) == trigger_index(rule)) common = 1'b1;
                end
                if (!common) pulsed_alone[rule][trigger_index(rule)] = 1'b1;
            end
            dword_index++;
            if (frame && any_recompute) frame_marked = 1'b1;

            // the dword and its edit
            item = new();
            item.kind = error ? ITEM_ERROR : ITEM_DWORD;
            item.value = value;
            item.is_data = is_data;
            item.in_frame = frame;
            item.frame_id = id;
            item.fill = fill;
            item.may_lose = record.may_lose;
            item.segment = record.segment;
            item.rx_start = record.start_cycle;
            item.slot = index;
            item.offset = offset;
            item.group = 0;
            if (winner >= 0) begin
                if (uncertain[winner]) begin
                    if (operation(winner) != OP_REPLACE) hazard($sformatf("rule %0d disabled during a %0d operation", winner, operation(winner)));
                    for (int rule = winner + 1; rule < rules; rule++) begin
                        if (fired[rule]) hazard($sformatf("rule %0d fires under the uncertain rule %0d", rule, winner));
                    end
                    item.has_alternative = 1'b1;
                    item.alternative = value;
                    item.group = disable_group[winner];
                    item.value = replaced(value, entries[winner][offset]);
                end else begin
                    case (operation(winner))
                        OP_REPLACE: begin
                            item.value = replaced(value, entries[winner][offset]);
                            if (rewrite_valid[winner]) begin
                                item.has_alternative = 1'b1;
                                item.alternative = replaced(value, rewrite_entry[winner]);
                                item.group = rewrite_group[winner];
                            end
                        end
                        OP_DELETE: begin
                            item.kind = ITEM_DELETE;
                            deleted++;
                        end
                        OP_INSERT: begin
                            jam_item insert = new();
                            bit data_run = 1'b0;
                            insert.kind = ITEM_INSERT;
                            insert.rule = winner;
                            insert.anchor_cycle = cycle;
                            insert.in_frame = frame;
                            insert.frame_id = id;
                            insert.may_lose = record.may_lose;
                            insert.segment = record.segment;
                            insert.rx_start = record.start_cycle;
                            insert.slot = index;
                            for (int step = 0; step < insert_length(winner); step++) begin
                                bit [63:0] template = templates[(insert_start(winner) + step) % 256];
                                insert.run.push_back(template[32:0]);
                                if (template[32]) data_run = 1'b1;
                            end
                            insert.policy = (data_run && frame && mark_seen && frame_marked) ? POLICY_REFUSE : POLICY_OPEN;
                            proposals++;
                            items.push_back(insert);
                        end
                        default: ;
                    endcase
                end
            end
            if (item != null) begin
                if (crc && frame_marked) begin
                    item.crc_replace = 1'b1;
                    crc_replaced++;
                end
                items.push_back(item);
            end
            if (crc) mark_seen = 1'b1;
            if (frame && !error && !is_data && same_primitive(value, EOF)) begin
                frame_marked = 1'b0;
                mark_seen = 1'b0;
            end
        endfunction

        function void hazard(string text);
            hazards.push_back(text);
        endfunction

        function bit [31:0] replaced(bit [31:0] value, bit [127:0] entry);
            return (value & ~entry[127:96]) | (entry[95:64] & entry[127:96]);
        endfunction

        // a write to the rule still in flight when the dword is compared
        bit         uncertain [MAX_RULES];
        bit         rewrite_valid [MAX_RULES];
        bit [127:0] rewrite_entry [MAX_RULES];
        int         rewrite_group [MAX_RULES];

        function void check_window(int rule, int offset, bit [31:0] value, int class_index, bit error, int cycle, bit hit);
            bit other_hit;
            uncertain[rule] = 1'b0;
            rewrite_valid[rule] = 1'b0;
            foreach (events[number]) begin
                jam_event item = events[number];
                if (item.first > cycle) break;
                if (item.rule != rule) continue;
                if (item.kind == EVENT_CTRL) begin
                    if (item.windowed && !item.data[0]) begin
                        if (item.group == 0) begin
                            group_serial++;
                            item.group = group_serial;
                        end
                        disable_group[rule] = item.group;
                        if (hit) uncertain[rule] = 1'b1;
                    end else if (hit) begin
                        hazard($sformatf("rule %0d matches at cycle %0d while its control is written", rule, cycle));
                    end
                end else if (item.kind == EVENT_COUNT && hit) begin
                    hazard($sformatf("rule %0d matches at cycle %0d while its count is written", rule, cycle));
                end else if (item.kind == EVENT_ENTRY && item.address == offset) begin
                    other_hit = entry_matches(rule, item.entry, value, class_index, error);
                    if ((hit || other_hit) && (!item.windowed || hit != other_hit)) begin
                        hazard($sformatf("rule %0d entry %0d rewritten while a dword at that offset passes (cycle %0d)", rule, offset, cycle));
                    end else if (hit) begin
                        if (item.group == 0) begin
                            group_serial++;
                            item.group = group_serial;
                        end
                        rewrite_valid[rule] = 1'b1;
                        rewrite_entry[rule] = item.entry;
                        rewrite_group[rule] = item.group;
                    end
                end
            end
        endfunction

        // RULE_STATE as the register shows it
        function bit [31:0] rule_state(int rule);
            bit armed;
            if (!enabled(rule)) return 32'd0;
            case (arm_source(rule))
                ARM_ALWAYS: armed = 1'b1;
                ARM_TRIGGER: armed = armed_trigger[rule];
                ARM_RULE: armed = armed_from[rule] >= 0 && dword_index >= armed_from[rule];
                default: armed = in_frame;
            endcase
            return {22'd0, 8'(match_count[rule]), done[rule], armed};
        endfunction
    endclass

endpackage
