`timescale 1ps/1ps

module tb_rule;

    localparam RULES = 16;

    localparam [31:0] IDLE = 32'h4A4A4ABC;
    localparam [31:0] SOF = 32'h36B557BC;
    localparam [31:0] EOF = 32'hD5D5B5BC;
    localparam [31:0] HOLD = 32'h95AAD5BC;

    localparam [6:0] TAG_FILL = 7'b0010000;
    localparam [6:0] TAG_FILL_IN_FRAME = 7'b0010010;
    localparam [6:0] TAG_SOF = 7'b0000100;
    localparam [6:0] TAG_EOF = 7'b0001010;
    localparam [6:0] TAG_PRIMITIVE_IN_FRAME = 7'b0000010;
    localparam [6:0] TAG_DATA = 7'b0000011;
    localparam [6:0] TAG_CRC = 7'b0100011;
    localparam [6:0] TAG_OUTSIDE = 7'b0000001;
    localparam [6:0] TAG_ERROR = 7'b1000001;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #444 clk = ~clk;

    // inputs change just after the edge, so no process started by the edge sees them early
    task automatic step();
        @(posedge clk);
        #10;
    endtask

    // dword stream, as unpack gives it
    logic        in_valid = 1'b0;
    logic [31:0] in_data = 32'd0;
    logic [6:0]  in_tag = 7'd0;
    logic [7:0]  in_offset = 8'd0;
    logic [7:0]  trig_sample = 8'd0;
    logic [6:0]  fifo_level = 7'd8;

    // configuration and entry buses
    logic         cfg_write = 1'b0;
    logic         cfg_read = 1'b0;
    logic [4:0]   cfg_rule = 5'd0;
    logic [1:0]   cfg_reg = 2'd0;
    logic [31:0]  cfg_wdata = 32'd0;
    logic         entry_request = 1'b0;
    logic         entry_write = 1'b0;
    logic [4:0]   entry_rule = 5'd0;
    logic [7:0]   entry_address = 8'd0;
    logic [127:0] entry_wdata = 128'd0;
    logic         template_request = 1'b0;
    logic         template_write = 1'b0;
    logic [7:0]   template_address = 8'd0;

    wire [32*RULES-1:0] cfg_rdata;
    wire [RULES-1:0]    entry_done;
    wire [RULES-1:0]    entry_rvalid;
    wire [32*RULES-1:0] entry_rdata;
    wire                template_done;
    wire                template_rvalid;
    wire [31:0]         template_rdata;

    wire [RULES-1:0]    fire;
    wire [RULES-1:0]    proposal_valid;
    wire [2*RULES-1:0]  proposal_op;
    wire [32*RULES-1:0] proposal_data;
    wire [8*RULES-1:0]  proposal_start;
    wire [3*RULES-1:0]  proposal_length;
    wire [RULES-1:0]    proposal_recompute;
    wire [8*RULES-1:0]  trig_request;

    genvar index;
    generate
        for (index = 0; index < RULES; index = index + 1) begin : rule
            jam_rule_unit #(
                .INDEX (index),
                .RULES (RULES)
            ) u_rule (
                .clk                (clk),
                .rst                (rst),
                .scan_en            (1'b0),
                .in_valid           (in_valid),
                .in_data            (in_data),
                .in_tag             (in_tag),
                .in_offset          (in_offset),
                .trig_sample        (trig_sample),
                .fire_all           (fire),
                .cfg_write          (cfg_write),
                .cfg_read           (cfg_read),
                .cfg_rule           (cfg_rule),
                .cfg_reg            (cfg_reg),
                .cfg_wdata          (cfg_wdata),
                .cfg_rdata          (cfg_rdata[32*index +: 32]),
                .entry_request      (entry_request),
                .entry_write        (entry_write),
                .entry_rule         (entry_rule),
                .entry_address      (entry_address),
                .entry_wdata        (entry_wdata),
                .entry_done         (entry_done[index]),
                .entry_rvalid       (entry_rvalid[index]),
                .entry_rdata        (entry_rdata[32*index +: 32]),
                .fire               (fire[index]),
                .proposal_valid     (proposal_valid[index]),
                .proposal_op        (proposal_op[2*index +: 2]),
                .proposal_data      (proposal_data[32*index +: 32]),
                .proposal_start     (proposal_start[8*index +: 8]),
                .proposal_length    (proposal_length[3*index +: 3]),
                .proposal_recompute (proposal_recompute[index]),
                .trig_request       (trig_request[8*index +: 8])
            );
        end
    endgenerate

    wire        merge_valid;
    wire [31:0] merge_data;
    wire [6:0]  merge_tag;
    wire [1:0]  merge_op;
    wire [7:0]  merge_start;
    wire [2:0]  merge_length;
    wire        merge_recompute;

    jam_merge #(
        .RULES (RULES)
    ) u_merge (
        .clk                (clk),
        .rst                (rst),
        .in_valid           (in_valid),
        .in_data            (in_data),
        .in_tag             (in_tag),
        .proposal_valid     (proposal_valid),
        .proposal_op        (proposal_op),
        .proposal_data      (proposal_data),
        .proposal_start     (proposal_start),
        .proposal_length    (proposal_length),
        .proposal_recompute (proposal_recompute),
        .out_valid          (merge_valid),
        .out_data           (merge_data),
        .out_tag            (merge_tag),
        .out_op             (merge_op),
        .out_start          (merge_start),
        .out_length         (merge_length),
        .out_recompute      (merge_recompute)
    );

    wire        edit_valid;
    wire [31:0] edit_data;
    wire [7:0]  edit_tag;
    wire        insert_busy;
    wire        insert_refused;

    jam_insert u_insert (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (1'b0),
        .in_valid         (merge_valid),
        .in_data          (merge_data),
        .in_tag           (merge_tag),
        .in_op            (merge_op),
        .in_start         (merge_start),
        .in_length        (merge_length),
        .in_recompute     (merge_recompute),
        .fifo_level       (fifo_level),
        .template_request (template_request),
        .template_write   (template_write),
        .template_address (template_address),
        .template_wdata   (entry_wdata[63:0]),
        .template_done    (template_done),
        .template_rvalid  (template_rvalid),
        .template_rdata   (template_rdata),
        .out_valid        (edit_valid),
        .out_data         (edit_data),
        .out_tag          (edit_tag),
        .busy             (insert_busy),
        .refused          (insert_refused)
    );

    insert_checker model_insert (
        .clk              (clk),
        .rst              (rst),
        .in_valid         (merge_valid),
        .in_data          (merge_data),
        .in_tag           (merge_tag),
        .in_op            (merge_op),
        .in_start         (merge_start),
        .in_length        (merge_length),
        .in_recompute     (merge_recompute),
        .fifo_level       (fifo_level),
        .template_request (template_request),
        .template_write   (template_write),
        .template_address (template_address),
        .template_wdata   (entry_wdata[63:0]),
        .template_done    (template_done),
        .out_valid        (edit_valid),
        .out_data         (edit_data),
        .out_tag          (edit_tag),
        .busy             (insert_busy),
        .refused          (insert_refused)
    );

    int errors = 0;

    function automatic void fail(input string what);
        errors++;
        if (errors <= 30) $display("rule check: %s (cycle %0d)", what, cycle);
    endfunction

    // repeatable random numbers in every simulator
    int unsigned random_state = 32'h9E37_79B9;

    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int unsigned pick(input int unsigned range);
        return next_random() % range;
    endfunction

    // processes that run side by side draw from their own sequences, so every simulator draws alike
    int unsigned noise_state = 32'h2545_F491;
    int unsigned side_state = 32'h6A09_E667;

    function automatic int unsigned noise();
        noise_state ^= noise_state << 13;
        noise_state ^= noise_state >> 17;
        noise_state ^= noise_state << 5;
        return noise_state;
    endfunction

    function automatic int unsigned side_random();
        side_state ^= side_state << 13;
        side_state ^= side_state >> 17;
        side_state ^= side_state << 5;
        return side_state;
    endfunction


    function automatic int unsigned side_pick(input int unsigned range);
        return side_random() % range;
    endfunction

    function automatic logic [31:0] sparse();
        logic [31:0] bits;
        bits = next_random();
        bits = bits & next_random();
        bits = bits & next_random();
        bits = bits & next_random();
        return bits;
    endfunction

    // several draws in one expression come in an order of the simulator's choosing, so each has its own statement
    function automatic logic [127:0] random_entry(input int zero_mask_one_in);
        logic [127:0] entry;
        entry[127:96] = next_random();
        entry[95:64] = next_random();
        entry[63:32] = next_random();
        entry[31:0] = sparse();
        if (pick(zero_mask_one_in) == 0) entry[31:0] = 32'd0;
        return {entry[127:32], entry[31:0]};
    endfunction

    function automatic logic [63:0] random_template();
        logic [63:0] entry;
        entry[31:0] = next_random();
        entry[63:32] = {31'd0, 1'(pick(2))};
        return entry;
    endfunction

    // reference model of the rules, one dword at a time
    logic         model_enable [RULES];
    logic         model_repeat [RULES];
    logic [1:0]   model_op [RULES];
    logic         model_recompute [RULES];
    logic [3:0]   model_tag_select [RULES];
    logic [1:0]   model_source [RULES];
    logic [4:0]   model_arm_index [RULES];
    logic         model_trig_enable [RULES];
    logic [2:0]   model_trig_index [RULES];
    logic [7:0]   model_count_n [RULES];
    logic [7:0]   model_start [RULES];
    logic [2:0]   model_length [RULES];
    logic [127:0] model_entry [RULES][256];

    logic         state_armed [RULES];
    logic         state_done [RULES];
    int           state_count [RULES];
    logic         state_triggered [RULES];
    longint       state_fire_armed_from [RULES];
    int           enabled_from [RULES];
    int           model_fires [RULES];

    localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

    int     cycle = 0;
    longint dword_count = 0;

    logic [46:0]      fed_word [64];
    logic             fed_valid [64];
    logic [RULES-1:0] expect_fire [64];
    logic [31:0]      expect_data [64][RULES];
    logic             expect_merge_valid [64];
    logic [31:0]      expect_merge_data [64];
    logic [6:0]       expect_merge_tag [64];
    logic [1:0]       expect_merge_op [64];
    logic [7:0]       expect_merge_start [64];
    logic [2:0]       expect_merge_length [64];
    logic             expect_merge_recompute [64];

    // entry accesses in flight
    logic         pending_entry_write;
    logic [4:0]   pending_entry_rule;
    logic [7:0]   pending_entry_address;
    logic [127:0] pending_entry_data;
    int           pending_entry_cycle;

    // coverage
    int fires_by_op [4];
    int fires_by_source [4];
    int fires_counted;
    int merges_contested;
    int one_shot_done;
    int repeat_refires;
    int entry_writes_during_lookup;
    int disabled_in_flight;

    function automatic logic active(input int rule, input int at);
        return model_enable[rule] && at >= enabled_from[rule];
    endfunction

    function automatic logic lookups_recent();
        for (int back = 1; back <= 10; back++) begin
            if (fed_valid[(cycle - back) % 64]) return 1'b1;
        end
        return 1'b0;
    endfunction

    logic             logging = 1'b0;
    logic [RULES-1:0] fire_log [$];

    task automatic model_reset_rule(input int rule);
        state_armed[rule] = 1'b0;
        state_done[rule] = 1'b0;
        state_count[rule] = 0;
        state_triggered[rule] = 1'b0;
        state_fire_armed_from[rule] = NEVER;
    endtask

    function automatic logic model_armed_state(input int rule);
        if (!model_enable[rule]) return 1'b0;
        case (model_source[rule])
            2'd0: return 1'b1;
            2'd1: return state_triggered[rule];
            2'd2: return dword_count >= state_fire_armed_from[rule];
            default: return state_armed[rule];
        endcase
    endfunction

    // one dword through every rule at its compare cycle
    task automatic model_evaluate(input int at);
        logic [46:0] word;
        logic [31:0] data;
        logic [6:0]  tag;
        logic [7:0]  offset;
        logic [3:0]  class_bits;
        logic [127:0] entry;
        logic        armed_now;
        logic        match;
        logic [RULES-1:0] fired;
        int          target;
        int          winner;
        int          slot;
        int          out_slot;

        slot = (at + 1) % 64;
        out_slot = (at + 3) % 64;
        expect_fire[slot] = '0;
        expect_merge_valid[out_slot] = 1'b0;
        if (!fed_valid[(at - 3) % 64]) return;

        word = fed_word[(at - 3) % 64];
        data = word[31:0];
        tag = word[38:32];
        offset = word[46:39];
        class_bits[0] = tag[0] & tag[1] & ~tag[5] & ~tag[6];
        class_bits[1] = tag[0] & tag[5] & ~tag[6];
        class_bits[2] = ~tag[0] & ~tag[6];
        class_bits[3] = tag[0] & ~tag[1] & ~tag[6];
        fired = '0;

        for (int rule = 0; rule < RULES; rule++) begin
            if (!active(rule, at) || (at - 3) < enabled_from[rule]) continue;
            entry = model_entry[rule][offset];
            case (model_source[rule])
                2'd0: armed_now = 1'b1;
                2'd1: armed_now = state_triggered[rule];
                2'd2: armed_now = dword_count >= state_fire_armed_from[rule];
                default: armed_now = state_armed[rule] & tag[1];
            endcase
            match = ((class_bits & model_tag_select[rule]) != 0) && (((data ^ entry[31:0]) & entry[63:32]) == 0);
            if (model_source[rule] == 2'd3 && tag[2]) state_count[rule] = 0;
            if (match && armed_now && !state_done[rule]) begin
                target = (model_count_n[rule] == 0) ? 1 : model_count_n[rule];
                if (state_count[rule] + 1 >= target) begin
                    fired[rule] = 1'b1;
                    state_count[rule] = 0;
                    if (!model_repeat[rule]) state_done[rule] = 1'b1;
                end else begin
                    state_count[rule]++;
                end
            end
            if (model_source[rule] == 2'd3) begin
                if (tag[2]) state_armed[rule] = 1'b1;
                else if (tag[3] || !tag[1]) state_armed[rule] = 1'b0;
            end
            if (model_op[rule] == 2'd0) begin
                expect_data[slot][rule] = (data & ~entry[127:96]) | (entry[95:64] & entry[127:96]);
            end else begin
                expect_data[slot][rule] = data;
            end
        end

        // another rule's fire arms from the second dword after it
        for (int rule = 0; rule < RULES; rule++) begin
            if (!active(rule, at) || model_source[rule] != 2'd2) continue;
            if (model_arm_index[rule] < RULES && model_arm_index[rule] != rule && fired[model_arm_index[rule]]) begin
                if (state_fire_armed_from[rule] == NEVER) state_fire_armed_from[rule] = dword_count + 2;
            end
        end
        dword_count++;
        expect_fire[slot] = fired;
        if (logging) fire_log.push_back(fired);

        winner = -1;
        for (int rule = RULES - 1; rule >= 0; rule--) begin
            if (fired[rule]) winner = rule;
        end
        expect_merge_valid[out_slot] = 1'b1;
        expect_merge_tag[out_slot] = tag;
        if (winner >= 0) begin
            expect_merge_data[out_slot] = expect_data[slot][winner];
            expect_merge_op[out_slot] = (model_op[winner] == 2'd3) ? 2'd0 : model_op[winner];
            expect_merge_start[out_slot] = model_start[winner];
            expect_merge_length[out_slot] = model_length[winner];
            expect_merge_recompute[out_slot] = model_recompute[winner];
        end else begin
            expect_merge_data[out_slot] = data;
            expect_merge_op[out_slot] = 2'd0;
            expect_merge_start[out_slot] = 8'd0;
            expect_merge_length[out_slot] = 3'd0;
            expect_merge_recompute[out_slot] = 1'b0;
        end
        if ($countones(fired) > 1) merges_contested++;
        for (int rule = 0; rule < RULES; rule++) begin
            if (fired[rule]) begin
                fires_by_op[model_op[rule]]++;
                fires_by_source[model_source[rule]]++;
                if (!model_repeat[rule]) one_shot_done++;
                else if (model_count_n[rule] > 1) repeat_refires++;
            end
        end
    endtask

    // everything seen in one cycle, in the order the design takes it
    always @(posedge clk) begin
        int slot;
        logic [31:0] rdata_or;
        if (rst) begin
            cycle <= cycle + 1;
            for (int s = 0; s < 64; s++) begin
                fed_valid[s] = 1'b0;
                expect_fire[s] = '0;
                expect_merge_valid[s] = 1'b0;
            end
        end else begin
            slot = cycle % 64;
            fed_valid[slot] = in_valid;
            fed_word[slot] = {in_offset, in_tag, in_data};

            // rule outputs of this cycle
            for (int rule = 0; rule < RULES; rule++) begin
                logic expected;
                expected = expect_fire[slot][rule];
                if (fire[rule] !== expected || proposal_valid[rule] !== expected) begin
                    fail($sformatf("rule %0d fire %b, expected %b", rule, fire[rule], expected));
                end else if (expected) begin
                    if (proposal_data[32*rule +: 32] !== expect_data[slot][rule]) fail($sformatf("rule %0d data %h, expected %h", rule, proposal_data[32*rule +: 32], expect_data[slot][rule]));
                    if (proposal_op[2*rule +: 2] !== ((model_op[rule] == 2'd3) ? 2'd0 : model_op[rule])) fail($sformatf("rule %0d op", rule));
                    if (proposal_start[8*rule +: 8] !== model_start[rule] || proposal_length[3*rule +: 3] !== model_length[rule]) fail($sformatf("rule %0d run", rule));
                    if (proposal_recompute[rule] !== model_recompute[rule]) fail($sformatf("rule %0d recompute", rule));
                end
                if (trig_request[8*rule +: 8] !== ((expected && model_trig_enable[rule]) ? (8'd1 << model_trig_index[rule]) : 8'd0)) begin
                    fail($sformatf("rule %0d trigger request %b", rule, trig_request[8*rule +: 8]));
                end
                if (expected) fires_counted++;
            end

            // configuration writes
            if (cfg_write && cfg_rule < RULES) begin
                case (cfg_reg)
                    2'd0: begin
                        if (!model_enable[cfg_rule] && cfg_wdata[0]) begin
                            enabled_from[cfg_rule] = cycle + 1;
                            model_reset_rule(cfg_rule);
                        end
                        model_enable[cfg_rule] = cfg_wdata[0];
                        model_repeat[cfg_rule] = cfg_wdata[1];
                        model_op[cfg_rule] = cfg_wdata[3:2];
                        model_recompute[cfg_rule] = cfg_wdata[4];
                        model_tag_select[cfg_rule] = cfg_wdata[11:8];
                        model_source[cfg_rule] = cfg_wdata[13:12];
                        model_arm_index[cfg_rule] = cfg_wdata[20:16];
                        model_trig_enable[cfg_rule] = cfg_wdata[24];
                        model_trig_index[cfg_rule] = cfg_wdata[27:25];
                    end
                    2'd1: begin
                        model_count_n[cfg_rule] = cfg_wdata[7:0];
                        model_start[cfg_rule] = cfg_wdata[15:8];
                        model_length[cfg_rule] = cfg_wdata[18:16];
                    end
                    default: begin
                    end
                endcase
            end

            // trigger samples arm from this compare cycle on
            for (int rule = 0; rule < RULES; rule++) begin
                if (active(rule, cycle) && model_source[rule] == 2'd1 && model_arm_index[rule] < 8) begin
                    if (trig_sample[model_arm_index[rule]]) state_triggered[rule] = 1'b1;
                end
            end

            model_evaluate(cycle);

            // fire counters, cleared by a write, with an event in the clearing cycle counted after it
            for (int rule = 0; rule < RULES; rule++) begin
                if (cfg_write && cfg_rule == rule && cfg_reg == 2'd2) begin
                    model_fires[rule] = expect_fire[slot][rule] ? 1 : 0;
                end else if (expect_fire[slot][rule]) begin
                    model_fires[rule]++;
                end
            end

            // merge output of this cycle
            if (merge_valid !== expect_merge_valid[slot]) begin
                fail($sformatf("merge valid %b, expected %b", merge_valid, expect_merge_valid[slot]));
            end else if (expect_merge_valid[slot]) begin
                if ({merge_data, merge_tag, merge_op, merge_start, merge_length, merge_recompute} !== {expect_merge_data[slot], expect_merge_tag[slot], expect_merge_op[slot], expect_merge_start[slot], expect_merge_length[slot], expect_merge_recompute[slot]}) begin
                    fail($sformatf("merge %h %h op %0d start %0d length %0d recompute %b, expected %h %h op %0d start %0d length %0d recompute %b", merge_data, merge_tag, merge_op, merge_start, merge_length, merge_recompute, expect_merge_data[slot], expect_merge_tag[slot], expect_merge_op[slot], expect_merge_start[slot], expect_merge_length[slot], expect_merge_recompute[slot]));
                end
            end

            // entry accesses: the write lands in the cycle before its done pulse
            if (entry_request) begin
                pending_entry_write = entry_write;
                pending_entry_rule = entry_rule;
                pending_entry_address = entry_address;
                pending_entry_data = entry_wdata;
                pending_entry_cycle = cycle;
            end
            for (int rule = 0; rule < RULES; rule++) begin
                if (entry_done[rule]) begin
                    if (rule != pending_entry_rule) fail($sformatf("rule %0d answered an entry access for rule %0d", rule, pending_entry_rule));
                    if (cycle - pending_entry_cycle > 10) fail($sformatf("entry access waited %0d cycles", cycle - pending_entry_cycle - 2));
                    if (pending_entry_write) begin
                        model_entry[rule][pending_entry_address] = pending_entry_data;
                        if (lookups_recent()) entry_writes_during_lookup++;
                    end
                end
            end

            // answers of unselected rules stay zero
            rdata_or = 32'd0;
            for (int rule = 0; rule < RULES; rule++) begin
                if (!entry_rvalid[rule] && entry_rdata[32*rule +: 32] !== 32'd0) fail($sformatf("rule %0d entry data without valid", rule));
            end

            cycle <= cycle + 1;
        end
    end

    // drivers
    logic bus_taken = 1'b0;

    task automatic take_bus();
        while (bus_taken) step();
        bus_taken = 1'b1;
    endtask

    task automatic cfg_write_register(input int rule, input int register, input logic [31:0] data);
        take_bus();
        step();
        cfg_write = 1'b1;
        cfg_rule = rule;
        cfg_reg = register;
        cfg_wdata = data;
        step();
        cfg_write = 1'b0;
        cfg_wdata = noise();
        bus_taken = 1'b0;
    endtask

    task automatic cfg_read_register(input int rule, input int register, output logic [31:0] data);
        take_bus();
        step();
        cfg_read = 1'b1;
        cfg_rule = rule;
        cfg_reg = register;
        step();
        cfg_read = 1'b0;
        data = cfg_rdata[32*rule +: 32];
        for (int other = 0; other < RULES; other++) begin
            if (other != rule && cfg_rdata[32*other +: 32] !== 32'd0) fail($sformatf("rule %0d answered a read of rule %0d", other, rule));
        end
        step();
        if (cfg_rdata[32*rule +: 32] !== 32'd0) fail("register answer held more than one cycle");
        bus_taken = 1'b0;
    endtask

    task automatic entry_access(input int rule, input logic write, input logic [7:0] address, input logic [127:0] data, output logic [127:0] result);
        int beats;
        int waited;
        take_bus();
        step();
        entry_wdata = data;
        step();
        entry_request = 1'b1;
        entry_write = write;
        entry_rule = rule;
        entry_address = address;
        step();
        entry_request = 1'b0;
        waited = 0;
        while (entry_done[rule] !== 1'b1) begin
            step();
            waited++;
            if (waited > 20) begin
                fail("entry access never done");
                break;
            end
        end
        beats = 0;
        if (!write) begin
            waited = 0;
            while (beats < 4 && waited < 10) begin
                if (entry_rvalid[rule] === 1'b1) begin
                    result[32*beats +: 32] = entry_rdata[32*rule +: 32];
                    beats++;
                end
                for (int other = 0; other < RULES; other++) begin
                    if (other != rule && entry_rvalid[other] !== 1'b0) fail("entry beat from another rule");
                end
                step();
                waited++;
            end
            if (beats != 4) fail("entry read gave fewer than four beats");
            if (entry_rvalid[rule] !== 1'b0) fail("entry read gave more than four beats");
        end else begin
            step();
        end
        entry_wdata[31:0] = noise();
        entry_wdata[63:32] = noise();
        entry_wdata[95:64] = noise();
        entry_wdata[127:96] = noise();
        bus_taken = 1'b0;
    endtask

    task automatic write_entry(input int rule, input logic [7:0] address, input logic [127:0] data);
        logic [127:0] unused;
        entry_access(rule, 1'b1, address, data, unused);
    endtask

    task automatic check_entry(input int rule, input logic [7:0] address);
        logic [127:0] result;
        entry_access(rule, 1'b0, address, 128'd0, result);
        if (result !== model_entry[rule][address]) fail($sformatf("rule %0d entry %0d read %h, expected %h", rule, address, result, model_entry[rule][address]));
    endtask

    task automatic write_template(input logic [7:0] address, input logic [63:0] data);
        take_bus();
        step();
        entry_wdata = {64'd0, data};
        step();
        template_request = 1'b1;
        template_write = 1'b1;
        template_address = address;
        step();
        template_request = 1'b0;
        while (template_done !== 1'b1) step();
        step();
        entry_wdata[31:0] = noise();
        entry_wdata[63:32] = noise();
        entry_wdata[95:64] = noise();
        entry_wdata[127:96] = noise();
        bus_taken = 1'b0;
    endtask

    function automatic logic [31:0] control_word(input logic enable, input logic rule_repeat, input logic [1:0] op, input logic recompute, input logic [3:0] tag_select, input logic [1:0] source, input logic [4:0] arm_index, input logic trig_enable, input logic [2:0] trig_index);
        return {4'd0, trig_index, trig_enable, 3'd0, arm_index, 2'd0, source, tag_select, 3'd0, recompute, op, rule_repeat, enable};
    endfunction

    task automatic disable_all();
        for (int rule = 0; rule < RULES; rule++) begin
            if (model_enable[rule]) cfg_write_register(rule, 0, 32'd0);
        end
    endtask

    task automatic enable_rule(input int rule, input logic [31:0] control, input logic [7:0] count_n, input logic [7:0] start, input logic [2:0] length);
        cfg_write_register(rule, 1, {13'd0, length, start, count_n});
        cfg_write_register(rule, 0, control);
    endtask

    // dword stream
    typedef struct packed {
        logic [7:0]  offset;
        logic [6:0]  tag;
        logic [31:0] data;
    } dword_t;

    dword_t stream [$];
    logic   in_frame_now = 1'b0;
    int     frame_index = 0;
    int     frame_left = 0;

    function automatic dword_t make(input logic [31:0] data, input logic [6:0] tag, input logic [7:0] offset);
        dword_t word;
        word.data = data;
        word.tag = tag;
        word.offset = offset;
        return word;
    endfunction

    function automatic dword_t next_word();
        dword_t word;
        if (!in_frame_now) begin
            case (pick(10))
                0, 1: word = make(IDLE, TAG_FILL, 8'd255);
                2: word = make(next_random(), TAG_OUTSIDE, 8'd255);
                3: word = make(HOLD, 7'b0000000, 8'd255);
                4: word = make(next_random(), TAG_ERROR, 8'd255);
                default: begin
                    word = make(SOF, TAG_SOF, 8'd255);
                    in_frame_now = 1'b1;
                    frame_index = 0;
                    frame_left = 1 + pick(24);
                end
            endcase
        end else if (frame_left > 0) begin
            case (pick(14))
                0: word = make(HOLD, TAG_PRIMITIVE_IN_FRAME, 8'd255);
                1: word = make(IDLE, TAG_FILL_IN_FRAME, 8'd255);
                2: word = make(SOF, TAG_SOF, 8'd255);
                default: begin
                    word = make(next_random(), (frame_left == 1) ? TAG_CRC : TAG_DATA, (frame_index > 255) ? 8'd255 : frame_index[7:0]);
                    frame_index++;
                    frame_left--;
                end
            endcase
            if (word.tag == TAG_SOF) begin
                frame_index = 0;
                frame_left = 1 + pick(24);
            end
        end else if (pick(4) == 0) begin
            word = make(HOLD, TAG_PRIMITIVE_IN_FRAME, 8'd255);
        end else begin
            word = make(EOF, TAG_EOF, 8'd255);
            in_frame_now = 1'b0;
        end
        return word;
    endfunction

    // some dwords equal entry values, so matches are frequent
    function automatic dword_t aimed_word();
        dword_t word;
        int rule;
        word = next_word();
        rule = pick(RULES);
        if (pick(3) == 0) word.data = model_entry[rule][word.offset][31:0] ^ (next_random() & ~model_entry[rule][word.offset][63:32]);
        if (word.tag == TAG_SOF || word.tag == TAG_EOF) word.data = (word.tag == TAG_SOF) ? SOF : EOF;
        return word;
    endfunction

    int stream_phase = 0;

    // 8 dwords a codeword, then 7 empty cycles
    task automatic send_stream();
        dword_t word;
        while (stream.size() != 0) begin
            if (stream_phase < 8) begin
                word = stream.pop_front();
                in_valid = 1'b1;
                in_data = word.data;
                in_tag = word.tag;
                in_offset = word.offset;
            end else begin
                in_valid = 1'b0;
                in_data = noise();
                in_tag = noise();
                in_offset = noise();
            end
            stream_phase = (stream_phase == 14) ? 0 : stream_phase + 1;
            step();
        end
        while (stream_phase != 0) begin
            in_valid = 1'b0;
            stream_phase = (stream_phase == 14) ? 0 : stream_phase + 1;
            step();
        end
        in_valid = 1'b0;
    endtask

    task automatic drain();
        int count;
        in_valid = 1'b0;
        count = 0;
        repeat (12) step();
        while ((insert_busy !== 1'b0 || model_insert.pending() != 0) && count < 300) begin
            step();
            count++;
        end
        repeat (4) step();
    endtask

    // registers read back against the model
    task automatic check_registers();
        logic [31:0] value;
        logic [31:0] expected;
        for (int rule = 0; rule < RULES; rule++) begin
            cfg_read_register(rule, 2, value);
            if (value !== model_fires[rule]) fail($sformatf("rule %0d RULE_FIRES %0d, expected %0d", rule, value, model_fires[rule]));
            cfg_read_register(rule, 3, value);
            expected = {22'd0, 8'(model_enable[rule] ? state_count[rule] : 0), model_enable[rule] & state_done[rule], model_armed_state(rule)};
            if (value !== expected) fail($sformatf("rule %0d RULE_STATE %h, expected %h", rule, value, expected));
            cfg_read_register(rule, 0, value);
            expected = control_word(model_enable[rule], model_repeat[rule], model_op[rule], model_recompute[rule], model_tag_select[rule], model_source[rule], model_arm_index[rule], model_trig_enable[rule], model_trig_index[rule]);
            if (value !== expected) fail($sformatf("rule %0d RULE_CTRL %h, expected %h", rule, value, expected));
            cfg_read_register(rule, 1, value);
            if (value !== {13'd0, model_length[rule], model_start[rule], model_count_n[rule]}) fail($sformatf("rule %0d RULE_COUNT %h", rule, value));
        end
    endtask

    int           target_rule;
    int           target_address;
    logic         side_write;
    logic [127:0] side_entry;

    task automatic load_entries(input int rule);
        logic [127:0] entry;
        for (int address = 0; address < 32; address++) begin
            entry = random_entry(4);
            write_entry(rule, address, entry);
        end
        entry = random_entry(3);
        write_entry(rule, 8'd255, entry);
    endtask

    // random rules against the model
    task automatic segment_random(input int codewords);
        logic [4:0] arm_index;
        logic [1:0] source;
        logic [7:0] count_n;
        logic       rule_repeat;
        logic [1:0] op;
        logic       recompute;
        logic [3:0] tag_select;
        logic       trig_enable;
        logic [2:0] trig_index;
        logic [7:0] start;
        logic [2:0] length;
        disable_all();
        fifo_level = (pick(3) == 0) ? 7'd44 : 7'd8;
        for (int rule = 0; rule < RULES; rule++) begin
            if (pick(5) == 0) continue;
            source = pick(4);
            arm_index = (source == 2'd2) ? pick(RULES + 2) : pick(10);
            case (pick(6))
                0: count_n = 8'd0;
                1: count_n = 8'd2;
                2: count_n = 8'd3;
                3: count_n = pick(256);
                default: count_n = 8'd1;
            endcase
            rule_repeat = (pick(3) != 0);
            op = pick(4);
            recompute = (pick(4) == 0);
            tag_select = (pick(4) == 0) ? 4'hF : 4'(pick(16));
            trig_enable = pick(2);
            trig_index = pick(8);
            start = pick(256);
            length = pick(8);
            enable_rule(rule, control_word(1'b1, rule_repeat, op, recompute, tag_select, source, arm_index, trig_enable, trig_index), count_n, start, length);
        end
        repeat (10) step();
        repeat (codewords * 8) stream.push_back(aimed_word());
        fork
            send_stream();
            begin
                repeat (codewords * 15) begin
                    trig_sample = (side_pick(40) == 0) ? 8'(1 << side_pick(8)) : 8'd0;
                    step();
                end
                trig_sample = 8'd0;
            end
            begin
                repeat (codewords / 8) begin
                    repeat (side_pick(100)) step();
                    target_rule = side_pick(RULES);
                    target_address = side_pick(32);
                    side_entry[127:96] = side_random();
                    side_entry[95:64] = side_random();
                    side_entry[63:32] = side_random();
                    side_entry[31:0] = side_random();
                    side_entry[31:0] = side_entry[31:0] & side_random();
                    side_entry[31:0] = side_entry[31:0] & side_random();
                    write_entry(target_rule, target_address, side_entry);
                end
            end
        join
        drain();
        check_registers();
    endtask

    // the same dword order at every codeword alignment gives the same fires
    task automatic segment_alignment();
        dword_t frame [$];
        logic [RULES-1:0] reference [$];
        int leading;
        frame.push_back(make(SOF, TAG_SOF, 8'd255));
        for (int word = 0; word < 10; word++) begin
            frame.push_back(make((word == 3) ? 32'hA5A5_A5A5 : next_random() & 32'h00FF_FFFF, (word == 9) ? TAG_CRC : TAG_DATA, word));
            if (word == 5) frame.push_back(make(HOLD, TAG_PRIMITIVE_IN_FRAME, 8'd255));
        end
        frame.push_back(make(EOF, TAG_EOF, 8'd255));
        repeat (8) frame.push_back(make(IDLE, TAG_FILL, 8'd255));
        for (int shift = 0; shift < 16; shift++) begin
            disable_all();
            for (int address = 0; address < 12; address++) begin
                write_entry(2, address, {32'd0, 32'd0, 32'hFFFF_FFFF, 32'hA5A5_A5A5});
                write_entry(9, address, {32'hFF00_0000, 32'h1100_0000, 32'd0, 32'd0});
                write_entry(12, address, 128'd0);
            end
            write_entry(2, 8'd255, {32'd0, 32'd0, 32'hFFFF_FFFF, 32'hA5A5_A5A5});
            write_entry(9, 8'd255, {32'hFF00_0000, 32'h1100_0000, 32'd0, 32'd0});
            write_entry(12, 8'd255, 128'd0);
            enable_rule(2, control_word(1'b1, 1'b1, 2'd3, 1'b0, 4'b0001, 2'd0, 5'd0, 1'b0, 3'd0), 8'd1, 8'd0, 3'd0);
            enable_rule(9, control_word(1'b1, 1'b1, 2'd0, 1'b0, 4'b0111, 2'd2, 5'd2, 1'b1, 3'd5), 8'd1, 8'd0, 3'd0);
            enable_rule(12, control_word(1'b1, 1'b1, 2'd3, 1'b0, 4'b1111, 2'd2, 5'd2, 1'b0, 3'd0), 8'd2, 8'd0, 3'd0);
            repeat (10) step();
            // shifts 8 to 15 add a whole codeword of fill before the frame
            leading = shift % 8 + ((shift >= 8) ? 8 : 0);
            repeat (leading) stream.push_back(make(IDLE, TAG_FILL, 8'd255));
            foreach (frame[position]) stream.push_back(frame[position]);
            fire_log.delete();
            logging = 1'b1;
            send_stream();
            drain();
            logging = 1'b0;
            check_registers();
            repeat (leading) void'(fire_log.pop_front());
            if (shift == 0) begin
                reference = fire_log;
            end else begin
                for (int position = 0; position < frame.size(); position++) begin
                    if (fire_log[position] !== reference[position]) fail($sformatf("alignment %0d: fires %h at dword %0d, first alignment %h", shift, fire_log[position], position, reference[position]));
                end
            end
        end
        for (int position = 0; position < reference.size(); position++) begin
            if (reference[position][2] || reference[position][9] || reference[position][12]) begin
                $display("alignment: dword %0d fires rule 2 %b, rule 9 %b, rule 12 %b", position, reference[position][2], reference[position][9], reference[position][12]);
                break;
            end
        end
        // rule 2 fires on data dword 3, stream position 4; rules 9 and 12 are armed from position 6
        if (reference[4][2] !== 1'b1 || reference[5][9] !== 1'b0 || reference[6][9] !== 1'b1 || reference[6][12] !== 1'b0 || reference[7][12] !== 1'b1) begin
            fail("rule fire did not arm from the second dword after it");
        end
    endtask

    // disabling with a proposal in flight, then enabling again
    task automatic segment_disable();
        logic [31:0] value;
        int target_cycle;
        int fires_before;
        disable_all();
        write_entry(5, 8'd255, {32'hFFFF_0000, 32'h1234_0000, 32'hFFFF_FFFF, 32'hC0DE_0001});
        write_entry(6, 8'd255, {32'd0, 32'd0, 32'hFFFF_FFFF, 32'hC0DE_0001});
        for (int lag = 0; lag < 6; lag++) begin
            // rule 5 replaces the marked dword, rule 6 counts matches towards 3
            enable_rule(5, control_word(1'b1, 1'b1, 2'd0, 1'b0, 4'b1000, 2'd0, 5'd0, 1'b1, 3'd1), 8'd1, 8'd0, 3'd0);
            enable_rule(6, control_word(1'b1, 1'b1, 2'd3, 1'b0, 4'b1000, 2'd0, 5'd0, 1'b0, 3'd0), 8'd3, 8'd0, 3'd0);
            repeat (10) step();
            for (int word = 0; word < 8; word++) stream.push_back(make((word == 2 || word == 4 || word == 6) ? 32'hC0DE_0001 : 32'h0000_0001, TAG_OUTSIDE, 8'd255));
            target_cycle = cycle + 2 + lag;
            fork
                send_stream();
                begin
                    while (cycle != target_cycle) step();
                    cfg_write = 1'b1;
                    cfg_rule = 5'd5;
                    cfg_reg = 2'd0;
                    cfg_wdata = 32'd0;
                    step();
                    cfg_write = 1'b0;
                    disabled_in_flight++;
                    repeat (8) step();
                    if (rule[5].u_rule.s1_valid !== 1'b0 || rule[5].u_rule.s2_valid !== 1'b0 || rule[5].u_rule.s3_valid !== 1'b0 || rule[5].u_rule.fire_reg !== 1'b0 || rule[5].u_rule.gate_enable !== 1'b0) begin
                        fail("disabled rule not clear after 8 cycles");
                    end
                end
            join
            drain();
            check_registers();
            // rule 6 saw three matches and fired; now one match, then disable and enable: two more are not enough
            disable_all();
        end
        enable_rule(6, control_word(1'b1, 1'b1, 2'd3, 1'b0, 4'b1000, 2'd0, 5'd0, 1'b0, 3'd0), 8'd3, 8'd0, 3'd0);
        repeat (10) step();
        for (int word = 0; word < 8; word++) stream.push_back(make((word < 2) ? 32'hC0DE_0001 : 32'h0000_0001, TAG_OUTSIDE, 8'd255));
        send_stream();
        drain();
        cfg_read_register(6, 3, value);
        if (value[9:2] !== 8'd2) fail($sformatf("match count %0d before the disable", value[9:2]));
        fires_before = model_fires[6];
        cfg_write_register(6, 0, 32'd0);
        repeat (10) step();
        cfg_read_register(6, 3, value);
        if (value !== 32'd0) fail("state kept over a disable");
        enable_rule(6, control_word(1'b1, 1'b1, 2'd3, 1'b0, 4'b1000, 2'd0, 5'd0, 1'b0, 3'd0), 8'd3, 8'd0, 3'd0);
        repeat (10) step();
        for (int word = 0; word < 8; word++) stream.push_back(make((word < 2) ? 32'hC0DE_0001 : 32'h0000_0001, TAG_OUTSIDE, 8'd255));
        send_stream();
        drain();
        check_registers();
        cfg_read_register(6, 3, value);
        if (model_fires[6] != fires_before || value[9:2] !== 8'd2) fail("the count survived the disable");
    endtask

    // entry accesses while lookups run; a rewrite with fewer ones replaces the entry
    task automatic segment_entries();
        logic [127:0] result;
        disable_all();
        for (int rule = 0; rule < RULES; rule++) begin
            write_entry(rule, 8'd7, {128{1'b1}});
            check_entry(rule, 8'd7);
            write_entry(rule, 8'd7, {32'h0000_00F0, 32'h0101_0101, 32'h0000_FFFF, 32'h0000_0100});
            check_entry(rule, 8'd7);
        end
        for (int rule = 0; rule < RULES; rule++) begin
            enable_rule(rule, control_word(1'b1, 1'b1, 2'd0, 1'b0, 4'b0001, 2'd0, 5'd0, 1'b0, 3'd0), 8'd1, 8'd0, 3'd0);
        end
        repeat (10) step();
        for (int codeword = 0; codeword < 40; codeword++) begin
            for (int word = 0; word < 8; word++) begin
                stream.push_back(make({24'h0, 8'(pick(2))}, TAG_DATA, 8'd7));
            end
        end
        fork
            send_stream();
            begin
                repeat (30) begin
                    repeat (side_pick(15)) step();
                    side_write = (side_pick(2) == 0);
                    target_rule = side_pick(RULES);
                    side_entry[127:96] = side_random();
                    side_entry[95:64] = side_random();
                    side_entry[63:32] = 32'h0101_0101 & side_random();
                    side_entry[31:0] = 32'h0000_0001 & side_random();
                    if (side_write) write_entry(target_rule, 8'd7, side_entry);
                    else check_entry(target_rule, 8'd7);
                end
            end
        join
        drain();
        check_registers();
    endtask

    // a clearing write and a fire in one cycle leave the count at 1
    task automatic segment_fires_clear();
        logic [31:0] value;
        int target_cycle;
        disable_all();
        write_entry(3, 8'd255, 128'd0);
        enable_rule(3, control_word(1'b1, 1'b1, 2'd3, 1'b0, 4'b1000, 2'd0, 5'd0, 1'b0, 3'd0), 8'd1, 8'd0, 3'd0);
        repeat (10) step();
        for (int word = 0; word < 16; word++) stream.push_back(make(next_random(), TAG_OUTSIDE, 8'd255));
        target_cycle = cycle + 15 + 4;
        fork
            send_stream();
            begin
                while (cycle != target_cycle) step();
                cfg_write = 1'b1;
                cfg_rule = 5'd3;
                cfg_reg = 2'd2;
                cfg_wdata = 32'hFFFF_FFFF;
                step();
                cfg_write = 1'b0;
            end
        join
        drain();
        cfg_read_register(3, 2, value);
        if (value !== 32'd8) fail($sformatf("RULE_FIRES %0d after a clear in the fire of the codeword's first dword", value));
        check_registers();
    endtask

    // several rules on one dword: the lowest-numbered operation is taken
    task automatic segment_priority();
        int order [4];
        disable_all();
        order[0] = 4;
        order[1] = 7;
        order[2] = 11;
        order[3] = 14;
        for (int drop = 0; drop < 5; drop++) begin
            disable_all();
            for (int position = 0; position < 4; position++) begin
                write_entry(order[position], 8'd255, {32'h0000_FFFF, 32'h0000_BEEF, 32'd0, 32'd0});
                if (position != drop) begin
                    enable_rule(order[position], control_word(1'b1, 1'b1, 2'(position), position == 1, 4'b1000, 2'd0, 5'd0, 1'b1, 3'(position)), 8'd1, 8'(16 * position), 3'(position));
                end
            end
            repeat (10) step();
            repeat (24) stream.push_back(make(next_random(), TAG_OUTSIDE, 8'd255));
            send_stream();
            drain();
            check_registers();
        end
    endtask

    // a repeat rule asks for an 8-dword insert on every dword
    task automatic segment_skid();
        int accepted_before;
        int refused_before;
        int fires_before;
        disable_all();
        fifo_level = 7'd8;
        write_entry(0, 8'd255, 128'd0);
        for (int address = 0; address < 32; address++) write_entry(0, address, 128'd0);
        enable_rule(0, control_word(1'b1, 1'b1, 2'd2, 1'b0, 4'hF, 2'd0, 5'd0, 1'b0, 3'd0), 8'd1, 8'd200, 3'd7);
        repeat (10) step();
        accepted_before = model_insert.accepted;
        fires_before = model_fires[0];
        refused_before = model_insert.refusals;
        repeat (14 * 8) begin
            dword_t word;
            word = next_word();
            if (word.tag == TAG_ERROR) word = make(IDLE, TAG_FILL, 8'd255);
            stream.push_back(word);
        end
        send_stream();
        drain();
        check_registers();
        $display("skid: %0d inserts of 8 accepted, %0d refused, at most %0d waiting", model_insert.accepted - accepted_before, model_insert.refusals - refused_before, model_insert.max_skid);
        if (model_insert.max_skid != 8) fail("skid buffer not filled by repeated inserts");
        if (model_fires[0] - fires_before != 14 * 8) fail("the insert rule did not fire on every dword");
    endtask

    // trigger samples at the compare cycle of a dword and one cycle after it
    task automatic segment_trigger();
        int target_cycle;
        int fires_before;
        for (int lag = -1; lag <= 1; lag++) begin
            fires_before = model_fires[8];
            disable_all();
            write_entry(8, 8'd255, 128'd0);
            enable_rule(8, control_word(1'b1, 1'b1, 2'd3, 1'b0, 4'b1000, 2'd1, 5'd6, 1'b1, 3'd6), 8'd1, 8'd0, 3'd0);
            repeat (10) step();
            for (int word = 0; word < 8; word++) stream.push_back(make(next_random(), TAG_OUTSIDE, 8'd255));
            // dword 3 reaches the compare stage 3 cycles after it is sent
            target_cycle = cycle + 3 + 3 + lag;
            fork
                send_stream();
                begin
                    while (cycle != target_cycle) step();
                    trig_sample = 8'h40;
                    step();
                    trig_sample = 8'h00;
                end
            join
            drain();
            check_registers();
            if (model_fires[8] - fires_before != 5 - lag) fail($sformatf("trigger in compare cycle %0d gave %0d fires", lag, model_fires[8]));
        end
    endtask

    // start-of-frame arming through nested SOFs, a frame cut without EOF, and fill between frames
    task automatic segment_frame();
        int fires_before;
        disable_all();
        for (int address = 0; address < 8; address++) begin
            write_entry(10, address, 128'd0);
            write_entry(11, address, 128'd0);
        end
        write_entry(10, 8'd255, 128'd0);
        write_entry(11, 8'd255, 128'd0);
        enable_rule(10, control_word(1'b1, 1'b1, 2'd3, 1'b0, 4'hF, 2'd3, 5'd0, 1'b0, 3'd0), 8'd1, 8'd0, 3'd0);
        enable_rule(11, control_word(1'b1, 1'b1, 2'd0, 1'b0, 4'hF, 2'd3, 5'd0, 1'b0, 3'd0), 8'd3, 8'd0, 3'd0);
        repeat (10) step();
        fires_before = model_fires[10];
        stream.push_back(make(IDLE, TAG_FILL, 8'd255));
        stream.push_back(make(32'h1, TAG_DATA, 8'd0));
        stream.push_back(make(SOF, TAG_SOF, 8'd255));
        stream.push_back(make(32'h2, TAG_DATA, 8'd0));
        stream.push_back(make(32'h3, TAG_DATA, 8'd1));
        stream.push_back(make(HOLD, TAG_PRIMITIVE_IN_FRAME, 8'd255));
        stream.push_back(make(SOF, TAG_SOF, 8'd255));
        stream.push_back(make(32'h4, TAG_DATA, 8'd0));
        stream.push_back(make(32'h5, TAG_CRC, 8'd1));
        stream.push_back(make(EOF, TAG_EOF, 8'd255));
        stream.push_back(make(IDLE, TAG_FILL, 8'd255));
        stream.push_back(make(32'h6, TAG_OUTSIDE, 8'd255));
        stream.push_back(make(SOF, TAG_SOF, 8'd255));
        stream.push_back(make(32'h7, TAG_DATA, 8'd0));
        stream.push_back(make(32'h8, TAG_DATA, 8'd1));
        stream.push_back(make(IDLE, TAG_FILL, 8'd255));
        stream.push_back(make(32'h9, TAG_OUTSIDE, 8'd255));
        stream.push_back(make(HOLD, 7'b0000000, 8'd255));
        stream.push_back(make(SOF, TAG_SOF, 8'd255));
        stream.push_back(make(32'hA, 7'b1000011, 8'd0));
        stream.push_back(make(EOF, TAG_EOF, 8'd255));
        send_stream();
        drain();
        check_registers();
        // in-frame dwords after an SOF: 2, 3, HOLD, 4, 5, EOF, 7, 8; the error dword never matches
        if (model_fires[10] - fires_before != 9) fail($sformatf("start-of-frame rule fired %0d times", model_fires[10] - fires_before));
    endtask

    initial begin
        int seed;
        int segments;
        if (!$value$plusargs("segments=%d", segments)) segments = 12;
        if ($value$plusargs("seed=%d", seed)) random_state = seed * 2654435761 + 1;
        for (int rule = 0; rule < RULES; rule++) begin
            model_enable[rule] = 1'b0;
            model_repeat[rule] = 1'b0;
            model_op[rule] = 2'd0;
            model_recompute[rule] = 1'b0;
            model_tag_select[rule] = 4'd0;
            model_source[rule] = 2'd0;
            model_arm_index[rule] = 5'd0;
            model_trig_enable[rule] = 1'b0;
            model_trig_index[rule] = 3'd0;
            model_count_n[rule] = 8'd0;
            model_start[rule] = 8'd0;
            model_length[rule] = 3'd0;
            model_fires[rule] = 0;
            enabled_from[rule] = 0;
            model_reset_rule(rule);
        end

        repeat (8) step();
        rst = 1'b0;
        repeat (12) step();

        for (int address = 0; address < 256; address++) write_template(address, random_template());
        for (int rule = 0; rule < RULES; rule++) load_entries(rule);
        check_registers();

        segment_entries();
        $display("entries done, %0d errors", errors);
        segment_alignment();
        $display("alignment done, %0d errors", errors);
        segment_disable();
        $display("disable done, %0d errors", errors);
        segment_fires_clear();
        segment_priority();
        segment_trigger();
        segment_frame();
        $display("priority, trigger and frame done, %0d errors", errors);
        segment_skid();
        for (int rule = 0; rule < RULES; rule++) load_entries(rule);
        for (int segment = 0; segment < segments; segment++) segment_random(60);
        $display("random done, %0d errors", errors);

        $display("fires %0d: replace %0d, delete %0d, insert %0d, mark %0d; sources always %0d, trigger %0d, rule %0d, frame %0d", fires_counted, fires_by_op[0], fires_by_op[1], fires_by_op[2], fires_by_op[3], fires_by_source[0], fires_by_source[1], fires_by_source[2], fires_by_source[3]);
        $display("contested dwords %0d, one-shot fires %0d, repeat fires with N > 1 %0d, entry writes during lookups %0d, disables in flight %0d", merges_contested, one_shot_done, repeat_refires, entry_writes_during_lookup, disabled_in_flight);
        $display("insert: %0d accepted, %0d refused (busy %0d, room %0d, crc %0d), runs of one %0d, of eight %0d, %0d deleted", model_insert.accepted, model_insert.refusals, model_insert.refused_busy, model_insert.refused_room, model_insert.refused_crc, model_insert.runs_of_one, model_insert.runs_of_eight, model_insert.deleted);
        for (int op = 0; op < 4; op++) if (fires_by_op[op] == 0) fail($sformatf("no fire of op %0d", op));
        for (int source = 0; source < 4; source++) if (fires_by_source[source] == 0) fail($sformatf("no fire armed by source %0d", source));
        if (merges_contested == 0 || one_shot_done == 0 || repeat_refires == 0 || entry_writes_during_lookup == 0) fail("a case was not reached");
        errors += model_insert.errors;
        if (errors == 0) begin
            $display("PASS tb_rule");
        end else begin
            $display("FAIL tb_rule: %0d errors", errors);
            $error("tb_rule failed");
        end
        $finish;
    end

endmodule
