`timescale 1ns / 1ps

`ifndef CASE_DIR
`define CASE_DIR "tests/cases/rx/unpack"
`endif

module tb_unpack;

    localparam MAX_CODEWORDS = 1024;
    localparam MAX_DWORDS = 8192;
    localparam START = 10;

    reg          clk = 1'b0;
    reg          rst = 1'b1;
    reg          codeword_lock = 1'b0;
    reg          in_valid = 1'b0;
    reg  [259:0] in_data = 260'd0;
    reg          in_uncorrectable = 1'b0;
    reg          head_valid = 1'b0;
    reg  [33:0]  head_bits = 34'd0;
    reg  [57:0]  history = 58'd0;
    wire         out_valid;
    wire [31:0]  out_data;
    wire [6:0]   out_tag;
    wire [7:0]   out_offset;
    wire         frame_start;

    jam_unpack dut (
        .clk              (clk),
        .rst              (rst),
        .codeword_lock    (codeword_lock),
        .in_valid         (in_valid),
        .in_data          (in_data),
        .in_uncorrectable (in_uncorrectable),
        .head_valid       (head_valid),
        .head_bits        (head_bits),
        .history          (history),
        .out_valid        (out_valid),
        .out_data         (out_data),
        .out_tag          (out_tag),
        .out_offset       (out_offset),
        .frame_start      (frame_start)
    );

    always #0.5 clk = ~clk;

    reg [353:0] codewords [0:MAX_CODEWORDS-1];
    reg [47:0]  expected [0:MAX_DWORDS-1];
    reg [31:0]  counts [0:1];

    initial begin
        $readmemh({`CASE_DIR, "/codewords.hex"}, codewords);
        $readmemh({`CASE_DIR, "/dwords.hex"}, expected);
        $readmemh({`CASE_DIR, "/counts.hex"}, counts);
    end

    integer cycle = 0;
    always @(posedge clk)
        cycle <= cycle + 1;

    function locked;
        input integer number;
        begin
            if (number < 0)
                locked = 1'b0;
            else if (number >= counts[0])
                locked = 1'b1;
            else
                locked = codewords[number][353];
        end
    endfunction

    // drive each codeword on the receive schedule: head of the next codeword in
    // cycle 19, lock loss in 18, lock gain, the codeword and the history of its
    // scrambled tail in 25
    integer relative;
    integer phase;
    integer number;

    always @(negedge clk) begin
        relative = cycle - START;
        phase = (relative + 150000) % 15;
        number = (relative + 150000) / 15 - 10000 - 1;
        head_valid = 1'b0;
        in_valid = 1'b0;
        if (relative >= 0 && number >= 0 && number < counts[0]) begin
            if (phase == 4) begin
                head_valid = 1'b1;
                head_bits = codewords[number][293:260];
            end
            if (phase == 3 && locked(number - 1) && !locked(number))
                codeword_lock = 1'b0;
            if (phase == 10) begin
                if (locked(number))
                    codeword_lock = 1'b1;
                in_valid = 1'b1;
                in_data = codewords[number][259:0];
                history = codewords[number][351:294];
                in_uncorrectable = codewords[number][352];
            end
        end
    end

    // checker
    integer errors = 0;
    integer next_dword = 0;
    integer marks = 0;
    integer errors_seen = 0;
    integer starts = 0;
    integer slot;
    integer scheduled;
    reg     due;

    always @(posedge clk) begin
        relative = cycle - START;
        due = 1'b0;
        for (scheduled = (relative - 34) / 15 - 1; scheduled <= (relative - 27) / 15 + 1; scheduled = scheduled + 1) begin
            slot = relative - 27 - 15 * scheduled;
            if (relative >= 27 && scheduled >= 0 && scheduled < counts[0] && slot >= 0 && slot < 8 && locked(scheduled))
                due = 1'b1;
        end
        if (!rst) begin
            if (out_valid !== due) begin
                $display("error: cycle %0d out_valid %b, expected %b", relative, out_valid, due);
                errors = errors + 1;
            end
            if (out_valid === 1'b1) begin
                if (next_dword >= counts[1]) begin
                    $display("error: dword %0d beyond the expected %0d", next_dword, counts[1]);
                    errors = errors + 1;
                end else if ({frame_start, out_offset, out_tag, out_data} !== expected[next_dword]) begin
                    $display("error: dword %0d got start %b offset %0d tag %b data %h, expected start %b offset %0d tag %b data %h",
                             next_dword, frame_start, out_offset, out_tag, out_data,
                             expected[next_dword][47], expected[next_dword][46:39], expected[next_dword][38:32], expected[next_dword][31:0]);
                    errors = errors + 1;
                end
                marks = marks + out_tag[5];
                errors_seen = errors_seen + out_tag[6];
                starts = starts + frame_start;
                next_dword = next_dword + 1;
            end else if (frame_start !== 1'b0) begin
                $display("error: cycle %0d frame_start without a dword", relative);
                errors = errors + 1;
            end
        end
    end

    initial begin
        repeat (4) @(negedge clk);
        rst = 1'b0;
        wait (cycle > START + 15 * (counts[0] + 3));
        $display("tb_unpack: %0d dwords checked, %0d marks, %0d error tags, %0d frame starts", next_dword, marks, errors_seen, starts);
        if (next_dword != counts[1]) begin
            $display("error: %0d dwords out, %0d expected", next_dword, counts[1]);
            errors = errors + 1;
        end
        if (errors != 0)
            $fatal(1, "tb_unpack: %0d errors", errors);
        $display("1 passed, 0 failed");
        $finish;
    end

endmodule
