module jam_gf_conjugate (
    input  wire [9:0] a,
    output wire [9:0] conjugate
);

    // a^32, the conjugate of a over GF(2^5)
    assign conjugate[0] = a[0] ^ a[2] ^ a[3] ^ a[4] ^ a[7];
    assign conjugate[1] = a[1] ^ a[4] ^ a[6] ^ a[7] ^ a[8] ^ a[9];
    assign conjugate[2] = a[1] ^ a[2] ^ a[3] ^ a[4] ^ a[6] ^ a[8];
    assign conjugate[3] = a[2] ^ a[6] ^ a[7] ^ a[8] ^ a[9];
    assign conjugate[4] = a[1] ^ a[2] ^ a[7] ^ a[9];
    assign conjugate[5] = a[1] ^ a[3] ^ a[4] ^ a[6] ^ a[7] ^ a[9];
    assign conjugate[6] = a[2] ^ a[3] ^ a[5];
    assign conjugate[7] = a[7];
    assign conjugate[8] = a[1] ^ a[2] ^ a[5] ^ a[6] ^ a[7] ^ a[8] ^ a[9];
    assign conjugate[9] = a[2] ^ a[3] ^ a[4] ^ a[9];

endmodule
