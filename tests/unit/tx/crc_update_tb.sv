`timescale 1ns / 1ps

module crc_update_tb;

    import tx_bench_pkg::*;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #0.444 clk = ~clk;

    reg         in_valid = 1'b0;
    reg  [31:0] in_data = 32'd0;
    reg  [7:0]  in_tag = 8'd0;
    wire        out_valid;
    wire [31:0] out_data;
    wire [7:0]  out_tag;
    wire        crc_replaced;

    jam_crc_update u_crc_update (
        .clk          (clk),
        .rst          (rst),
        .in_valid     (in_valid),
        .in_data      (in_data),
        .in_tag       (in_tag),
        .out_valid    (out_valid),
        .out_data     (out_data),
        .out_tag      (out_tag),
        .crc_replaced (crc_replaced)
    );

    int          now = 0;
    int          failures = 0;
    int          replaced = 0;
    int          kept_marks = 0;
    int          frames = 0;
    logic [31:0] model_crc = 32'hFFFFFFFF;
    bit          replaced_due = 1'b0;
    logic [31:0] frame_sent[$];

    task automatic fail(input string message);
        failures++;
        if (failures <= 20)
            $display("FAIL cycle %0d: %s", now, message);
    endtask

    // the CRC of a frame's dwords, computed afresh byte by byte
    function automatic logic [31:0] frame_check(input logic [31:0] dwords[$]);
        logic [31:0] crc;
        crc = 32'hFFFFFFFF;
        foreach (dwords[i])
            for (int byte_index = 0; byte_index < 4; byte_index++)
                crc = crc_add_byte(crc, dwords[i][8*byte_index +: 8]);
        return ~crc;
    endfunction

    // one dword, with idle cycles of random content before it
    task automatic send(input logic [31:0] value, input logic [7:0] tag);
        logic [31:0] expected;
        bit          replace;

        while (($urandom % 4) == 0) begin
            @(negedge clk);
            in_valid = 1'b0;
            in_data = $urandom;
            in_tag = $urandom;
            @(posedge clk);
            #0.1;
            now++;
            if (crc_replaced)
                fail("crc_replaced without a replacement");
        end

        @(negedge clk);
        in_valid = 1'b1;
        in_data = value;
        in_tag = tag;
        replace = tag[TAG_CRC] && tag[TAG_RECOMPUTE];
        expected = replace ? ~model_crc : value;
        #0.1;
        if (!out_valid || out_tag !== tag || out_data !== expected)
            fail($sformatf("out %0d %h %h, expected %h %h", out_valid, out_tag, out_data, tag, expected));
        if (replace && expected !== frame_check(frame_sent))
            fail("replaced CRC differs from the frame check sequence");
        if (tag[TAG_CRC] && !tag[TAG_RECOMPUTE])
            kept_marks++;

        if (tag[TAG_SOF]) begin
            model_crc = 32'hFFFFFFFF;
            frame_sent.delete();
        end else if (tag[TAG_DATA] && tag[TAG_IN_FRAME]) begin
            model_crc = crc_add_dword(model_crc, expected);
            frame_sent.push_back(expected);
        end

        @(posedge clk);
        #0.1;
        now++;
        if (crc_replaced != replace)
            fail($sformatf("crc_replaced %0d, expected %0d", crc_replaced, replace));
        replaced += replace;
    endtask

    task automatic send_primitive(input logic [31:0] value, input bit in_frame, input bit recompute);
        logic [7:0] tag;
        tag = 8'd0;
        tag[TAG_IN_FRAME] = in_frame;
        tag[TAG_FILL] = (value == IDLE) || (value == ALIGN);
        tag[TAG_RECOMPUTE] = recompute;
        send(value, tag);
    endtask

    // SOF, data, the marked CRC, EOF; edited frames carry a stale CRC
    task automatic frame(input int length, input bit recompute, input bit edited, input bit marked);
        logic [31:0] crc;
        logic [7:0]  tag;
        logic [31:0] value;

        frames++;
        send(SOF, {recompute, 3'd0, 4'b0100});
        crc = 32'hFFFFFFFF;
        for (int i = 0; i < length; i++) begin
            if (($urandom % 6) == 0)
                send_primitive((($urandom % 2) == 0) ? IDLE : HOLD, 1'b1, recompute);
            value = $urandom;
            crc = crc_add_dword(crc, value);
            if (edited && i == length / 2)
                value = ~value;
            tag = 8'd0;
            tag[TAG_DATA] = 1'b1;
            tag[TAG_IN_FRAME] = 1'b1;
            tag[TAG_RECOMPUTE] = recompute;
            send(value, tag);
        end
        tag = 8'd0;
        tag[TAG_DATA] = 1'b1;
        tag[TAG_IN_FRAME] = 1'b1;
        tag[TAG_CRC] = marked;
        tag[TAG_RECOMPUTE] = recompute;
        send(~crc, tag);
        if (($urandom % 3) == 0)
            send_primitive(ALIGN, 1'b1, recompute);
        tag = 8'd0;
        tag[TAG_IN_FRAME] = 1'b1;
        tag[TAG_EOF] = 1'b1;
        tag[TAG_RECOMPUTE] = recompute;
        send(EOF, tag);
    endtask

    initial begin
        logic [31:0] check;
        logic [7:0]  text[9];
        int          expected_replaced;

        // the bench's own CRC on the standard check string
        text = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
        check = 32'hFFFFFFFF;
        foreach (text[i])
            check = crc_add_byte(check, text[i]);
        if (~check !== 32'hCBF43926)
            fail($sformatf("bench CRC of 123456789 is %h", ~check));

        repeat (4) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;

        expected_replaced = 0;
        for (int n = 0; n < 400; n++) begin
            bit recompute;
            bit marked;
            recompute = ($urandom % 2) == 0;
            marked = ($urandom % 8) != 0;
            expected_replaced += recompute && marked;
            frame(1 + $urandom % 40, recompute, ($urandom % 2) == 0, marked);
            for (int i = $urandom % 4; i > 0; i--)
                send_primitive((($urandom % 2) == 0) ? IDLE : R_RDY, 1'b0, 1'b0);
            // data outside a frame stays out of the CRC
            if (($urandom % 5) == 0)
                send($urandom, 8'b0000_0001);
            // an SOF inside a frame restarts it
            if (($urandom % 10) == 0) begin
                send(SOF, 8'd0);
                send($urandom, 8'b1000_0011);
            end
        end
        repeat (3) @(posedge clk);

        $display("crc update: %0d frames, %0d replaced, %0d marks kept, %0d failures", frames, replaced, kept_marks, failures);
        if (replaced != expected_replaced)
            fail($sformatf("%0d replaced, expected %0d", replaced, expected_replaced));
        if (failures == 0)
            $display("1 passed, 0 failed");
        else
            $display("0 passed, 1 failed");
        if (failures != 0)
            $error("crc update bench failed");
        $finish;
    end

endmodule
