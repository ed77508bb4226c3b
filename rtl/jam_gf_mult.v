module jam_gf_mult (
    input  wire [9:0] a,
    input  wire [9:0] b,
    output wire [9:0] product
);

    wire [18:0] full;

    // carry-less product, one anti-diagonal per bit
    genvar degree;
    genvar index;
    generate
        for (degree = 0; degree < 19; degree = degree + 1) begin : g_degree
            wire [9:0] terms;
            for (index = 0; index < 10; index = index + 1) begin : g_term
                if (degree - index >= 0 && degree - index < 10) begin : g_used
                    assign terms[index] = a[index] & b[degree - index];
                end else begin : g_unused
                    assign terms[index] = 1'b0;
                end
            end
            assign full[degree] = ^terms;
        end
    endgenerate

    // reduce by x^10 = x^3 + 1
    assign product[0] = full[0] ^ full[10] ^ full[17];
    assign product[1] = full[1] ^ full[11] ^ full[18];
    assign product[2] = full[2] ^ full[12];
    assign product[3] = full[3] ^ full[10] ^ full[13] ^ full[17];
    assign product[4] = full[4] ^ full[11] ^ full[14] ^ full[18];
    assign product[5] = full[5] ^ full[12] ^ full[15];
    assign product[6] = full[6] ^ full[13] ^ full[16];
    assign product[7] = full[7] ^ full[14] ^ full[17];
    assign product[8] = full[8] ^ full[15] ^ full[18];
    assign product[9] = full[9] ^ full[16];

endmodule
