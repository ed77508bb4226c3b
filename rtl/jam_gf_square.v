module jam_gf_square (
    input  wire [9:0] a,
    output wire [9:0] square
);

    assign square[0] = a[0] ^ a[5];
    assign square[1] = a[9];
    assign square[2] = a[1] ^ a[6];
    assign square[3] = a[5];
    assign square[4] = a[2] ^ a[7] ^ a[9];
    assign square[5] = a[6];
    assign square[6] = a[3] ^ a[8];
    assign square[7] = a[7];
    assign square[8] = a[4] ^ a[9];
    assign square[9] = a[8];

endmodule
