`timescale 1ns / 1ps

module slip_fifo_tb;

    import tx_bench_pkg::*;

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #0.444 clk = ~clk;

    reg         in_valid = 1'b0;
    reg  [31:0] in_data = 32'd0;
    reg  [7:0]  in_tag = 8'd0;
    reg         take_valid = 1'b0;
    reg  [3:0]  take_count = 4'd0;
    wire        out_valid;
    wire [31:0] out_data;
    wire [7:0]  out_tag;
    wire [6:0]  level;
    wire        fill_dropped;
    wire        dword_lost;

    jam_slip_fifo u_fifo (
        .clk          (clk),
        .rst          (rst),
        .in_valid     (in_valid),
        .in_data      (in_data),
        .in_tag       (in_tag),
        .take_valid   (take_valid),
        .take_count   (take_count),
        .out_valid    (out_valid),
        .out_data     (out_data),
        .out_tag      (out_tag),
        .level        (level),
        .fill_dropped (fill_dropped),
        .dword_lost   (dword_lost)
    );

    // model of the level rule and of the stored order
    int          model_level = 0;
    bit          model_stored = 1'b0;
    int          model_excess = 0;
    bit          dropped_due = 1'b0;
    bit          lost_due = 1'b0;
    logic [39:0] stored[$];
    logic [39:0] packer[$];
    int          now = 0;
    int          failures = 0;
    int          drops = 0;
    int          losses = 0;
    int          taken = 0;
    int          highest_level = 0;

    task automatic fail(input string message);
        failures++;
        if (failures <= 20)
            $display("FAIL cycle %0d: %s", now, message);
    endtask

    // read and write of one entry in one cycle is never allowed
    always @(posedge clk) begin
        if (!rst && u_fifo.u_slip_ram.u_ram.ren_in && u_fifo.u_slip_ram.u_ram.wen_in
            && u_fifo.u_slip_ram.u_ram.raddr_in == u_fifo.u_slip_ram.u_ram.waddr_in)
            fail("read and write of one entry");
    end

    // one cycle with the given input and take
    task automatic step(input bit valid, input logic [39:0] entry, input int take);
        bit drop;
        bit lose;
        bit store;

        @(negedge clk);
        if (take > packer.size())
            take = packer.size();
        in_valid = valid;
        {in_tag, in_data} = entry;
        take_valid = (take >= 0);
        take_count = (take > 0) ? take : 0;

        drop = valid && entry[32 + TAG_FILL] && model_excess > 0;
        lose = valid && !drop && (model_level == 64 || (model_stored && model_level == 63));
        store = valid && !drop && !lose;
        if (store)
            stored.push_back(entry);
        if (take >= 0) begin
            for (int i = 0; i < take; i++)
                void'(packer.pop_front());
            taken += take;
        end

        @(posedge clk);
        #0.1;
        now++;

        if (take >= 0)
            model_excess = (model_level > 8) ? model_level - 8 : 0;
        else if (drop)
            model_excess--;
        // a stored dword counts in the level from the cycle after the next
        model_level = model_level + model_stored - ((take > 0) ? take : 0);
        model_stored = store;
        if (model_level > highest_level)
            highest_level = model_level;

        if (level != model_level)
            fail($sformatf("level %0d, expected %0d", level, model_level));
        if (fill_dropped != drop)
            fail($sformatf("fill_dropped %0d, expected %0d", fill_dropped, drop));
        if (dword_lost != lose)
            fail($sformatf("dword_lost %0d, expected %0d", dword_lost, lose));
        drops += drop;
        losses += lose;

        // packer side
        if (out_valid) begin
            if (stored.size() == 0) begin
                fail("dword read that was never stored");
            end else begin
                if ({out_tag, out_data} !== stored[0])
                    fail($sformatf("read %h, expected %h", {out_tag, out_data}, stored[0]));
                packer.push_back(stored.pop_front());
            end
        end
        if (packer.size() > 8)
            fail("more than 8 dwords read ahead of the packer");
    endtask

    function automatic logic [39:0] random_dword(input int fill_percent);
        logic [39:0] entry;
        entry[31:0] = $urandom;
        entry[39:32] = 8'd0;
        if (($urandom % 100) < fill_percent) begin
            entry[31:0] = ($urandom % 2) ? IDLE : ALIGN;
            entry[32 + TAG_FILL] = 1'b1;
        end else if (($urandom % 4) == 0) begin
            entry[31:0] = HOLD;
        end else begin
            entry[32 + TAG_DATA] = 1'b1;
            entry[32 + TAG_IN_FRAME] = $urandom % 2;
        end
        return entry;
    endfunction

    // a codeword of dwords from cycle 0, the packer's take at cycle 10
    task automatic codeword(input int dwords, input int take, input int fill_percent);
        for (int i = 0; i < 15 || i < dwords + 2; i++)
            step(i < dwords, random_dword(fill_percent), (i == 10) ? take : -1);
    endtask

    int levels_at_take[$];

    initial begin
        int level_before;

        repeat (4) @(posedge clk);
        @(negedge clk);
        rst = 1'b0;

        // nominal: level 8 at every take, nothing dropped
        for (int n = 0; n < 40; n++) begin
            for (int i = 0; i < 15; i++) begin
                if (i == 10)
                    levels_at_take.push_back(model_level);
                step(i < 8, random_dword(30), (i == 10) ? 8 : -1);
            end
        end
        foreach (levels_at_take[i])
            if (levels_at_take[i] != 8)
                fail($sformatf("nominal level %0d at take", levels_at_take[i]));
        if (drops != 0)
            fail("fill dropped at the nominal level");

        // packets of 7: the excess is made up by dropped fill
        for (int n = 0; n < 40; n++)
            codeword(8, (n % 3 == 0) ? 7 : 8, 30);

        // inserts of 1 to 8 dwords
        for (int n = 0; n < 60; n++)
            codeword(8 + ((n % 4 == 0) ? 1 + $urandom % 8 : 0), 8, 25);

        // back to nominal after fill
        for (int n = 0; n < 20; n++)
            codeword(8, 8, 50);
        level_before = model_level;
        if (level_before != 0)
            fail($sformatf("level %0d after the excess was dropped", level_before));

        // no takes: fills to 64, then dwords are lost
        for (int i = 0; i < 90; i++)
            step(1'b1, random_dword(0), -1);
        if (losses < 20)
            fail($sformatf("only %0d dwords lost at a full FIFO", losses));
        for (int i = 0; i < 10; i++)
            step(1'b0, 40'd0, (i % 2 == 0) ? 8 : -1);
        // fill at a high excess is dropped rather than lost
        for (int i = 0; i < 30; i++)
            step(1'b1, random_dword(50), (i % 15 == 0) ? 8 : -1);

        // random
        for (int i = 0; i < 30000; i++)
            step(($urandom % 100) < 55, random_dword(30), (($urandom % 8) == 0) ? $urandom % 9 : -1);

        // drain
        for (int i = 0; i < 200; i++)
            step(1'b0, 40'd0, (i % 3 == 0) ? 8 : -1);
        if (stored.size() != 0 || packer.size() != 0 || model_level != 0)
            fail($sformatf("left after drain: %0d stored, %0d at the packer, level %0d", stored.size(), packer.size(), model_level));

        $display("slip fifo: %0d taken, %0d dropped, %0d lost, highest level %0d, %0d failures", taken, drops, losses, highest_level, failures);
        if (failures == 0)
            $display("1 passed, 0 failed");
        else
            $display("0 passed, 1 failed");
        if (failures != 0)
            $error("slip fifo bench failed");
        $finish;
    end

endmodule
