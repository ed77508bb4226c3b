`timescale 1ns / 1ps

module tb_trigger;

    localparam RULES = 16;

    reg                clk = 1'b0;
    reg                rst = 1'b1;
    reg  [7:0]         trig_in = 8'd0;
    reg  [8*RULES-1:0] trig_request = {8*RULES{1'b0}};
    wire [7:0]         trig_sample;
    wire [7:0]         trig_out;

    jam_trigger #(
        .RULES (RULES)
    ) dut (
        .clk          (clk),
        .rst          (rst),
        .trig_in      (trig_in),
        .trig_sample  (trig_sample),
        .trig_request (trig_request),
        .trig_out     (trig_out)
    );

    always #0.5 clk = ~clk;

    // expected values from the port history, two edges deep
    reg [7:0] input_history [0:1];
    reg [7:0] request_history [0:1];
    reg [1:0] reset_history = 2'b11;
    reg [7:0] merged;
    integer   rule;
    integer   errors = 0;
    integer   checked = 0;
    integer   pulses = 0;

    integer edges_seen = 0;

    // the first edge only loads the reset
    always @(posedge clk) begin
        edges_seen = edges_seen + 1;
        if (edges_seen > 1 && trig_sample !== ((|reset_history) ? 8'd0 : input_history[0])) begin
            $display("error: trig_sample %h, expected %h", trig_sample, input_history[0]);
            errors = errors + 1;
        end
        if (edges_seen > 1 && trig_out !== ((|reset_history) ? 8'd0 : request_history[0])) begin
            $display("error: trig_out %h, expected %h", trig_out, request_history[0]);
            errors = errors + 1;
        end
        checked = checked + 1;
        pulses = pulses + (edges_seen > 1 && trig_out !== 8'd0);
        merged = 8'd0;
        for (rule = 0; rule < RULES; rule = rule + 1)
            merged = merged | trig_request[8*rule +: 8];
        input_history[0] <= input_history[1];
        input_history[1] <= trig_in;
        request_history[0] <= request_history[1];
        request_history[1] <= merged;
        reset_history <= {rst, reset_history[1]};
    end

    integer step;
    integer other_rule;
    reg [31:0] random_word;

    initial begin
        repeat (3) @(negedge clk);
        for (step = 0; step < 600; step = step + 1) begin
            random_word = $random;
            rst = (step >= 300 && step < 310);
            trig_in = random_word[7:0];
            trig_request = {8*RULES{1'b0}};
            if (random_word[8])
                trig_request[8 * (random_word[15:12]) +: 8] = random_word[23:16];
            other_rule = 3 + {30'd0, random_word[11:10]};
            if (random_word[9])
                trig_request[8 * other_rule +: 8] = random_word[31:24];
            @(negedge clk);
        end
        if (errors != 0)
            $fatal(1, "tb_trigger: %0d errors", errors);
        $display("tb_trigger: %0d cycles checked, %0d with an output pulse", checked, pulses);
        $display("1 passed, 0 failed");
        $finish;
    end

endmodule
