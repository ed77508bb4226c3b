`timescale 1ps/1ps

module tb_sram;

    logic clk = 1'b0;

    always #444 clk = ~clk;

    task automatic step();
        @(posedge clk);
        #10;
    endtask

    logic         rst = 1'b1;
    logic         enable = 1'b0;
    logic         write = 1'b0;
    logic         rule_only = 1'b0;
    logic         template_only = 1'b0;
    logic [7:0]   address = 8'd0;
    logic [127:0] write_data = 128'd0;
    wire  [127:0] read_data;
    wire  [63:0]  template_data;

    jam_rule_sram u_rule_sram (
        .clk        (clk),
        .rst        (rst),
        .enable     (enable & ~template_only),
        .write      (write & ~template_only),
        .address    (address),
        .write_data (write_data),
        .read_data  (read_data)
    );

    jam_template_sram u_template_sram (
        .clk        (clk),
        .rst        (rst),
        .enable     (enable & ~rule_only),
        .write      (write & ~rule_only),
        .address    (address),
        .write_data (write_data[63:0]),
        .read_data  (template_data)
    );

    int errors = 0;

    // bad 1: the data changes in the cycle after the write, 2: in the write cycle, 3: after a template write
    task automatic write_entry(input logic [7:0] where, input logic [127:0] data, input int bad);
        rule_only = (bad == 1 || bad == 2);
        template_only = (bad == 3);
        write_data = (bad == 2) ? ~data : data;
        step();
        enable = 1'b1;
        write = 1'b1;
        address = where;
        write_data = data;
        step();
        enable = 1'b0;
        write = 1'b0;
        if (bad == 1 || bad == 3) write_data = data ^ 128'd1;
        step();
        write_data = {4{32'h5A5A_0F0F}};
        rule_only = 1'b0;
        template_only = 1'b0;
    endtask

    task automatic read_entry(input logic [7:0] where, input logic [127:0] expected);
        step();
        enable = 1'b1;
        address = where;
        write_data = ~write_data;
        step();
        enable = 1'b0;
        if (read_data !== expected) begin
            errors++;
            $display("entry %0d read %h, expected %h", where, read_data, expected);
        end
        if (template_data !== expected[63:0]) begin
            errors++;
            $display("template %0d read %h, expected %h", where, template_data, expected[63:0]);
        end
    endtask

    initial begin
        int bad;
        if (!$value$plusargs("bad=%d", bad)) bad = 0;
        repeat (2) step();
        rst = 1'b0;
        repeat (2) step();

        // a rewrite with fewer ones replaces the entry
        write_entry(8'd9, {128{1'b1}}, 0);
        read_entry(8'd9, {128{1'b1}});
        write_entry(8'd9, {32'h0000_0001, 32'h8000_0000, 32'h0, 32'h0101_0101}, 0);
        read_entry(8'd9, {32'h0000_0001, 32'h8000_0000, 32'h0, 32'h0101_0101});

        // writes back to back on a held bus
        write_data = {4{32'h1234_5678}};
        step();
        enable = 1'b1;
        write = 1'b1;
        address = 8'd1;
        step();
        address = 8'd2;
        step();
        enable = 1'b0;
        write = 1'b0;
        step();
        read_entry(8'd1, {4{32'h1234_5678}});
        read_entry(8'd2, {4{32'h1234_5678}});

        if (bad != 0) begin
            $display("tb_sram: bad write data timing %0d, the assertion must stop the run", bad);
            write_entry(8'd3, {4{32'hCAFE_F00D}}, bad);
            repeat (3) step();
            $display("tb_sram: bad stimulus %0d done; the run passes only if the wrapper's assertion failed", bad);
        end else if (errors == 0) begin
            $display("PASS tb_sram");
        end else begin
            $display("FAIL tb_sram: %0d errors", errors);
            $error("tb_sram failed");
        end
        $finish;
    end

endmodule
