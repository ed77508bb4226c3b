module jam_tx_gearbox (
    input  wire         clk,
    input  wire         rst,
    input  wire         in_valid,
    input  wire [299:0] in_codeword,
    output reg  [19:0]  tx_data
);

    reg [299:0] words;
    reg         running;

    // a new codeword replaces the rest of the current one, which is how
    // the phase change at codeword lock ends a codeword early
    always @(posedge clk) begin
        if (in_valid)
            words <= in_codeword;
        else
            words <= {words[299:280], words[299:20]};
    end

    always @(posedge clk) begin
        if (rst)
            running <= 1'b0;
        else if (in_valid)
            running <= 1'b1;
    end

    // port register
    always @(posedge clk) begin
        if (rst)
            tx_data <= 20'd0;
        else if (running)
            tx_data <= words[19:0];
    end

endmodule
