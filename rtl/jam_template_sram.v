module jam_template_sram (
    input  wire        clk,
    input  wire        enable,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [63:0] write_data,
    output wire [63:0] read_data
);

    // the same shared write data bus as the rule SRAMs
    reg        write_before;
    reg [63:0] write_data_before;

    always @(posedge clk) begin
        write_before <= write;
        write_data_before <= write_data;
    end

    always @(posedge clk) begin
        if (write_before | write) begin
            assert (write_data === write_data_before);
        end
    end

    fakeram_256x64 u_ram (
        .rd_out  (read_data),
        .addr_in (address),
        .we_in   (write),
        .wd_in   (write_data),
        .clk     (clk),
        .ce_in   (enable)
    );

endmodule
