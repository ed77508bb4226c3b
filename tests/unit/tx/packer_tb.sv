`timescale 1ns / 1ps

module packer_tb;

    import tx_bench_pkg::*;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #0.444 clk = ~clk;

    reg          in_valid = 1'b0;
    reg  [31:0]  in_data = 32'd0;
    reg  [7:0]   in_tag = 8'd0;
    reg          decide = 1'b0;
    reg          hold = 1'b0;
    wire         take_valid;
    wire [3:0]   take_count;
    wire         out_valid;
    wire [259:0] out_data;

    jam_packer u_packer (
        .clk        (clk),
        .rst        (rst),
        .in_valid   (in_valid),
        .in_data    (in_data),
        .in_tag     (in_tag),
        .decide     (decide),
        .hold       (hold),
        .take_valid (take_valid),
        .take_count (take_count),
        .out_valid  (out_valid),
        .out_data   (out_data)
    );

    // model state: entry = {error, is_data, value}
    logic [33:0]  model_queue[$];
    int           now = 0;
    int           failures = 0;
    int           checks = 0;
    int           take_due[$];
    int           take_expected[$];
    int           codeword_due[$];
    logic [259:0] codeword_expected[$];
    int           kind_seen[string];

    function automatic logic [31:0] as_primitive(input logic [31:0] value);
        return {value[31:8], 8'hBC};
    endfunction

    // one packet from the queue, from position start on
    function automatic void model_packet(input int start, input bit held, output logic [129:0] packet, output int used, output string kind);
        int          ready;
        logic [31:0] slot[4];
        logic [2:0]  control;
        bit          error;
        bit          all_data;

        ready = held ? 0 : model_queue.size() - start;
        if (ready < 0)
            ready = 0;
        error = 1'b0;
        control = 3'd0;
        all_data = (ready >= 4);
        for (int i = 0; i < 4 && i < ready; i++)
            all_data = all_data & model_queue[start + i][32];

        if (all_data) begin
            kind = "data";
            used = 4;
            for (int i = 0; i < 4; i++) begin
                slot[i] = model_queue[start + i][31:0];
                error = error | model_queue[start + i][33];
            end
        end else if (ready > 0 && !model_queue[start][32]) begin
            kind = "primitive";
            used = (ready < 4) ? ready : 4;
            error = model_queue[start][33];
            for (int i = 1; i < 4; i++) begin
                if (i < used) begin
                    control[i - 1] = model_queue[start + i][32];
                    slot[i] = model_queue[start + i][32] ? model_queue[start + i][31:0] : as_primitive(model_queue[start + i][31:0]);
                    error = error | model_queue[start + i][33];
                end else begin
                    slot[i] = IDLE;
                end
            end
            slot[0] = {model_queue[start][31:8], 5'd0, control};
        end else begin
            kind = (ready == 0) ? "idle" : "idle first";
            used = (ready < 3) ? ready : 3;
            for (int i = 1; i < 4; i++) begin
                if (i - 1 < used) begin
                    control[i - 1] = model_queue[start + i - 1][32];
                    slot[i] = model_queue[start + i - 1][32] ? model_queue[start + i - 1][31:0] : as_primitive(model_queue[start + i - 1][31:0]);
                    error = error | model_queue[start + i - 1][33];
                end else begin
                    slot[i] = IDLE;
                end
            end
            slot[0] = {IDLE[31:8], 5'd0, control};
        end

        packet = {slot[3], slot[2], slot[1], slot[0], error ? 2'b00 : (kind == "data" ? 2'b10 : 2'b01)};
    endfunction

    function automatic void model_decide(input bit held, output logic [259:0] codeword, output int used);
        logic [129:0] packet_a;
        logic [129:0] packet_b;
        int           used_a;
        int           used_b;
        string        kind_a;
        string        kind_b;
        model_packet(0, held, packet_a, used_a, kind_a);
        model_packet(used_a, held, packet_b, used_b, kind_b);
        kind_seen[kind_a] = kind_seen.exists(kind_a) ? kind_seen[kind_a] + 1 : 1;
        kind_seen[kind_b] = kind_seen.exists(kind_b) ? kind_seen[kind_b] + 1 : 1;
        codeword = {packet_b, packet_a};
        used = used_a + used_b;
        for (int i = 0; i < used; i++)
            void'(model_queue.pop_front());
    endfunction

    task automatic fail(input string message);
        failures++;
        if (failures <= 20)
            $display("FAIL cycle %0d: %s", now, message);
    endtask

    // one cycle: the decision sees the queue before this cycle's push
    task automatic step(input bit push, input logic [33:0] entry, input bit do_decide, input bit held);
        logic [259:0] codeword;
        int           used;

        @(negedge clk);
        if (push && model_queue.size() >= 8)
            push = 1'b0;
        in_valid = push;
        in_data = entry[31:0];
        in_tag = {1'b0, entry[33], 5'd0, entry[32]};
        decide = do_decide;
        hold = held;
        if (do_decide) begin
            model_decide(held, codeword, used);
            take_due.push_back(now + 1);
            take_expected.push_back(used);
            codeword_due.push_back(now + 2);
            codeword_expected.push_back(codeword);
        end
        if (push)
            model_queue.push_back(entry);

        @(posedge clk);
        #0.1;
        now++;
        check_outputs();
    endtask

    task automatic check_outputs();
        if (take_due.size() > 0 && take_due[0] == now) begin
            checks++;
            if (!take_valid || take_count != take_expected[0])
                fail($sformatf("take %0d %0d, expected %0d", take_valid, take_count, take_expected[0]));
            void'(take_due.pop_front());
            void'(take_expected.pop_front());
        end else if (take_valid) begin
            fail("take without a decision");
        end
        if (codeword_due.size() > 0 && codeword_due[0] == now) begin
            checks++;
            if (!out_valid || out_data !== codeword_expected[0])
                fail($sformatf("codeword\n  got      %h\n  expected %h", out_data, codeword_expected[0]));
            void'(codeword_due.pop_front());
            void'(codeword_expected.pop_front());
        end else if (out_valid) begin
            fail("codeword without a decision");
        end
    endtask

    task automatic idle_cycles(input int cycles);
        for (int i = 0; i < cycles; i++)
            step(1'b0, 34'd0, 1'b0, 1'b0);
    endtask

    function automatic logic [33:0] random_entry(input bit is_data, input bit error);
        logic [31:0] value;
        value = $urandom;
        if (!is_data)
            value[7:0] = 8'hBC;
        return {error, is_data, value};
    endfunction

    task automatic drain();
        while (model_queue.size() > 0) begin
            step(1'b0, 34'd0, 1'b1, 1'b0);
            idle_cycles(2);
        end
    endtask

    // a hand-written case: D0 D1 P2 D3 D4 D5 D6 D7
    task automatic directed_case();
        logic [31:0]  value[8];
        logic [259:0] first;
        logic [259:0] second;
        for (int i = 0; i < 8; i++) begin
            value[i] = 32'h10000001 * (i + 1);
            step(1'b1, {1'b0, (i != 2), (i == 2) ? NAK : value[i]}, 1'b0, 1'b0);
        end
        first = {value[6], value[5], value[4], value[3], 2'b10,
                 NAK, value[1], value[0], 32'h4A4A4A03, 2'b01};
        second = {IDLE, IDLE, IDLE, 32'h4A4A4A00, 2'b01,
                  IDLE, IDLE, value[7], 32'h4A4A4A01, 2'b01};
        step(1'b0, 34'd0, 1'b1, 1'b0);
        idle_cycles(1);
        checks++;
        if (out_data !== first)
            fail("directed: idle-first then data packet");
        step(1'b0, 34'd0, 1'b1, 1'b0);
        idle_cycles(1);
        checks++;
        if (out_data !== second)
            fail("directed: short data, then idle packet");
        idle_cycles(2);
    endtask

    initial begin
        int types;
        int errors;
        int interval;
        int wait_count;

        repeat (4) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;

        // idle codewords from an empty ring
        for (int i = 0; i < 3; i++) begin
            step(1'b0, 34'd0, 1'b1, 1'b0);
            idle_cycles(1);
            checks++;
            if (out_data !== {IDLE, IDLE, IDLE, 32'h4A4A4A00, 2'b01, IDLE, IDLE, IDLE, 32'h4A4A4A00, 2'b01})
                fail("idle codeword");
        end

        directed_case();

        // every mix of types in up to 8 entries, without errors
        for (int count = 0; count <= 8; count++) begin
            for (types = 0; types < (1 << count); types++) begin
                drain();
                for (int i = 0; i < count; i++)
                    step(1'b1, random_entry(types[i], 1'b0), 1'b0, 1'b0);
                step(1'b0, 34'd0, 1'b1, 1'b0);
                idle_cycles(2);
            end
        end

        // every mix of types and error tags in up to 4 entries
        for (int count = 1; count <= 4; count++) begin
            for (types = 0; types < (1 << count); types++) begin
                for (errors = 0; errors < (1 << count); errors++) begin
                    drain();
                    for (int i = 0; i < count; i++)
                        step(1'b1, random_entry(types[i], errors[i]), 1'b0, 1'b0);
                    step(1'b0, 34'd0, 1'b1, 1'b0);
                    idle_cycles(2);
                end
            end
        end

        // held decisions take nothing
        drain();
        for (int i = 0; i < 6; i++)
            step(1'b1, random_entry(1'b1, 1'b0), 1'b0, 1'b0);
        step(1'b0, 34'd0, 1'b1, 1'b1);
        step(1'b0, 34'd0, 1'b1, 1'b0);
        idle_cycles(3);

        // random traffic, decisions back to back and apart
        wait_count = 0;
        interval = 15;
        for (int i = 0; i < 40000; i++) begin
            bit push;
            bit do_decide;
            push = ($urandom % 10) < 7;
            do_decide = (wait_count >= interval);
            if (do_decide) begin
                wait_count = 0;
                case ($urandom % 4)
                    0: interval = 0;
                    1: interval = 1 + $urandom % 6;
                    default: interval = 14;
                endcase
            end else begin
                wait_count++;
            end
            step(push, random_entry(($urandom % 10) < 6, ($urandom % 20) == 0), do_decide, ($urandom % 20) == 0);
        end
        idle_cycles(4);

        foreach (kind_seen[kind])
            $display("packets %s: %0d", kind, kind_seen[kind]);
        if (take_due.size() != 0 || codeword_due.size() != 0)
            fail("outputs missing at the end");
        $display("packer: %0d checks, %0d failures", checks, failures);
        if (failures == 0)
            $display("1 passed, 0 failed");
        else
            $display("0 passed, 1 failed");
        if (failures != 0)
            $error("packer bench failed");
        $finish;
    end

endmodule
