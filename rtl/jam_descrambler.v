module jam_descrambler (
    input  wire         clk,
    input  wire         rst,
    input  wire         in_valid,
    input  wire [259:0] in_data,
    input  wire         in_uncorrectable,
    output reg          out_valid,
    output reg  [259:0] out_data,
    output reg          out_uncorrectable,
    output reg  [57:0]  history
);

    // scrambled stream, oldest bit first: history, then both payloads
    wire [313:0] stream;
    wire [255:0] plain;

    assign stream = {in_data[259:132], in_data[129:2], history};

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 256; bit_index = bit_index + 1) begin : tap
            assign plain[bit_index] = stream[bit_index + 58] ^ stream[bit_index + 19] ^ stream[bit_index];
        end
    endgenerate

    always @(posedge clk) begin
        if (rst)
            out_valid <= 1'b0;
        else
            out_valid <= in_valid;
    end

    always @(posedge clk) begin
        if (in_valid)
            history <= in_data[259:202];
    end

    always @(posedge clk) begin
        out_data <= {plain[255:128], in_data[131:130], plain[127:0], in_data[1:0]};
        out_uncorrectable <= in_uncorrectable;
    end

endmodule
