module jam_scrambler (
    input  wire         clk,
    input  wire         rst,
    input  wire         in_valid,
    input  wire [259:0] in_data,
    output reg          out_valid,
    output reg  [259:0] out_data
);

    reg [57:0] history;

    // scrambled stream, oldest bit first: history, then both payloads
    function [313:0] scramble;
        input [255:0] plain;
        input [57:0]  previous;
        integer bit_index;
        begin
            scramble[57:0] = previous;
            for (bit_index = 0; bit_index < 256; bit_index = bit_index + 1)
                scramble[bit_index + 58] = plain[bit_index] ^ scramble[bit_index + 19] ^ scramble[bit_index];
        end
    endfunction

    wire [313:0] stream;

    assign stream = scramble({in_data[259:132], in_data[129:2]}, history);

    always @(posedge clk) begin
        if (rst)
            history <= {58{1'b1}};
        else if (in_valid)
            history <= stream[313:256];
    end

    always @(posedge clk) begin
        if (rst)
            out_valid <= 1'b0;
        else
            out_valid <= in_valid;
    end

    // headers go in clear
    always @(posedge clk) begin
        out_data <= {stream[313:186], in_data[131:130], stream[185:58], in_data[1:0]};
    end

endmodule
