`timescale 1ns/1ps

module jam_regs_tb #(
    parameter RULES = 16
);

    localparam [31:0] ID = {24'h4A4C01, 8'(RULES)};

    reg clk = 1'b0;
    always #0.444 clk = !clk;

    reg         rst = 1'b1;
    reg         request_valid = 1'b0;
    reg         request_write = 1'b0;
    reg  [19:0] request_address = 20'd0;
    reg  [31:0] request_wdata = 32'd0;
    reg         packet_lock = 1'b0;
    reg         codeword_lock = 1'b0;
    reg         insert_busy = 1'b0;
    reg  [6:0]  fifo_level = 7'd0;
    reg         dec_valid = 1'b0;
    reg         dec_uncorrectable = 1'b0;
    reg  [1:0]  dec_corrected = 2'd0;
    reg         lock_loss = 1'b0;
    reg         insert_refused = 1'b0;
    reg         fill_dropped = 1'b0;
    reg         dword_lost = 1'b0;
    reg         crc_replaced = 1'b0;
    reg         frame_start = 1'b0;

    wire        core_ready;
    wire        response_valid;
    wire        response_error;
    wire [31:0] response_rdata;
    wire        cfg_write;
    wire        cfg_read;
    wire [4:0]  cfg_rule;
    wire [1:0]  cfg_reg;
    wire [31:0] cfg_wdata;
    wire [32*RULES-1:0] cfg_rdata;
    wire        entry_request;
    wire        entry_write;
    wire [4:0]  entry_rule;
    wire [7:0]  entry_address;
    wire [127:0] entry_wdata;
    wire [RULES-1:0] entry_done;
    wire [RULES-1:0] entry_rvalid;
    wire [32*RULES-1:0] entry_rdata;
    wire        template_request;
    wire        template_write;
    wire [7:0]  template_address;
    wire        template_done;
    wire        template_rvalid;
    wire [31:0] template_rdata;

    jam_regs #(
        .RULES (RULES)
    ) dut (
        .clk               (clk),
        .rst               (rst),
        .core_ready        (core_ready),
        .request_valid     (request_valid),
        .request_write     (request_write),
        .request_address   (request_address),
        .request_wdata     (request_wdata),
        .response_valid    (response_valid),
        .response_error    (response_error),
        .response_rdata    (response_rdata),
        .packet_lock       (packet_lock),
        .codeword_lock     (codeword_lock),
        .insert_busy       (insert_busy),
        .fifo_level        (fifo_level),
        .dec_valid         (dec_valid),
        .dec_uncorrectable (dec_uncorrectable),
        .dec_corrected     (dec_corrected),
        .lock_loss         (lock_loss),
        .insert_refused    (insert_refused),
        .fill_dropped      (fill_dropped),
        .dword_lost        (dword_lost),
        .crc_replaced      (crc_replaced),
        .frame_start       (frame_start),
        .cfg_write         (cfg_write),
        .cfg_read          (cfg_read),
        .cfg_rule          (cfg_rule),
        .cfg_reg           (cfg_reg),
        .cfg_wdata         (cfg_wdata),
        .cfg_rdata         (cfg_rdata),
        .entry_request     (entry_request),
        .entry_write       (entry_write),
        .entry_rule        (entry_rule),
        .entry_address     (entry_address),
        .entry_wdata       (entry_wdata),
        .entry_done        (entry_done),
        .entry_rvalid      (entry_rvalid),
        .entry_rdata       (entry_rdata),
        .template_request  (template_request),
        .template_write    (template_write),
        .template_address  (template_address),
        .template_done     (template_done),
        .template_rvalid   (template_rvalid),
        .template_rdata    (template_rdata)
    );

    rule_responder #(
        .RULES (RULES)
    ) responder (
        .clk              (clk),
        .rst              (rst),
        .cfg_write        (cfg_write),
        .cfg_read         (cfg_read),
        .cfg_rule         (cfg_rule),
        .cfg_reg          (cfg_reg),
        .cfg_wdata        (cfg_wdata),
        .cfg_rdata        (cfg_rdata),
        .entry_request    (entry_request),
        .entry_write      (entry_write),
        .entry_rule       (entry_rule),
        .entry_address    (entry_address),
        .entry_wdata      (entry_wdata),
        .entry_done       (entry_done),
        .entry_rvalid     (entry_rvalid),
        .entry_rdata      (entry_rdata),
        .template_request (template_request),
        .template_write   (template_write),
        .template_address (template_address),
        .template_done    (template_done),
        .template_rvalid  (template_rvalid),
        .template_rdata   (template_rdata)
    );

    // checks
    integer passed = 0;
    integer failed = 0;

    task automatic check(input bit condition, input string text);
        if (condition) begin
            passed = passed + 1;
        end else begin
            failed = failed + 1;
            $display("%t FAIL %s", $time, text);
        end
    endtask

    // pulse monitor
    integer cycle = 0;
    integer cfg_write_count = 0;
    integer cfg_read_count = 0;
    integer entry_request_count = 0;
    integer template_request_count = 0;
    integer response_count = 0;
    integer done_cycle = 0;
    integer last_beat_cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cfg_write) cfg_write_count = cfg_write_count + 1;
        if (cfg_read) cfg_read_count = cfg_read_count + 1;
        if (entry_request) entry_request_count = entry_request_count + 1;
        if (template_request) template_request_count = template_request_count + 1;
        if (response_valid) response_count = response_count + 1;
        if (entry_done != 0 || template_done) done_cycle = cycle;
        if (entry_rvalid != 0 || template_rvalid) last_beat_cycle = cycle;
    end

    // register access as the bridge makes it
    bit        access_error;
    reg [31:0] access_rdata;
    integer    access_cycles;
    integer    response_cycle;

    task automatic access(input bit write, input [19:0] address, input [31:0] data);
        integer responses;
        @(negedge clk);
        request_valid = 1'b1;
        request_write = write;
        request_address = address;
        request_wdata = data;
        responses = response_count;
        @(negedge clk);
        request_valid = 1'b0;
        access_cycles = 1;
        while (!response_valid && access_cycles < 200) begin
            @(negedge clk);
            access_cycles = access_cycles + 1;
        end
        check(response_valid, $sformatf("response to %s %05h", write ? "write" : "read", address));
        response_cycle = cycle;
        access_error = response_error;
        access_rdata = response_rdata;
        @(negedge clk);
        check(!response_valid, "response is one pulse");
        check(response_count == responses + 1, "one response per request");
    endtask

    task automatic read_expect(input [19:0] address, input [31:0] value, input string text);
        access(1'b0, address, $urandom);
        check(!access_error && access_rdata === value, $sformatf("%s: read %05h = %08h, expected %08h", text, address, access_rdata, value));
    endtask

    task automatic write_ok(input [19:0] address, input [31:0] value, input string text);
        access(1'b1, address, value);
        check(!access_error, $sformatf("%s: write %05h without error", text, address));
    endtask

    task automatic expect_error(input bit write, input [19:0] address, input [31:0] value, input string text);
        integer pulses;
        pulses = cfg_write_count + cfg_read_count + entry_request_count + template_request_count;
        access(write, address, value);
        check(access_error, $sformatf("%s: %s %05h ends with an error", text, write ? "write" : "read", address));
        check(access_rdata == 32'd0, $sformatf("%s: error data is zero", text));
        check(pulses == cfg_write_count + cfg_read_count + entry_request_count + template_request_count, $sformatf("%s: an error access does nothing", text));
    endtask

    // register map model
    function automatic bit mapped(input [19:0] address);
        reg [6:0] word;
        word = address[8:2];
        if (address[19:9] == 0) begin
            mapped = word <= 1 || (word >= 4 && word <= 11) || (word >= 64 && word <= 68) || (word >= 72 && word <= 75);
        end else begin
            mapped = address[19:10] == 10'd4 && !address[4] && address[9:5] < RULES;
        end
    endfunction

    function automatic [19:0] counter_address(input integer index);
        counter_address = 20'h00010 + 4 * index;
    endfunction

    function automatic [19:0] rule_address(input integer rule, input integer offset);
        rule_address = 20'h01000 + 20'h20 * rule + offset;
    endfunction

    // events
    integer expected [0:7];

    task automatic clear_events;
        dec_valid = 1'b0;
        dec_uncorrectable = 1'b0;
        dec_corrected = 2'd0;
        lock_loss = 1'b0;
        insert_refused = 1'b0;
        fill_dropped = 1'b0;
        dword_lost = 1'b0;
        crc_replaced = 1'b0;
        frame_start = 1'b0;
    endtask

    // one event of counter index, at the current negedge
    task automatic raise_event(input integer index);
        case (index)
            0: begin dec_valid = 1'b1; dec_corrected = 2'd1 + $urandom_range(1, 0); end
            1: begin dec_valid = 1'b1; dec_uncorrectable = 1'b1; end
            2: lock_loss = 1'b1;
            3: insert_refused = 1'b1;
            4: fill_dropped = 1'b1;
            5: dword_lost = 1'b1;
            6: crc_replaced = 1'b1;
            default: frame_start = 1'b1;
        endcase
    endtask

    task automatic settle;
        repeat (3) @(negedge clk);
    endtask

    task automatic counters_expect(input string text);
        integer index;
        settle;
        for (index = 0; index < 8; index = index + 1) begin
            read_expect(counter_address(index), expected[index], $sformatf("%s counter %0d", text, index));
        end
    endtask

    // random events for a number of cycles, with the model
    task automatic random_events(input integer cycles);
        integer step;
        integer index;
        for (step = 0; step < cycles; step = step + 1) begin
            @(negedge clk);
            clear_events;
            codeword_lock = $urandom_range(3, 0) != 0;
            dec_valid = $urandom_range(1, 0);
            dec_corrected = $urandom_range(3, 0);
            dec_uncorrectable = $urandom_range(3, 0) == 0;
            lock_loss = $urandom_range(7, 0) == 0;
            insert_refused = $urandom_range(1, 0);
            fill_dropped = $urandom_range(1, 0);
            dword_lost = $urandom_range(1, 0);
            crc_replaced = $urandom_range(1, 0);
            frame_start = $urandom_range(1, 0);
            if (dec_valid && dec_corrected != 0) expected[0] = expected[0] + 1;
            if (dec_valid && dec_uncorrectable) expected[1] = expected[1] + 1;
            if (lock_loss) expected[2] = expected[2] + 1;
            if (codeword_lock && insert_refused) expected[3] = expected[3] + 1;
            if (codeword_lock && fill_dropped) expected[4] = expected[4] + 1;
            if (codeword_lock && dword_lost) expected[5] = expected[5] + 1;
            if (codeword_lock && crc_replaced) expected[6] = expected[6] + 1;
            if (codeword_lock && frame_start) expected[7] = expected[7] + 1;
        end
        @(negedge clk);
        clear_events;
        codeword_lock = 1'b1;
    endtask

    // clearing write with one event at offset cycles from the request
    task automatic clear_with_event(input integer index, input integer offset);
        integer step;
        integer value;
        integer responses;
        // preload three events
        for (step = 0; step < 3; step = step + 1) begin
            @(negedge clk);
            raise_event(index);
            @(negedge clk);
            clear_events;
        end
        settle;
        read_expect(counter_address(index), expected[index] + 3, $sformatf("counter %0d preload", index));
        responses = response_count;
        for (step = -3; step <= 3; step = step + 1) begin
            @(negedge clk);
            clear_events;
            request_valid = step == 0;
            request_write = 1'b1;
            request_address = counter_address(index);
            request_wdata = $urandom;
            if (step == offset) raise_event(index);
        end
        @(negedge clk);
        clear_events;
        request_valid = 1'b0;
        repeat (8) @(negedge clk);
        check(response_count == responses + 1, "clearing write answered");
        expected[index] = offset >= 0 ? 1 : 0;
        read_expect(counter_address(index), expected[index], $sformatf("counter %0d cleared with an event at offset %0d", index, offset));
    endtask

    // entry command helpers
    reg [127:0] stage_value;

    task automatic load_stage;
        integer index;
        stage_value = {$urandom, $urandom, $urandom, $urandom};
        for (index = 0; index < 4; index = index + 1) begin
            write_ok(20'h00100 + 4 * index, stage_value[32*index +: 32], "staging");
        end
    endtask

    task automatic entry_command(input bit write, input [4:0] target, input [7:0] address);
        integer requests;
        integer templates;
        reg [15:0] ignored;
        requests = entry_request_count;
        templates = template_request_count;
        ignored = $urandom;
        access(1'b1, 20'h00110, {write, 2'b00, target, ignored, address});
        check(!access_error, $sformatf("entry command %0d %02h without error", target, address));
        if (target == 31) begin
            check(template_request_count == templates + 1 && entry_request_count == requests, "one template request");
        end else begin
            check(entry_request_count == requests + 1 && template_request_count == templates, "one entry request");
        end
        if (write) begin
            check(response_cycle > done_cycle, "entry write ends after the access is done");
        end else begin
            check(response_cycle > last_beat_cycle && response_cycle > done_cycle, "entry read ends after the last beat");
        end
        read_expect(20'h00110, {write, 2'b00, target, 16'd0, address}, "ENTRY_CMD");
    endtask

    // test sequence
    integer index;
    integer rule;
    integer offset;
    integer low_cycles;
    reg [31:0] value;
    reg [19:0] address;
    reg [127:0] entry_value;

    initial begin
        // reset and the core-in-reset flag
        rst = 1'b1;
        repeat (6) @(negedge clk);
        check(!core_ready, "core_ready low in reset");
        check(!response_valid && !cfg_write && !cfg_read && !entry_request && !template_request, "strobes low in reset");
        check(!$isunknown({core_ready, response_valid, cfg_write, cfg_read, entry_request, entry_write, entry_rule, entry_address, template_request, template_write, template_address}), "control outputs known in reset");
        rst = 1'b0;
        low_cycles = 0;
        while (!core_ready && low_cycles < 100) begin
            @(negedge clk);
            low_cycles = low_cycles + 1;
        end
        check(low_cycles == 32, $sformatf("core_ready rises 32 cycles after reset, measured %0d", low_cycles));
        codeword_lock = 1'b1;
        for (index = 0; index < 8; index = index + 1) begin
            expected[index] = 0;
        end

        // identification and status
        read_expect(20'h00000, ID, "ID");
        read_expect(20'h00003, ID, "ID with address bits 1:0 set");
        for (index = 0; index < 16; index = index + 1) begin
            packet_lock = $urandom_range(1, 0);
            codeword_lock = $urandom_range(1, 0);
            insert_busy = $urandom_range(1, 0);
            fifo_level = $urandom_range(127, 0);
            read_expect(20'h00004, {17'd0, fifo_level, 5'd0, insert_busy, codeword_lock, packet_lock}, "STATUS");
        end
        codeword_lock = 1'b1;

        // counters
        counters_expect("reset value of");
        random_events(400);
        counters_expect("random events in");
        for (index = 0; index < 8; index = index + 1) begin
            for (offset = -2; offset <= 2; offset = offset + 1) begin
                clear_with_event(index, offset);
            end
        end
        counters_expect("after clearing");
        random_events(200);
        counters_expect("after more events");
        @(negedge clk);
        dut.counter[5].count = 32'hFFFFFFFE;
        expected[5] = 32'hFFFFFFFE;
        raise_event(5);
        @(negedge clk);
        clear_events;
        @(negedge clk);
        raise_event(5);
        @(negedge clk);
        clear_events;
        expected[5] = 0;
        counters_expect("wrap of");

        // writes to read-only registers
        write_ok(20'h00000, 32'hFFFFFFFF, "ID write ignored");
        write_ok(20'h00004, 32'hFFFFFFFF, "STATUS write ignored");
        read_expect(20'h00000, ID, "ID after a write");

        // staging
        for (index = 0; index < 4; index = index + 1) begin
            value = $urandom;
            write_ok(20'h00100 + 4 * index, value, "STAGE");
            read_expect(20'h00100 + 4 * index, value, "STAGE");
        end
        write_ok(20'h00103, 32'h01234567, "STAGE0 with address bits 1:0 set");
        read_expect(20'h00100, 32'h01234567, "STAGE0");

        // entry commands
        read_expect(20'h00110, 32'd0, "ENTRY_CMD reset value");
        for (index = 0; index < 40; index = index + 1) begin
            rule = index < 32 ? index % RULES : 31;
            address = $urandom_range(255, 0);
            load_stage;
            entry_command(1'b1, rule, address);
            if (rule == 31) begin
                check(responder.template[address] === stage_value[63:0], "template entry written from the staging register");
            end else begin
                check(responder.entry[rule*256 + address] === stage_value, "rule entry written from the staging register");
            end
            load_stage;
            entry_command(1'b0, rule, address);
            entry_value = rule == 31 ? {64'd0, responder.template[address]} : responder.entry[rule*256 + address];
            for (offset = 0; offset < 4; offset = offset + 1) begin
                read_expect(20'h00120 + 4 * offset, entry_value[32*offset +: 32], $sformatf("READBACK%0d of target %0d", offset, rule));
            end
        end
        load_stage;
        entry_command(1'b1, 5'd2, 8'h17);
        entry_command(1'b0, 5'd2, 8'h17);
        entry_command(1'b1, 5'd31, 8'h03);
        entry_command(1'b0, 5'd31, 8'h03);
        read_expect(20'h00128, 32'd0, "READBACK2 after a template read");
        read_expect(20'h0012C, 32'd0, "READBACK3 after a template read");
        write_ok(20'h00120, 32'hFFFFFFFF, "READBACK write ignored");
        read_expect(20'h00120, responder.template[3][31:0], "READBACK0 after a write");
        entry_command(1'b1, 5'd31, 8'hFF);
        for (index = RULES; index < 31; index = index + 1) begin
            expect_error(1'b1, 20'h00110, {1'b1, 2'b00, index[4:0], 16'd0, 8'h01}, $sformatf("entry command for target %0d", index));
            read_expect(20'h00110, 32'h9F0000FF, "ENTRY_CMD unchanged by a refused command");
        end
        access(1'b1, 20'h00110, 32'hFFFFFFFF);
        check(!access_error, "ENTRY_CMD of all ones is a template write");
        read_expect(20'h00110, 32'h9F0000FF, "unused ENTRY_CMD bits read as 0");

        // rule registers
        for (rule = 0; rule < RULES; rule = rule + 1) begin
            value = $urandom;
            write_ok(rule_address(rule, 0), value, "RULE_CTRL");
            read_expect(rule_address(rule, 0), value & 32'h0F1F3F1F, $sformatf("RULE_CTRL of rule %0d", rule));
            value = $urandom;
            write_ok(rule_address(rule, 4), value, "RULE_COUNT");
            read_expect(rule_address(rule, 4), value & 32'h0007FFFF, $sformatf("RULE_COUNT of rule %0d", rule));
            value = $urandom;
            responder.fires[rule] = value;
            read_expect(rule_address(rule, 8), value, $sformatf("RULE_FIRES of rule %0d", rule));
            write_ok(rule_address(rule, 8), $urandom, "RULE_FIRES clear");
            read_expect(rule_address(rule, 8), 32'd0, $sformatf("RULE_FIRES of rule %0d after a write", rule));
            value = $urandom & 32'h3FF;
            responder.state[rule] = value;
            index = cfg_write_count;
            write_ok(rule_address(rule, 12), 32'hFFFFFFFF, "RULE_STATE write ignored");
            check(cfg_write_count == index, "RULE_STATE write makes no configuration write");
            read_expect(rule_address(rule, 12), value, $sformatf("RULE_STATE of rule %0d", rule));
            for (offset = 16; offset < 32; offset = offset + 4) begin
                expect_error(1'b0, rule_address(rule, offset), 32'd0, "rule offset beyond RULE_STATE");
            end
        end
        for (rule = RULES; rule < 32; rule = rule + 1) begin
            expect_error(1'b0, rule_address(rule, 0), 32'd0, $sformatf("rule %0d read", rule));
            expect_error(1'b1, rule_address(rule, 0), 32'hFFFFFFFF, $sformatf("rule %0d write", rule));
        end

        // unmapped addresses
        expect_error(1'b0, 20'h00008, 32'd0, "unmapped");
        expect_error(1'b1, 20'h0000C, 32'd0, "unmapped");
        expect_error(1'b0, 20'h00030, 32'd0, "unmapped");
        expect_error(1'b0, 20'h000FC, 32'd0, "unmapped");
        expect_error(1'b1, 20'h00114, 32'd0, "unmapped");
        expect_error(1'b0, 20'h0011C, 32'd0, "unmapped");
        expect_error(1'b0, 20'h00130, 32'd0, "unmapped");
        expect_error(1'b1, 20'h00200, 32'd0, "unmapped");
        expect_error(1'b0, 20'h00FFC, 32'd0, "unmapped");
        expect_error(1'b0, 20'h01400, 32'd0, "unmapped");
        expect_error(1'b1, 20'h41000, 32'd0, "unmapped");
        expect_error(1'b0, 20'hFFFFC, 32'd0, "unmapped");
        for (index = 0; index < 600; index = index + 1) begin
            address = index < 300 ? $urandom_range(20'h01FFF, 0) : $urandom;
            if (mapped(address)) begin
                access(1'b0, address, 32'd0);
                check(!access_error, $sformatf("read of mapped %05h", address));
            end else begin
                expect_error(index[0], address, 32'd0, "random unmapped");
            end
        end

        // core reset: registers to reset values, staging and memories kept
        write_ok(20'h00100, 32'hCAFEF00D, "STAGE0 before reset");
        write_ok(rule_address(1, 0), 32'h1, "RULE_CTRL before reset");
        for (index = 0; index < 5; index = index + 1) begin
            @(negedge clk);
            raise_event(index);
        end
        @(negedge clk);
        clear_events;
        rst = 1'b1;
        repeat (3) @(negedge clk);
        rst = 1'b0;
        low_cycles = 0;
        while (!core_ready) begin
            @(negedge clk);
            low_cycles = low_cycles + 1;
        end
        check(low_cycles == 32, "core_ready held after a second reset");
        for (index = 0; index < 8; index = index + 1) begin
            expected[index] = 0;
        end
        counters_expect("after core reset");
        read_expect(20'h00100, 32'hCAFEF00D, "STAGE0 kept through core reset");
        read_expect(rule_address(1, 0), 32'd0, "RULE_CTRL reset");
        read_expect(20'h00110, 32'd0, "ENTRY_CMD reset");

        // summary
        check(responder.errors == 0, "responder saw no protocol error");
        $display("bus accesses: %0d configuration writes, %0d configuration reads, %0d entry, %0d template", responder.cfg_writes, responder.cfg_reads, responder.entry_accesses, responder.template_accesses);
        $display("jam_regs_tb: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "jam_regs_tb failed");
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("jam_regs_tb: %0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "jam_regs_tb timed out");
    end

endmodule
