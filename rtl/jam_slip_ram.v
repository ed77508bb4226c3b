module jam_slip_ram (
    input  wire        clk,
    input  wire        read_enable,
    input  wire [5:0]  read_address,
    output wire [39:0] read_data,
    input  wire        write_enable,
    input  wire [5:0]  write_address,
    input  wire [39:0] write_data
);

    wire [63:0] rdata;

    // upper 24 bits of each entry are unused and never written
    fakeregfile_64x64 u_ram (
        .rclk      (clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (rdata),
        .wclk      (clk),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  ({24'd0, write_data}),
        .wmask_in  ({24'd0, {40{1'b1}}})
    );

    assign read_data = rdata[39:0];

endmodule
