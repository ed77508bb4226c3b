`timescale 1ns / 1ps

module tb_crc32_step;

    reg  [31:0] crc_in;
    reg  [31:0] data;
    wire [31:0] crc_out;

    jam_crc32_step dut (
        .crc_in  (crc_in),
        .data    (data),
        .crc_out (crc_out)
    );

    // register update one data bit at a time, data[0] first
    function [31:0] serial_step;
        input [31:0] crc;
        input [31:0] word;
        integer index;
        reg feedback;
        begin
            serial_step = crc;
            for (index = 0; index < 32; index = index + 1) begin
                feedback = serial_step[0] ^ word[index];
                serial_step = {1'b0, serial_step[31:1]};
                if (feedback)
                    serial_step = serial_step ^ 32'hEDB88320;
            end
        end
    endfunction

    integer errors = 0;
    integer trial;
    reg [31:0] first;

    initial begin
        // Ethernet FCS of the bytes "12345678" is 9AE0DAAFh
        crc_in = 32'hFFFFFFFF;
        data = 32'h34333231;
        #1;
        first = crc_out;
        crc_in = first;
        data = 32'h38373635;
        #1;
        if (~crc_out !== 32'h9AE0DAAF) begin
            $display("error: FCS of 12345678 is %h", ~crc_out);
            errors = errors + 1;
        end

        // FCS of four zero bytes is 2144DF1Ch
        crc_in = 32'hFFFFFFFF;
        data = 32'h00000000;
        #1;
        if (~crc_out !== 32'h2144DF1C) begin
            $display("error: FCS of four zero bytes is %h", ~crc_out);
            errors = errors + 1;
        end

        for (trial = 0; trial < 2000; trial = trial + 1) begin
            crc_in = $random;
            data = $random;
            #1;
            if (crc_out !== serial_step(crc_in, data)) begin
                $display("error: step of %h over %h gives %h", crc_in, data, crc_out);
                errors = errors + 1;
            end
        end
        if (errors != 0)
            $fatal(1, "tb_crc32_step: %0d errors", errors);
        $display("tb_crc32_step: 2002 vectors checked");
        $display("1 passed, 0 failed");
        $finish;
    end

endmodule
