module jam_crc32_step (
    input  wire [31:0] crc_in,
    input  wire [31:0] data,
    output wire [31:0] crc_out
);

    // a whole-register step depends only on crc_in ^ data, so each output bit
    // is the parity of a fixed set of those bits; the sets are built here once
    function [31:0] row_mask;
        input integer row;
        integer column;
        integer step;
        reg [31:0] state;
        begin
            row_mask = 32'd0;
            for (column = 0; column < 32; column = column + 1) begin
                state = 32'd1 << column;
                for (step = 0; step < 32; step = step + 1) begin
                    if (state[0])
                        state = (state >> 1) ^ 32'hEDB88320;
                    else
                        state = state >> 1;
                end
                row_mask[column] = state[row];
            end
        end
    endfunction

    wire [31:0] mixed;

    assign mixed = crc_in ^ data;

    genvar row;
    generate
        for (row = 0; row < 32; row = row + 1) begin : parity
            localparam [31:0] MASK = row_mask(row);
            assign crc_out[row] = ^(mixed & MASK);
        end
    endgenerate

endmodule
