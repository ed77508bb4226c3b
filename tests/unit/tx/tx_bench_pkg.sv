`timescale 1ns / 1ps

package tx_bench_pkg;

    localparam logic [31:0] IDLE  = 32'h4A4A4ABC;
    localparam logic [31:0] ALIGN = 32'h7B4A4ABC;
    localparam logic [31:0] SOF   = 32'h36B557BC;
    localparam logic [31:0] EOF   = 32'hD5D5B5BC;
    localparam logic [31:0] HOLD  = 32'h95AAD5BC;
    localparam logic [31:0] R_RDY = 32'h4A5595BC;
    localparam logic [31:0] ACK   = 32'h353595BC;
    localparam logic [31:0] NAK   = 32'hD5B595BC;

    // tag bits
    localparam int TAG_DATA      = 0;
    localparam int TAG_IN_FRAME  = 1;
    localparam int TAG_SOF       = 2;
    localparam int TAG_EOF       = 3;
    localparam int TAG_FILL      = 4;
    localparam int TAG_CRC       = 5;
    localparam int TAG_ERROR     = 6;
    localparam int TAG_RECOMPUTE = 7;

    // Ethernet frame check sequence, byte 0 first, each byte lsb first
    function automatic logic [31:0] crc_add_dword(input logic [31:0] crc, input logic [31:0] dword);
        logic [31:0] value;
        value = crc;
        for (int byte_index = 0; byte_index < 4; byte_index++) begin
            value = value ^ {24'd0, dword[8*byte_index +: 8]};
            for (int bit_index = 0; bit_index < 8; bit_index++)
                value = value[0] ? ((value >> 1) ^ 32'hEDB88320) : (value >> 1);
        end
        return value;
    endfunction

    function automatic logic [31:0] crc_add_byte(input logic [31:0] crc, input logic [7:0] data);
        logic [31:0] value;
        value = crc ^ {24'd0, data};
        for (int bit_index = 0; bit_index < 8; bit_index++)
            value = value[0] ? ((value >> 1) ^ 32'hEDB88320) : (value >> 1);
        return value;
    endfunction

    // GF(2^10), x^10 + x^3 + 1
    function automatic logic [9:0] gf_multiply(input logic [9:0] a, input logic [9:0] b);
        logic [9:0] product;
        logic [9:0] shifted;
        product = 10'd0;
        shifted = a;
        for (int bit_index = 0; bit_index < 10; bit_index++) begin
            if (b[bit_index])
                product = product ^ shifted;
            shifted = shifted[9] ? ({shifted[8:0], 1'b0} ^ 10'h009) : {shifted[8:0], 1'b0};
        end
        return product;
    endfunction

    function automatic logic [9:0] gf_alpha_power(input int exponent);
        logic [9:0] value;
        value = 10'd1;
        for (int step = 0; step < exponent % 1023; step++)
            value = gf_multiply(value, 10'd2);
        return value;
    endfunction

    // power of x carried by line symbol k
    function automatic int symbol_power(input int k);
        if (k <= 12)
            return 29 - k;
        else if (k == 13)
            return 3;
        else if (k == 14)
            return 2;
        else if (k <= 27)
            return 31 - k;
        else if (k == 28)
            return 1;
        else
            return 0;
    endfunction

    // true when all four syndromes of a received codeword are zero
    function automatic bit codeword_clean(input logic [299:0] codeword);
        logic [9:0] syndrome;
        for (int root = 0; root < 4; root++) begin
            syndrome = 10'd0;
            for (int k = 0; k < 30; k++)
                syndrome = syndrome ^ gf_multiply(codeword[10*k +: 10], gf_alpha_power(root * symbol_power(k)));
            if (syndrome != 10'd0)
                return 1'b0;
        end
        return 1'b1;
    endfunction

endpackage
