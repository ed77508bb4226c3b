`timescale 1ns/1ps

module reset_x_tb;

    localparam real CORE_HALF = 0.444;
    localparam real APB_HALF = 2.0;
    localparam int CORE_RESET_CYCLES = 40;
    localparam int APB_RESET_CYCLES = 10;
    localparam int RUN_CYCLES = 640;

    logic        clk_core = 1'b0;
    logic        pclk = 1'b0;
    logic        rst_core_n = 1'b0;
    logic        preset_n = 1'b0;
    logic [19:0] rx_data = 20'b0;
    logic [7:0]  trig_in = 8'b0;
    logic [19:0] apb_paddr = 20'b0;
    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [31:0] apb_pwdata = 32'b0;
    wire  [19:0] tx_data;
    wire  [7:0]  trig_out;
    wire  [31:0] apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire  [15:0] scan_out;

    int          core_cycle = 0;
    int          apb_cycle = 0;
    int          errors = 0;
    int          reads = 0;
    int          tx_active = 0;

    jam_lane dut (
        .clk_core    (clk_core),
        .rst_core_n  (rst_core_n),
        .rx_data     (rx_data),
        .tx_data     (tx_data),
        .trig_in     (trig_in),
        .trig_out    (trig_out),
        .pclk        (pclk),
        .preset_n    (preset_n),
        .apb_paddr   (apb_paddr),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_in     (16'b0),
        .scan_out    (scan_out),
        .scan_en     (1'b0),
        .test_mode   (1'b0)
    );

    // asynchronous clocks, functional periods
    always #(CORE_HALF) clk_core = ~clk_core;

    initial begin
        #0.1;
        forever #(APB_HALF) pclk = ~pclk;
    end

    // idle line: the lane's own IDLE codewords come back to its receiver one cycle later
    always @(posedge clk_core) begin
        rx_data <= tx_data;
    end

    // core side
    always @(negedge clk_core) begin
        core_cycle <= core_cycle + 1;
        if (!rst_core_n && core_cycle >= CORE_RESET_CYCLES - 4) begin
            if (tx_data !== 20'b0 || trig_out !== 8'b0) begin
                $error("cycle %0d in core reset: tx_data %h trig_out %h, not zero", core_cycle, tx_data, trig_out);
                errors++;
            end
        end
        if (rst_core_n && tx_data !== 20'b0) begin
            tx_active <= tx_active + 1;
        end
        if (rst_core_n && (^tx_data === 1'bx || ^trig_out === 1'bx)) begin
            $error("cycle %0d after core reset: tx_data %h trig_out %h", core_cycle, tx_data, trig_out);
            errors++;
        end
    end

    // APB side
    // apb_prdata is checked only where a read ends, the one cycle in which APB defines it.
    always @(negedge pclk) begin
        apb_cycle <= apb_cycle + 1;
        if (!preset_n && apb_cycle >= APB_RESET_CYCLES - 2 && apb_pready !== 1'b0) begin
            $error("pclk cycle %0d in APB reset: apb_pready %b, not 0", apb_cycle, apb_pready);
            errors++;
        end
        if (preset_n && ^{apb_pready, apb_pslverr} === 1'bx) begin
            $error("pclk cycle %0d after APB reset: apb_pready %b apb_pslverr %b", apb_cycle, apb_pready, apb_pslverr);
            errors++;
        end
        if (preset_n && apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1 && ^apb_prdata === 1'bx) begin
            $error("pclk cycle %0d: read of %h ends with apb_prdata %h", apb_cycle, apb_paddr, apb_prdata);
            errors++;
        end
    end

    task automatic apb_read(input logic [19:0] address);
        int waited;
        @(posedge pclk);
        #0.5;
        apb_paddr = address;
        apb_pwrite = 1'b0;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        @(posedge pclk);
        #0.5;
        apb_penable = 1'b1;
        waited = 0;
        do begin
            @(posedge pclk);
            waited++;
        end while (apb_pready !== 1'b1 && waited < 64);
        if (apb_pready !== 1'b1) begin
            $error("read of %h has no apb_pready after %0d pclk cycles", address, waited);
            errors++;
        end
        $display("read %h: apb_prdata %h apb_pslverr %b after %0d pclk cycles", address, apb_prdata, apb_pslverr, waited);
        reads++;
        #0.5;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
    endtask

    initial begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        #0.2;
        rst_core_n = 1'b1;
    end

    initial begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        #0.5;
        preset_n = 1'b1;

        // a read in the first pclk cycle after the APB reset, while the core still counts out its own
        apb_read(20'h00000);

        // reads once the core has left reset: ID, STATUS, a counter and the first rule's control
        repeat (16) @(posedge pclk);
        apb_read(20'h00000);
        apb_read(20'h00004);
        apb_read(20'h00010);
        apb_read(20'h01000);

        while (core_cycle < CORE_RESET_CYCLES + RUN_CYCLES) begin
            @(posedge clk_core);
        end
        apb_read(20'h00004);
        $display("tx_data other than zero in %0d cycles", tx_active);
        $display("reset_x_tb: %0d clk_core cycles, %0d pclk cycles, %0d reads, %0d errors", core_cycle, apb_cycle, reads, errors);
        $finish;
    end

endmodule
