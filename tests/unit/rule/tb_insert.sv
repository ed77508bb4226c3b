`timescale 1ps/1ps

module tb_insert;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #444 clk = ~clk;

    logic        in_valid = 1'b0;
    logic [31:0] in_data = 32'd0;
    logic [6:0]  in_tag = 7'd0;
    logic [1:0]  in_op = 2'd0;
    logic [7:0]  in_start = 8'd0;
    logic [2:0]  in_length = 3'd0;
    logic        in_recompute = 1'b0;
    logic [6:0]  fifo_level = 7'd8;
    logic        template_request = 1'b0;
    logic        template_write = 1'b0;
    logic [7:0]  template_address = 8'd0;
    logic [63:0] template_wdata = 64'd0;
    wire         template_done;
    wire         template_rvalid;
    wire [31:0]  template_rdata;
    wire         out_valid;
    wire [31:0]  out_data;
    wire [7:0]   out_tag;
    wire         busy;
    wire         refused;

    jam_insert dut (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (1'b0),
        .in_valid         (in_valid),
        .in_data          (in_data),
        .in_tag           (in_tag),
        .in_op            (in_op),
        .in_start         (in_start),
        .in_length        (in_length),
        .in_recompute     (in_recompute),
        .fifo_level       (fifo_level),
        .template_request (template_request),
        .template_write   (template_write),
        .template_address (template_address),
        .template_wdata   (template_wdata),
        .template_done    (template_done),
        .template_rvalid  (template_rvalid),
        .template_rdata   (template_rdata),
        .out_valid        (out_valid),
        .out_data         (out_data),
        .out_tag          (out_tag),
        .busy             (busy),
        .refused          (refused)
    );

    insert_checker model (
        .clk              (clk),
        .rst              (rst),
        .in_valid         (in_valid),
        .in_data          (in_data),
        .in_tag           (in_tag),
        .in_op            (in_op),
        .in_start         (in_start),
        .in_length        (in_length),
        .in_recompute     (in_recompute),
        .fifo_level       (fifo_level),
        .template_request (template_request),
        .template_write   (template_write),
        .template_address (template_address),
        .template_wdata   (template_wdata),
        .template_done    (template_done),
        .out_valid        (out_valid),
        .out_data         (out_data),
        .out_tag          (out_tag),
        .busy             (busy),
        .refused          (refused)
    );

    int errors = 0;

    // inputs change just after the edge, so no process started by the edge sees them early
    task automatic step();
        @(posedge clk);
        #10;
    endtask
    int unsigned random_state = 32'h1234_5678;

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

    // several draws in one expression come in an order of the simulator's choosing, so each has its own statement
    function automatic logic [63:0] random_template();
        logic [63:0] entry;
        entry[31:0] = next_random();
        entry[63:32] = {31'd0, 1'(pick(2))};
        return entry;
    endfunction

    logic [63:0] side_template;
    logic [7:0]  side_address;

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

    // stimulus items
    typedef struct packed {
        logic [31:0] data;
        logic [6:0]  tag;
        logic [1:0]  op;
        logic [7:0]  start;
        logic [2:0]  length;
        logic        recompute;
    } item_t;

    item_t items [$];

    logic in_frame_now = 1'b0;
    int   frame_left = 0;
    logic crc_sent_now = 1'b0;

    localparam [31:0] IDLE = 32'h4A4A4ABC;
    localparam [31:0] SOF = 32'h36B557BC;
    localparam [31:0] EOF = 32'hD5D5B5BC;
    localparam [31:0] HOLD = 32'h95AAD5BC;

    // next dword of a plain frame stream: SOF, data, CRC, a primitive, EOF, fill
    function automatic item_t next_word();
        item_t item;
        item = '0;
        if (!in_frame_now) begin
            if (pick(4) == 0) begin
                item.data = IDLE;
                item.tag = 7'b0010000;
            end else if (pick(8) == 0) begin
                item.data = next_random();
                item.tag = 7'b0000001;
            end else begin
                item.data = SOF;
                item.tag = 7'b0000100;
                in_frame_now = 1'b1;
                frame_left = 2 + pick(14);
                crc_sent_now = 1'b0;
            end
        end else if (frame_left > 1) begin
            if (pick(10) == 0) begin
                item.data = HOLD;
                item.tag = 7'b0000010;
            end else begin
                item.data = next_random();
                item.tag = 7'b0000011;
                frame_left--;
            end
        end else if (frame_left == 1) begin
            item.data = next_random();
            item.tag = 7'b0100011;
            frame_left = 0;
            crc_sent_now = 1'b1;
        end else if (pick(3) == 0) begin
            item.data = HOLD;
            item.tag = 7'b0000010;
        end else begin
            item.data = EOF;
            item.tag = 7'b0001010;
            in_frame_now = 1'b0;
        end
        return item;
    endfunction

    // the stream carries 8 dwords, then 7 empty cycles
    task automatic run_stream();
        int phase;
        item_t item;
        phase = 0;
        while (items.size() != 0) begin
            step();
            if (phase < 8) begin
                item = items.pop_front();
                in_valid = 1'b1;
                in_data = item.data;
                in_tag = item.tag;
                in_op = item.op;
                in_start = item.start;
                in_length = item.length;
                in_recompute = item.recompute;
            end else begin
                in_valid = 1'b0;
                in_op = 2'd0;
            end
            phase = (phase == 14) ? 0 : phase + 1;
        end
        step();
        in_valid = 1'b0;
        in_op = 2'd0;
    endtask

    task automatic drain();
        int count;
        count = 0;
        while ((busy !== 1'b0 || model.pending() != 0) && count < 200) begin
            step();
            count++;
        end
        repeat (3) step();
    endtask

    logic [63:0] template_copy [0:255];

    logic bus_taken = 1'b0;

    task automatic template_access(input logic write, input logic [7:0] address, input logic [63:0] data);
        int wait_cycles;
        logic [31:0] beat [0:1];
        int beats;
        while (bus_taken) step();
        bus_taken = 1'b1;
        step();
        template_wdata = data;
        step();
        template_request = 1'b1;
        template_write = write;
        template_address = address;
        step();
        template_request = 1'b0;
        wait_cycles = 0;
        while (template_done !== 1'b1) begin
            step();
            wait_cycles++;
        end
        if (wait_cycles > 9) begin
            errors++;
            $display("template access took %0d cycles", wait_cycles);
        end
        if (write) begin
            template_copy[address] = data;
        end else begin
            beats = 0;
            while (beats < 2) begin
                step();
                if (template_rvalid === 1'b1) begin
                    beat[beats] = template_rdata;
                    beats++;
                end
            end
            if ({beat[1], beat[0]} !== template_copy[address]) begin
                errors++;
                $display("template %0d read %h, expected %h", address, {beat[1], beat[0]}, template_copy[address]);
            end
        end
        step();
        template_wdata[31:0] = noise();
        template_wdata[63:32] = noise();
        bus_taken = 1'b0;
    endtask

    // template accesses beside the stream
    task automatic access_during_stream(input int count);
        repeat (count) begin
            repeat (pick(30)) step();
            if (pick(2) == 0) begin
                side_address = pick(256);
                side_template = random_template();
                template_access(1'b1, side_address, side_template);
            end else begin
                template_access(1'b0, pick(256), 64'd0);
            end
        end
    endtask

    function automatic void add_plain(input int count);
        repeat (count) items.push_back(next_word());
    endfunction

    // each phase ends drained, so its refusals are its own
    task automatic phase_runs();
        item_t item;
        for (int length = 1; length <= 8; length++) begin
            for (int position = 0; position < 8; position++) begin
                add_plain(position);
                item = next_word();
                item.op = 2'd2;
                item.start = pick(256);
                item.length = length - 1;
                items.push_back(item);
                add_plain(40 - position);
            end
        end
        run_stream();
        drain();
    endtask

    task automatic phase_skid();
        item_t item;
        int refused_before;
        int accepted_before;
        refused_before = model.refusals;
        accepted_before = model.accepted;
        repeat (14 * 8) begin
            item = next_word();
            item.op = 2'd2;
            item.start = pick(256);
            item.length = 3'd7;
            items.push_back(item);
        end
        run_stream();
        drain();
        $display("skid: %0d inserts accepted, %0d refused, at most %0d waiting", model.accepted - accepted_before, model.refusals - refused_before, model.max_skid);
        if (model.max_skid != 8) begin
            errors++;
            $display("the skid buffer never filled");
        end
        if (model.refusals - refused_before == 0) begin
            errors++;
            $display("no insert was refused as busy");
        end
    endtask

    task automatic phase_room();
        item_t item;
        for (int level = 40; level <= 50; level++) begin
            fifo_level = level;
            for (int length = 1; length <= 8; length++) begin
                item = next_word();
                item.op = 2'd2;
                item.start = pick(256);
                item.length = length - 1;
                items.push_back(item);
                add_plain(30);
            end
            run_stream();
            drain();
        end
        fifo_level = 7'd8;
    endtask

    // an edit asks for recomputation, then inserts land on the CRC dword, after it and on EOF
    task automatic phase_crc(input logic edit_recompute, input logic insert_recompute);
        item_t item;
        item = '0;
        item.data = SOF;
        item.tag = 7'b0000100;
        items.push_back(item);
        for (int index = 0; index < 6; index++) begin
            item = '0;
            item.data = next_random();
            item.tag = (index == 5) ? 7'b0100011 : 7'b0000011;
            if (index == 2) item.recompute = edit_recompute;
            if (index == 5) begin
                item.op = 2'd2;
                item.start = pick(256);
                item.length = pick(8);
                item.recompute = insert_recompute;
            end
            items.push_back(item);
        end
        repeat (20) begin
            item = '0;
            item.data = IDLE;
            item.tag = 7'b0010010;
            items.push_back(item);
        end
        item = '0;
        item.data = HOLD;
        item.tag = 7'b0000010;
        item.op = 2'd2;
        item.start = pick(256);
        item.length = 3'd1;
        item.recompute = insert_recompute;
        items.push_back(item);
        repeat (20) begin
            item = '0;
            item.data = IDLE;
            item.tag = 7'b0010010;
            items.push_back(item);
        end
        item = '0;
        item.data = EOF;
        item.tag = 7'b0001010;
        item.op = 2'd2;
        item.start = pick(256);
        item.length = 3'd0;
        item.recompute = insert_recompute;
        items.push_back(item);
        repeat (20) begin
            item = '0;
            item.data = IDLE;
            item.tag = 7'b0010000;
            items.push_back(item);
        end
        in_frame_now = 1'b0;
        run_stream();
        drain();
    endtask

    task automatic phase_random(input int count);
        item_t item;
        repeat (count) begin
            item = next_word();
            case (pick(12))
                0: begin
                    item.op = 2'd2;
                    item.start = pick(256);
                    item.length = pick(8);
                end
                1: item.op = 2'd1;
                default: item.op = 2'd0;
            endcase
            item.recompute = (pick(6) == 0);
            items.push_back(item);
        end
        fork
            run_stream();
            access_during_stream(count / 60);
        join
        drain();
    endtask

    task automatic phase_delete_while_busy();
        item_t item;
        item = next_word();
        item.op = 2'd2;
        item.start = 8'd250;
        item.length = 3'd7;
        items.push_back(item);
        repeat (12) begin
            item = next_word();
            item.op = (pick(2) == 0) ? 2'd1 : 2'd0;
            items.push_back(item);
        end
        add_plain(20);
        run_stream();
        drain();
    endtask

    int refused_count = 0;

    always @(posedge clk) begin
        if (refused === 1'b1) refused_count++;
    end

    initial begin
        int busy_before;
        int room_before;
        int crc_before;
        if ($value$plusargs("seed=%d", random_state)) random_state = random_state * 2654435761 + 1;

        repeat (6) step();
        rst = 1'b0;
        repeat (12) step();

        for (int address = 0; address < 256; address++) begin
            side_template = random_template();
            template_access(1'b1, address, side_template);
        end
        for (int address = 0; address < 256; address += 37) begin
            template_access(1'b0, address, 64'd0);
        end

        phase_runs();
        $display("runs: %0d of one, %0d of eight accepted", model.runs_of_one, model.runs_of_eight);
        phase_skid();
        room_before = model.refused_room;
        phase_room();
        $display("room: %0d refused", model.refused_room - room_before);
        crc_before = model.refused_crc;
        phase_crc(1'b1, 1'b0);
        phase_crc(1'b0, 1'b1);
        phase_crc(1'b0, 1'b0);
        phase_crc(1'b1, 1'b1);
        $display("crc: %0d refused", model.refused_crc - crc_before);
        phase_delete_while_busy();
        busy_before = model.refused_busy;
        phase_random(3000);
        $display("random: %0d refused as busy", model.refused_busy - busy_before);

        // a template write between the reads of a run
        fork
            phase_random(600);
            begin
                repeat (5) begin
                    wait (model.run_left != 0);
                    side_template[31:0] = side_random();
                    side_template[63:32] = {31'd0, 1'(side_random() % 2)};
                    template_access(1'b1, model.run_address + 8'd1, side_template);
                end
            end
        join

        drain();
        if (model.runs_of_one == 0 || model.runs_of_eight == 0) errors++;
        if (model.refused_room == 0 || model.refused_crc == 0 || model.refused_busy == 0) errors++;
        if (refused_count != model.refusals) begin
            errors++;
            $display("refused pulses %0d, refusals %0d", refused_count, model.refusals);
        end
        if (model.words_in + model.template_words != model.words_out) begin
            errors++;
            $display("%0d dwords and %0d template dwords in, %0d out", model.words_in, model.template_words, model.words_out);
        end
        $display("dwords %0d in, %0d template, %0d out, %0d deleted; %0d inserts, %0d accepted, %0d refused (busy %0d, room %0d, crc %0d)", model.words_in, model.template_words, model.words_out, model.deleted, model.requests, model.accepted, model.refusals, model.refused_busy, model.refused_room, model.refused_crc);
        errors += model.errors;
        if (errors == 0) begin
            $display("PASS tb_insert");
        end else begin
            $display("FAIL tb_insert: %0d errors", errors);
            $error("tb_insert failed");
        end
        $finish;
    end

endmodule
