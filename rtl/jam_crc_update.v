module jam_crc_update (
    input  wire        clk,
    input  wire        rst,
    input  wire        in_valid,
    input  wire [31:0] in_data,
    input  wire [7:0]  in_tag,
    output wire        out_valid,
    output wire [31:0] out_data,
    output wire [7:0]  out_tag,
    output reg         crc_replaced
);

    reg [31:0] crc;

    wire replace;
    wire frame_data;
    wire [31:0] crc_data;
    wire [31:0] crc_replaced_next;

    assign replace = in_valid & in_tag[5] & in_tag[7];
    assign frame_data = in_valid & in_tag[0] & in_tag[1];

    // the dword passes through, the packer registers it
    assign out_valid = in_valid;
    assign out_data = replace ? ~crc : in_data;
    assign out_tag = in_tag;

    // a replaced dword is ~crc, so the register after it is the step of all
    // ones, a constant that keeps the replacement mux off the RAM read path
    jam_crc32_step u_crc_step (
        .crc_in  (crc),
        .data    (in_data),
        .crc_out (crc_data)
    );

    jam_crc32_step u_crc_step_replaced (
        .crc_in  (crc),
        .data    (~crc),
        .crc_out (crc_replaced_next)
    );

    always @(posedge clk) begin
        if (in_valid & in_tag[2])
            crc <= 32'hFFFFFFFF;
        else if (frame_data)
            crc <= replace ? crc_replaced_next : crc_data;
    end

    always @(posedge clk) begin
        if (rst)
            crc_replaced <= 1'b0;
        else
            crc_replaced <= replace;
    end

endmodule
