`timescale 1ns/1fs

module jam_apb_tb;

    localparam RULES = 16;
    localparam real CORE_PERIOD = 0.888888;
    localparam real DRIVE = 0.2;
    localparam integer TIMEOUT = 400;
    localparam integer STEPS = 9;
    localparam integer SWEEP_POINTS = 170;

    localparam integer OK = 0;
    localparam integer ERROR = 1;
    localparam integer CUT = 2;
    localparam integer HANG = 3;

    // clocks with a drifting phase
    reg  clk_core = 1'b0;
    reg  pclk = 1'b0;
    real pclk_half;

    initial begin
        forever #(CORE_PERIOD / 2.0) clk_core = !clk_core;
    end

    initial begin
        pclk_half = 2.0 + $urandom_range(80, 1) / 20000.0;
        #($urandom_range(3999, 0) / 1000.0);
        forever #(pclk_half) pclk = !pclk;
    end

    // resets through the project reset synchronizers
    reg  rst_core_n = 1'b0;
    reg  preset_n = 1'b0;
    wire core_rst;
    wire apb_rst;

    jam_reset_sync u_core_reset (
        .clk       (clk_core),
        .rst_n     (rst_core_n),
        .test_mode (1'b0),
        .rst       (core_rst)
    );

    jam_reset_sync u_apb_reset (
        .clk       (pclk),
        .rst_n     (preset_n),
        .test_mode (1'b0),
        .rst       (apb_rst)
    );

    // pclk edges, to place a transfer against the end of an APB reset
    integer pclk_edges = 0;
    integer release_edge = 0;
    integer release_latency = 0;

    always @(posedge pclk) pclk_edges = pclk_edges + 1;
    always @(posedge preset_n) release_edge = pclk_edges;

    // apb port
    reg  [19:0] paddr = 20'd0;
    reg         psel = 1'b0;
    reg         penable = 1'b0;
    reg         pwrite = 1'b0;
    reg  [31:0] pwdata = 32'd0;
    wire [31:0] prdata;
    wire        pready;
    wire        pslverr;

    // core side nets
    wire        core_ready;
    wire        request_valid;
    wire        request_write;
    wire [19:0] request_address;
    wire [31:0] request_wdata;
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

    jam_apb_bridge u_bridge (
        .pclk            (pclk),
        .apb_rst         (apb_rst),
        .apb_paddr       (paddr),
        .apb_psel        (psel),
        .apb_penable     (penable),
        .apb_pwrite      (pwrite),
        .apb_pwdata      (pwdata),
        .apb_prdata      (prdata),
        .apb_pready      (pready),
        .apb_pslverr     (pslverr),
        .clk             (clk_core),
        .rst             (core_rst),
        .core_ready      (core_ready),
        .request_valid   (request_valid),
        .request_write   (request_write),
        .request_address (request_address),
        .request_wdata   (request_wdata),
        .response_valid  (response_valid),
        .response_error  (response_error),
        .response_rdata  (response_rdata)
    );

    jam_regs #(
        .RULES (RULES)
    ) u_regs (
        .clk               (clk_core),
        .rst               (core_rst),
        .core_ready        (core_ready),
        .request_valid     (request_valid),
        .request_write     (request_write),
        .request_address   (request_address),
        .request_wdata     (request_wdata),
        .response_valid    (response_valid),
        .response_error    (response_error),
        .response_rdata    (response_rdata),
        .packet_lock       (1'b1),
        .codeword_lock     (1'b1),
        .insert_busy       (1'b0),
        .fifo_level        (7'd8),
        .dec_valid         (1'b0),
        .dec_uncorrectable (1'b0),
        .dec_corrected     (2'd0),
        .lock_loss         (1'b0),
        .insert_refused    (1'b0),
        .fill_dropped      (1'b0),
        .dword_lost        (1'b0),
        .crc_replaced      (1'b0),
        .frame_start       (1'b0),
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
        .clk              (clk_core),
        .rst              (core_rst),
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
            if (failed < 40) $display("%t FAIL %s", $time, text);
        end
    endtask

    // apb port rules
    // The master is reset at preset_n, the bridge only when apb_rst follows
    // through the reset tree, so the access-phase rule waits for both.
    reg master_reset_window = 1'b1;

    always @(negedge preset_n) master_reset_window = 1'b1;
    always @(negedge apb_rst) master_reset_window = 1'b0;

    always @(posedge pclk) begin
        #(DRIVE);
        if (pready && !master_reset_window && !(psel && penable)) check(1'b0, $sformatf("pready outside an access phase (preset_n %b apb_rst %b psel %b penable %b)", preset_n, apb_rst, psel, penable));
        if (pready && apb_rst) check(1'b0, "pready while the bridge is in reset");
    end

    always @(posedge apb_rst) begin
        #(DRIVE);
        if (pready) check(1'b0, "pready as the bridge reset rises");
    end

    // core side record of every request, by the id in wdata bits 23:8
    bit        issued [0:65535];
    reg [19:0] issued_address [0:65535];
    bit        issued_write [0:65535];
    reg [31:0] issued_data [0:65535];
    integer    seen [0:65535];
    real       take_time [0:65535];
    bit        core_done [0:65535];
    bit        core_error [0:65535];
    reg [31:0] core_rdata [0:65535];
    integer    current_id = -1;
    real       request_rise_time;
    integer    replays = 0;
    integer    index;

    initial begin
        for (index = 0; index < 65536; index = index + 1) begin
            seen[index] = 0;
            issued[index] = 1'b0;
            core_done[index] = 1'b0;
        end
    end

    always @(posedge request_valid) request_rise_time = $realtime;

    always @(posedge clk_core) begin
        if (request_valid) begin
            current_id = request_wdata[23:8];
            if (seen[current_id] != 0) begin
                replays = replays + 1;
                check(1'b0, $sformatf("transfer %0d reached the core twice", current_id));
            end
            check(issued[current_id] && request_address === issued_address[current_id] && request_write === issued_write[current_id] && request_wdata === issued_data[current_id],
                  $sformatf("request %0d reached the core as it was issued", current_id));
            seen[current_id] = seen[current_id] + 1;
            take_time[current_id] = request_rise_time;
        end
        if (response_valid && current_id >= 0) begin
            core_done[current_id] = 1'b1;
            core_error[current_id] = response_error;
            core_rdata[current_id] = response_rdata;
        end
    end

    // core reset history
    real core_assert_time = -1.0e9;
    real core_release_time = -1.0e9;
    real not_ready_time = -1.0e9;
    real core_rst_time = -1.0e9;
    integer apb_resets = 0;

    always @(negedge rst_core_n) core_assert_time = $realtime;
    always @(posedge rst_core_n) core_release_time = $realtime;
    always @(posedge core_rst) core_rst_time = $realtime;
    always @(negedge preset_n) apb_resets = apb_resets + 1;

    always @(posedge clk_core) begin
        if (!core_ready) not_ready_time = $realtime;
    end

    // transfers
    integer    next_id = 1;
    integer    cycles_min [0:1];
    integer    cycles_max [0:1];
    integer    cycles_sum [0:1];
    integer    cycles_count [0:1];
    integer    transfers = 0;
    integer    outcome_count [0:3];
    bit        start_must_fail;

    function automatic [31:0] with_id(input [31:0] raw, input integer id);
        with_id = (raw & 32'hFF0000FF) | (id[15:0] << 8);
    endfunction

    task automatic edge_drive;
        @(posedge pclk);
        #(DRIVE);
    endtask

    // One APB transfer from the current drive point. With access_first the
    // setup phase is skipped, as for a master already in its access phase.
    task automatic apb_transfer(input bit write, input [19:0] address, input [31:0] data, input bit access_first,
                                output integer outcome, output reg [31:0] rdata, output real start, output real finish);
        integer cycles;
        integer resets;
        integer kind;
        resets = apb_resets;
        start = $realtime;
        start_must_fail = !rst_core_n || (core_release_time > core_assert_time && start < core_release_time + 10.0 * CORE_PERIOD);
        psel = 1'b1;
        penable = access_first;
        paddr = address;
        pwrite = write;
        pwdata = data;
        issued[data[23:8]] = 1'b1;
        issued_address[data[23:8]] = address;
        issued_write[data[23:8]] = write;
        issued_data[data[23:8]] = data;
        outcome = HANG;
        rdata = 32'd0;
        if (!access_first) begin
            edge_drive;
            if (apb_resets == resets) penable = 1'b1;
        end
        cycles = 0;
        while (outcome == HANG && cycles < TIMEOUT) begin
            if (apb_resets != resets) begin
                outcome = CUT;
            end else if (pready) begin
                outcome = pslverr ? ERROR : OK;
                rdata = prdata;
                if (outcome == OK) begin
                    kind = write && address == 20'h00110;
                    cycles_min[kind] = cycles + 2 < cycles_min[kind] ? cycles + 2 : cycles_min[kind];
                    cycles_max[kind] = cycles + 2 > cycles_max[kind] ? cycles + 2 : cycles_max[kind];
                    cycles_sum[kind] = cycles_sum[kind] + cycles + 2;
                    cycles_count[kind] = cycles_count[kind] + 1;
                end
                edge_drive;
                psel = 1'b0;
                penable = 1'b0;
            end else begin
                edge_drive;
                cycles = cycles + 1;
            end
        end
        finish = $realtime;
        if (outcome == HANG) begin
            psel = 1'b0;
            penable = 1'b0;
        end
        transfers = transfers + 1;
        outcome_count[outcome] = outcome_count[outcome] + 1;
    endtask

    // judgement of one transfer against the core record
    task automatic judge(input integer id, input integer outcome, input bit write, input [31:0] rdata,
                         input real start, input real finish, input bit core_refuses, input string text);
        bit disturbed;
        bit must_fail;
        disturbed = core_assert_time >= start - 70.0 || core_release_time >= start - 70.0 || !rst_core_n;
        must_fail = start_must_fail;
        check(outcome != HANG, $sformatf("%s: transfer %0d ends", text, id));
        if (outcome == OK) begin
            check(seen[id] == 1 && core_done[id] && !core_error[id], $sformatf("%s: transfer %0d done once by the core", text, id));
            check(write || rdata === core_rdata[id], $sformatf("%s: transfer %0d read data crossed intact", text, id));
        end
        if (outcome == ERROR) begin
            if (seen[id] != 0 && !(core_done[id] && core_error[id])) begin
                check(core_assert_time >= start && core_assert_time <= finish && take_time[id] <= core_rst_time,
                      $sformatf("%s: transfer %0d with an error was taken only before the core reset (start %0.3f take %0.3f reset %0.3f/%0.3f finish %0.3f done %b error %b)", text, id, start, take_time[id], core_assert_time, core_rst_time, finish, core_done[id], core_error[id]));
            end
            if (seen[id] == 0) begin
                check(not_ready_time >= start - 20.0, $sformatf("%s: transfer %0d refused only near a core reset", text, id));
            end
        end
        if (must_fail) begin
            check(outcome == ERROR && seen[id] == 0, $sformatf("%s: transfer %0d during or just after a core reset ends with an error", text, id));
        end
        if (!disturbed && outcome != CUT) begin
            if (core_refuses) begin
                check(outcome == ERROR && seen[id] == 1 && core_error[id], $sformatf("%s: transfer %0d refused by the registers", text, id));
            end else begin
                check(outcome == OK, $sformatf("%s: transfer %0d completes while the core runs", text, id));
            end
        end
    endtask

    // register model for undisturbed traffic
    reg [31:0]  model_stage [0:3];
    reg [31:0]  model_ctrl [0:RULES-1];
    reg [31:0]  model_count [0:RULES-1];
    reg [127:0] model_entry [0:RULES*256-1];
    reg [63:0]  model_template [0:255];
    bit         model_entry_known [0:RULES*256-1];
    bit         model_template_known [0:255];
    reg [127:0] model_readback;
    bit         model_readback_known = 1'b0;
    reg [31:0]  model_command = 32'd0;

    // one transfer with the model: kind picks the register
    task automatic modelled_transfer(input integer kind, input bit strict);
        integer    id;
        integer    outcome;
        integer    rule;
        integer    word;
        bit        write;
        bit        refuse;
        bit        check_value;
        reg [19:0] address;
        reg [31:0] data;
        reg [31:0] expected;
        reg [31:0] rdata;
        reg [4:0]  target;
        reg [7:0]  slot;
        real       start;
        real       finish;
        id = next_id;
        next_id = next_id + 1;
        write = $urandom_range(1, 0);
        refuse = 1'b0;
        check_value = 1'b0;
        expected = 32'd0;
        data = with_id($urandom, id);
        rule = $urandom_range(RULES - 1, 0);
        word = $urandom_range(3, 0);
        case (kind)
            0: begin
                address = 20'h00000;
                write = 1'b0;
                check_value = 1'b1;
                expected = {24'h4A4C01, 8'(RULES)};
            end
            1: begin
                address = 20'h00100 + 4 * word;
                check_value = !write;
                expected = model_stage[word];
            end
            2: begin
                address = 20'h01000 + 20'h20 * rule;
                check_value = !write;
                expected = model_ctrl[rule];
            end
            3: begin
                address = 20'h01004 + 20'h20 * rule;
                check_value = !write;
                expected = model_count[rule];
            end
            4: begin
                address = 20'h01000 + 20'h20 * $urandom_range(31, RULES) + 4 * $urandom_range(3, 0);
                refuse = 1'b1;
            end
            5: begin
                address = 20'h00030 + 4 * $urandom_range(50, 0);
                refuse = 1'b1;
            end
            6: begin
                target = $urandom_range(3, 0) == 0 ? 5'd31 : rule;
                slot = $urandom_range(255, 0);
                write = 1'b1;
                data = with_id({$urandom_range(1, 0) == 1, 2'b00, target, 16'd0, slot}, id);
            end
            7: begin
                address = 20'h00120 + 4 * word;
                write = 1'b0;
                check_value = model_readback_known;
                expected = model_readback[32*word +: 32];
            end
            8: begin
                target = $urandom_range(30, RULES);
                write = 1'b1;
                data = with_id({1'b1, 2'b00, target, 16'd0, 8'd0}, id);
                refuse = 1'b1;
            end
            default: begin
                address = 20'h00110;
                write = 1'b0;
                check_value = 1'b1;
                expected = model_command;
            end
        endcase
        if (kind == 6 || kind == 8) address = 20'h00110;
        apb_transfer(write, address, data, 1'b0, outcome, rdata, start, finish);
        judge(id, outcome, write, rdata, start, finish, refuse, "traffic");
        if (strict && check_value && outcome == OK) begin
            check(rdata === expected, $sformatf("traffic: read %05h = %08h, expected %08h", address, rdata, expected));
        end
        if (outcome == OK && write) begin
            case (kind)
                1: model_stage[word] = data;
                2: model_ctrl[rule] = data & 32'h0F1F3F1F;
                3: model_count[rule] = data & 32'h0007FFFF;
                6: begin
                    model_command = data & 32'h9F0000FF;
                    if (data[31]) begin
                        if (target == 31) begin
                            model_template[slot] = {model_stage[1], model_stage[0]};
                            model_template_known[slot] = 1'b1;
                        end else begin
                            model_entry[rule*256 + slot] = {model_stage[3], model_stage[2], model_stage[1], model_stage[0]};
                            model_entry_known[rule*256 + slot] = 1'b1;
                        end
                    end else begin
                        if (target == 31) begin
                            model_readback = {64'd0, model_template[slot]};
                            model_readback_known = model_template_known[slot];
                        end else begin
                            model_readback = model_entry[rule*256 + slot];
                            model_readback_known = model_entry_known[rule*256 + slot];
                        end
                    end
                end
                default: begin
                end
            endcase
        end
    endtask

    task automatic wait_quiet;
        integer cycles;
        cycles = 0;
        while (!(rst_core_n && preset_n && !apb_rst && core_ready && u_bridge.core_ready_seen && !u_bridge.request && !u_bridge.acknowledge_seen && !u_bridge.busy) && cycles < 2000) begin
            edge_drive;
            cycles = cycles + 1;
        end
        check(cycles < 2000, "the bridge returns to idle");
        repeat ($urandom_range(3, 1)) edge_drive;
    endtask

    // bridge step at the moment of a reset
    integer step_hits [0:3][0:2][0:STEPS-1];

    function automatic integer bridge_step;
        if (u_bridge.ready_out) bridge_step = 6;
        else if (u_bridge.transfer && u_bridge.issued && u_bridge.acknowledge_seen) bridge_step = 5;
        else if (u_bridge.transfer && u_bridge.issued && u_bridge.acknowledge) bridge_step = 4;
        else if (u_bridge.transfer && u_bridge.issued && u_bridge.busy) bridge_step = 3;
        else if (u_bridge.transfer && u_bridge.issued) bridge_step = 2;
        else if (u_bridge.transfer) bridge_step = 1;
        else if (psel && !u_bridge.transfer) bridge_step = 0;
        else if (u_bridge.request || u_bridge.acknowledge_seen || u_bridge.acknowledge) bridge_step = 7;
        else bridge_step = 8;
    endfunction

    // reset of one kind at an offset into a transfer, then the first access
    integer cut_ids [0:4095];
    integer cut_count = 0;

    task automatic reset_scenario(input integer kind, input integer operation, input real offset, input integer variant);
        integer    id;
        integer    outcome;
        integer    follow_id;
        integer    follow_outcome;
        integer    step;
        integer    word;
        reg [19:0] address;
        reg [31:0] data;
        reg [31:0] rdata;
        reg [31:0] follow_data;
        bit        write;
        real       start;
        real       finish;
        real       follow_start;
        real       follow_finish;
        real       length;
        wait_quiet;
        id = next_id;
        next_id = next_id + 1;
        word = $urandom_range(3, 0);
        write = operation != 0;
        address = operation == 2 ? 20'h00110 : 20'h00100 + 4 * word;
        data = operation == 2 ? with_id({1'b1, 2'b00, 5'd3, 16'd0, 8'(id)}, id) : with_id($urandom, id);
        length = kind == 0 ? 12.0 : (kind == 2 ? 9.0 : 1.0);
        fork
            begin
                apb_transfer(write, address, data, 1'b0, outcome, rdata, start, finish);
            end
            begin
                #(offset + 2.0);
                step = bridge_step();
                step_hits[kind][operation][step] = step_hits[kind][operation][step] + 1;
                if (kind <= 1) begin
                    rst_core_n = 1'b0;
                    #(length);
                    rst_core_n = 1'b1;
                end else begin
                    // the master drops its bus as its own reset arrives
                    preset_n = 1'b0;
                    psel = 1'b0;
                    penable = 1'b0;
                    paddr = $urandom;
                    pwrite = $urandom;
                    pwdata = $urandom;
                    #(length);
                    preset_n = 1'b1;
                end
            end
        join
        if (outcome == CUT) begin
            cut_ids[cut_count % 4096] = id;
            cut_count = cut_count + 1;
        end else begin
            judge(id, outcome, write, rdata, start, finish, 1'b0, $sformatf("reset %0d operation %0d offset %0.2f", kind, operation, offset));
        end

        // first access after the reset
        follow_id = next_id;
        next_id = next_id + 1;
        follow_data = with_id($urandom, follow_id);
        edge_drive;
        if (kind >= 2) begin
            // variant 0 starts in the first cycle after the reset, variant 1
            // has its setup phase in the last reset cycle, and variant 2 is
            // in its access phase from the first edge after preset_n rises
            if (variant == 2) begin
                apb_transfer(1'b1, 20'h00100 + 4 * word, follow_data, 1'b1, follow_outcome, rdata, follow_start, follow_finish);
            end else begin
                while (pclk_edges - release_edge < release_latency - 1 + (variant == 0 ? 1 : 0)) edge_drive;
                check(apb_rst == (variant == 1), $sformatf("variant %0d placed against the end of the APB reset", variant));
                apb_transfer(1'b1, 20'h00100 + 4 * word, follow_data, 1'b0, follow_outcome, rdata, follow_start, follow_finish);
            end
            check(follow_outcome == OK, $sformatf("first access after the APB reset (variant %0d, offset %0.2f) completes", variant, offset));
            judge(follow_id, follow_outcome, 1'b1, rdata, follow_start, follow_finish, 1'b0, "first access after the APB reset");
        end else begin
            // first pclk cycle after the release, while the flag is set
            apb_transfer(1'b1, 20'h00100 + 4 * word, follow_data, 1'b0, follow_outcome, rdata, follow_start, follow_finish);
            judge(follow_id, follow_outcome, 1'b1, rdata, follow_start, follow_finish, 1'b0, "first access after the core reset");
            follow_id = next_id;
            next_id = next_id + 1;
            follow_data = with_id($urandom, follow_id);

            // first pclk cycle in which the bridge sees the flag clear
            edge_drive;
            while (!u_bridge.core_ready_seen) edge_drive;
            apb_transfer(1'b1, 20'h00100 + 4 * word, follow_data, 1'b0, follow_outcome, rdata, follow_start, follow_finish);
            check(follow_outcome == OK, $sformatf("first access after the flag clears (offset %0.2f) completes", offset));
            judge(follow_id, follow_outcome, 1'b1, rdata, follow_start, follow_finish, 1'b0, "first access after the flag clears");
        end

        // read the staging word back
        if (follow_outcome == OK) begin
            id = next_id;
            next_id = next_id + 1;
            edge_drive;
            apb_transfer(1'b0, 20'h00100 + 4 * word, with_id(32'd0, id), 1'b0, outcome, rdata, start, finish);
            check(outcome == OK && rdata === follow_data, $sformatf("staging word written after reset %0d reads back", kind));
            model_stage[word] = follow_data;
        end

        // a cut transfer that reached the core is finished there
        wait_quiet;
        if (cut_count > 0) begin
            id = cut_ids[(cut_count - 1) % 4096];
            if (seen[id] != 0) begin
                check(core_done[id], $sformatf("transfer %0d cut by the APB reset is completed by the core", id));
            end
        end
    endtask

    // test sequence
    integer kind;
    integer operation;
    integer point;
    integer word;
    integer rule;
    integer outcome;
    reg [31:0] rdata;
    real start;
    real finish;

    initial begin
        for (kind = 0; kind < 2; kind = kind + 1) begin
            cycles_min[kind] = 1000000;
            cycles_max[kind] = 0;
            cycles_sum[kind] = 0;
            cycles_count[kind] = 0;
        end
        for (kind = 0; kind < 4; kind = kind + 1) begin
            outcome_count[kind] = 0;
            for (operation = 0; operation < 3; operation = operation + 1) begin
                for (point = 0; point < STEPS; point = point + 1) begin
                    step_hits[kind][operation][point] = 0;
                end
            end
        end

        // power-up with both resets
        #(23.1);
        preset_n = 1'b1;
        #(7.7);
        rst_core_n = 1'b1;

        // transfer in the first pclk cycle after power-up reset: error while the flag is set
        while (apb_rst) edge_drive;
        release_latency = pclk_edges - release_edge;
        $display("the APB reset ends %0d pclk edges after preset_n rises", release_latency);
        check(!$isunknown({pready, pslverr, request_valid, core_ready}), "control outputs known after reset");
        apb_transfer(1'b0, 20'h00000, with_id(32'd0, next_id), 1'b0, outcome, rdata, start, finish);
        check(outcome == ERROR && seen[next_id] == 0, "transfer while the core-in-reset flag is set ends with an error");
        next_id = next_id + 1;

        // known starting contents
        wait_quiet;
        for (word = 0; word < 4; word = word + 1) begin
            model_stage[word] = with_id($urandom, next_id);
            apb_transfer(1'b1, 20'h00100 + 4 * word, model_stage[word], 1'b0, outcome, rdata, start, finish);
            judge(next_id, outcome, 1'b1, rdata, start, finish, 1'b0, "staging preload");
            next_id = next_id + 1;
        end
        for (rule = 0; rule < RULES; rule = rule + 1) begin
            model_ctrl[rule] = 32'd0;
            model_count[rule] = 32'd0;
        end
        for (index = 0; index < RULES * 256; index = index + 1) model_entry_known[index] = 1'b0;
        for (index = 0; index < 256; index = index + 1) model_template_known[index] = 1'b0;

        // random traffic without resets, back to back and with gaps
        for (point = 0; point < 1500; point = point + 1) begin
            modelled_transfer($urandom_range(9, 0), 1'b1);
            repeat ($urandom_range(2, 0)) edge_drive;
        end
        $display("traffic: %0d transfers, %0d ok, %0d error", transfers, outcome_count[OK], outcome_count[ERROR]);

        // each reset alone at every step of a read, a write and an entry command
        for (kind = 0; kind < 4; kind = kind + 1) begin
            if (kind == 2) begin
                // configuration that the APB resets must keep
                wait_quiet;
                for (rule = 0; rule < RULES; rule = rule + 1) begin
                    model_ctrl[rule] = with_id($urandom, next_id);
                    apb_transfer(1'b1, 20'h01000 + 20'h20 * rule, model_ctrl[rule], 1'b0, outcome, rdata, start, finish);
                    judge(next_id, outcome, 1'b1, rdata, start, finish, 1'b0, "rule setting");
                    model_ctrl[rule] = model_ctrl[rule] & 32'h0F1F3F1F;
                    next_id = next_id + 1;
                end
            end
            for (operation = 0; operation < 3; operation = operation + 1) begin
                for (point = 0; point < SWEEP_POINTS; point = point + 1) begin
                    reset_scenario(kind, operation, point * 0.61, point % 3);
                end
            end
        end

        // the rule settings survived the APB resets
        wait_quiet;
        for (rule = 0; rule < RULES; rule = rule + 1) begin
            apb_transfer(1'b0, 20'h01000 + 20'h20 * rule, with_id(32'd0, next_id), 1'b0, outcome, rdata, start, finish);
            check(outcome == OK && rdata === model_ctrl[rule], $sformatf("RULE_CTRL of rule %0d kept through the APB resets", rule));
            next_id = next_id + 1;
            edge_drive;
        end

        // a last core reset gives known contents again
        wait_quiet;
        rst_core_n = 1'b0;
        #(5.3);
        rst_core_n = 1'b1;
        wait_quiet;
        for (word = 0; word < 4; word = word + 1) begin
            model_stage[word] = with_id($urandom, next_id);
            apb_transfer(1'b1, 20'h00100 + 4 * word, model_stage[word], 1'b0, outcome, rdata, start, finish);
            judge(next_id, outcome, 1'b1, rdata, start, finish, 1'b0, "staging reload");
            next_id = next_id + 1;
        end
        for (rule = 0; rule < RULES; rule = rule + 1) begin
            model_ctrl[rule] = 32'd0;
            model_count[rule] = 32'd0;
        end
        model_command = 32'd0;
        model_readback_known = 1'b0;
        for (index = 0; index < RULES * 256; index = index + 1) model_entry_known[index] = 1'b0;
        for (index = 0; index < 256; index = index + 1) model_template_known[index] = 1'b0;
        for (point = 0; point < 300; point = point + 1) begin
            modelled_transfer($urandom_range(9, 0), 1'b1);
        end

        // report
        $display("steps hit by each reset (kind: 0 core, 1 core 1 ns, 2 apb, 3 apb 1 ns; columns are steps 0 to 8)");
        for (kind = 0; kind < 4; kind = kind + 1) begin
            for (operation = 0; operation < 3; operation = operation + 1) begin
                $display("  reset %0d operation %0d: %4d %4d %4d %4d %4d %4d %4d %4d %4d", kind, operation,
                         step_hits[kind][operation][0], step_hits[kind][operation][1], step_hits[kind][operation][2],
                         step_hits[kind][operation][3], step_hits[kind][operation][4], step_hits[kind][operation][5],
                         step_hits[kind][operation][6], step_hits[kind][operation][7], step_hits[kind][operation][8]);
                for (point = 0; point < STEPS; point = point + 1) begin
                    check(step_hits[kind][operation][point] > 0, $sformatf("reset %0d hit step %0d of operation %0d", kind, point, operation));
                end
            end
        end
        check(responder.errors == 0, "responder saw no protocol error");
        check(replays == 0, "no transfer reached the core twice");
        $display("transfers: %0d, ok %0d, error %0d, cut %0d, hung %0d", transfers, outcome_count[OK], outcome_count[ERROR], outcome_count[CUT], outcome_count[HANG]);
        $display("pclk cycles from setup to the end of a transfer: registers %0d to %0d, mean %0.1f; entry commands %0d to %0d, mean %0.1f",
                 cycles_min[0], cycles_max[0], 1.0 * cycles_sum[0] / cycles_count[0], cycles_min[1], cycles_max[1], 1.0 * cycles_sum[1] / cycles_count[1]);
        $display("jam_apb_tb: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "jam_apb_tb failed");
        end
        $finish;
    end

    initial begin
        #5000000;
        $display("jam_apb_tb: %0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "jam_apb_tb timed out");
    end

endmodule
