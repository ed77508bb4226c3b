`timescale 1ns / 1ps

module tb_wrappers;

    reg clk = 1'b0;
    reg clock_running = 1'b1;

    always #0.5 if (clock_running) clk = ~clk;

    integer errors = 0;

    // reset synchronizer
    reg  rst_n = 1'b0;
    reg  test_mode = 1'b0;
    wire rst;

    jam_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst       (rst)
    );

    // two-flop synchronizer
    reg  [2:0] sync_input = 3'd0;
    wire [2:0] sync_output;

    jam_sync #(
        .WIDTH (3)
    ) u_sync (
        .clk (clk),
        .rst (rst),
        .d   (sync_input),
        .q   (sync_output)
    );

    // clock gate
    reg  enable = 1'b0;
    reg  test_enable = 1'b0;
    wire gated_clk;

    jam_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (test_enable),
        .gated_clk   (gated_clk)
    );

    integer gated_edges = 0;
    always @(posedge gated_clk)
        gated_edges = gated_edges + 1;

    task expect_reset;
        input value;
        input [8*40-1:0] where;
        begin
            if (rst !== value) begin
                $display("error: rst %b %0s", rst, where);
                errors = errors + 1;
            end
        end
    endtask

    integer edges;
    reg [31:0] random_word;
    reg [2:0] sync_history [0:1];

    initial begin
        // release: rst stays high for the two synchronizer and two tree stages
        repeat (4) @(posedge clk);
        #0.2;
        expect_reset(1'b1, "in reset");
        rst_n = 1'b1;
        for (edges = 1; edges <= 4; edges = edges + 1) begin
            @(posedge clk);
            #0.1;
            expect_reset(edges == 4 ? 1'b0 : 1'b1, "during release");
        end

        // assertion reaches the synchronizer without a clock
        clock_running = 1'b0;
        #2.3;
        rst_n = 1'b0;
        #0.1;
        if (u_reset_sync.second_stage !== 1'b0) begin
            $display("error: synchronizer not cleared while the clock is stopped");
            errors = errors + 1;
        end
        expect_reset(1'b0, "before the tree has clocked");
        clock_running = 1'b1;
        repeat (2) @(posedge clk);
        #0.1;
        expect_reset(1'b1, "two edges after assertion");
        rst_n = 1'b1;
        repeat (5) @(posedge clk);
        #0.1;
        expect_reset(1'b0, "after release");

        // test mode follows the port at once
        test_mode = 1'b1;
        #0.1;
        expect_reset(1'b0, "in test mode, port high");
        rst_n = 1'b0;
        #0.1;
        expect_reset(1'b1, "in test mode, port low");
        rst_n = 1'b1;
        #0.1;
        expect_reset(1'b0, "in test mode, port released");
        test_mode = 1'b0;
        repeat (6) @(posedge clk);

        // synchronizer: two edges of delay
        for (edges = 0; edges < 40; edges = edges + 1) begin
            @(negedge clk);
            sync_history[1] = sync_history[0];
            sync_history[0] = sync_input;
            if (edges >= 2 && sync_output !== sync_history[1]) begin
                $display("error: sync output %b, expected %b", sync_output, sync_history[1]);
                errors = errors + 1;
            end
            random_word = $random;
            sync_input = random_word[2:0];
        end

        // clock gate: enable is taken while the clock is low
        @(negedge clk);
        gated_edges = 0;
        repeat (5) @(negedge clk);
        if (gated_edges != 0) begin
            $display("error: gated clock ran while disabled");
            errors = errors + 1;
        end
        enable = 1'b1;
        repeat (5) @(negedge clk);
        if (gated_edges != 5) begin
            $display("error: gated clock gave %0d edges in 5 enabled cycles", gated_edges);
            errors = errors + 1;
        end
        @(posedge clk);
        #0.2;
        enable = 1'b0;
        if (gated_clk !== 1'b1) begin
            $display("error: gated clock cut short in its high phase");
            errors = errors + 1;
        end
        gated_edges = 0;
        test_enable = 1'b1;
        repeat (3) @(negedge clk);
        if (gated_edges != 2) begin
            $display("error: test enable gave %0d edges", gated_edges);
            errors = errors + 1;
        end

        if (errors != 0)
            $fatal(1, "tb_wrappers: %0d errors", errors);
        $display("tb_wrappers: reset synchronizer, synchronizer and clock gate checked");
        $display("1 passed, 0 failed");
        $finish;
    end

endmodule
