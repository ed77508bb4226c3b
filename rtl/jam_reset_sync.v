module jam_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst
);

    reg first_stage;
    reg second_stage;
    reg tree_stage1;
    reg tree_stage2;

    // asynchronous assertion, synchronous release
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_stage <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // reset tree
    always @(posedge clk) begin
        tree_stage1 <= ~second_stage;
        tree_stage2 <= tree_stage1;
    end

    // scan controls the reset straight from the port
    assign rst = test_mode ? ~rst_n : tree_stage2;

endmodule
