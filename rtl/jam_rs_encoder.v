module jam_rs_encoder (
    input  wire         clk,
    input  wire         rst,
    input  wire         in_valid,
    input  wire [259:0] in_data,
    output reg          out_valid,
    output reg  [299:0] out_codeword
);

    localparam LATENCY = 1;

    // inverse of the matrix alpha^(i*k), i, k = 0..3, row k by column i
    localparam [159:0] PARITY_MATRIX = {
        10'h0bf, 10'h33d, 10'h273, 10'h1f1,
        10'h33d, 10'h090, 10'h011, 10'h3bc,
        10'h273, 10'h011, 10'h089, 10'h2eb,
        10'h1f1, 10'h3bc, 10'h2eb, 10'h0a7
    };

    function [9:0] alpha_power;
        input integer exponent;
        integer step;
        begin
            alpha_power = 10'h001;
            for (step = 0; step < exponent % 1023; step = step + 1) begin
                alpha_power = {alpha_power[8:0], 1'b0} ^ {6'd0, alpha_power[9], 2'd0, alpha_power[9]};
            end
        end
    endfunction

    genvar position;
    genvar row;
    genvar column;

    // data symbols by power of x, powers 0..3 and 30..31 empty
    wire [319:0] by_power;

    assign by_power[39:0] = 40'd0;
    assign by_power[319:300] = 20'd0;

    generate
        for (position = 0; position < 26; position = position + 1) begin : g_data_power
            assign by_power[10*(29-position) +: 10] = in_data[10*position +: 10];
        end
    endgenerate

    // data polynomial at alpha^0..alpha^3
    wire [39:0] data_value;

    generate
        for (column = 0; column < 4; column = column + 1) begin : g_value
            wire [9:0] low;
            wire [9:0] high;
            wire [9:0] shifted;
            jam_gf_poly_eval #(.POWER(column)) u_low (.coefficients(by_power[159:0]), .value(low));
            jam_gf_poly_eval #(.POWER(column)) u_high (.coefficients(by_power[319:160]), .value(high));
            jam_gf_mult u_shift (.a(high), .b(alpha_power(16 * column)), .product(shifted));
            assign data_value[10*column +: 10] = low ^ shifted;
        end
    endgenerate

    // parity coefficients p0..p3 take the same values at alpha^0..alpha^3
    wire [39:0] parity;

    generate
        for (row = 0; row < 4; row = row + 1) begin : g_parity
            wire [39:0] terms;
            for (column = 0; column < 4; column = column + 1) begin : g_term
                jam_gf_mult u_term (
                    .a(data_value[10*column +: 10]),
                    .b(PARITY_MATRIX[10*(4*row + column) +: 10]),
                    .product(terms[10*column +: 10])
                );
            end
            assign parity[10*row +: 10] = terms[9:0] ^ terms[19:10] ^ terms[29:20] ^ terms[39:30];
        end
    endgenerate

    always @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= in_valid;
        end
    end

    always @(posedge clk) begin
        out_codeword <= {parity[9:0], parity[19:10], in_data[259:130], parity[29:20], parity[39:30], in_data[129:0]};
    end

endmodule
