`timescale 1ns/1ps

module jam_lane_tb;

    import jam_bench_env_pkg::*;

    jam_bench_if bus ();
    wire [15:0] scan_out;

    // Outputs reach the interface only when they change. Verilator wakes a virtual interface's readers
    // on every write of a member, so a netlist that writes its output port in the same block as it
    // reads an input from the interface would otherwise wake itself without end.
    wire [19:0] tx_data;
    wire [7:0]  trig_out;
    wire [31:0] apb_prdata;
    wire        apb_pready;
    wire        apb_pslverr;

    always @* if (bus.tx_data !== tx_data) bus.tx_data = tx_data;
    always @* if (bus.trig_out !== trig_out) bus.trig_out = trig_out;
    always @* if (bus.apb_prdata !== apb_prdata) bus.apb_prdata = apb_prdata;
    always @* if (bus.apb_pready !== apb_pready) bus.apb_pready = apb_pready;
    always @* if (bus.apb_pslverr !== apb_pslverr) bus.apb_pslverr = apb_pslverr;

    jam_lane dut (
        .clk_core    (bus.clk_core),
        .rst_core_n  (bus.rst_core_n),
        .rx_data     (bus.rx_data),
        .tx_data     (tx_data),
        .trig_in     (bus.trig_in),
        .trig_out    (trig_out),
        .pclk        (bus.pclk),
        .preset_n    (bus.preset_n),
        .apb_paddr   (bus.apb_paddr),
        .apb_psel    (bus.apb_psel),
        .apb_penable (bus.apb_penable),
        .apb_pwrite  (bus.apb_pwrite),
        .apb_pwdata  (bus.apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_in     (16'd0),
        .scan_out    (scan_out),
        .scan_en     (1'b0),
        .test_mode   (1'b0)
    );

    // pclk edges fall on odd picoseconds, so they never meet clk_core's
    real period_ns = 0.888888;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.888888;
        forever #(period_ns / 2.0) bus.clk_core = ~bus.clk_core;
    end

    initial begin
        #1.301;
        forever #2.0 bus.pclk = ~bus.pclk;
    end

    jam_bench bench;
    string    test_name = "workload";

    initial begin
        bench = new(bus);
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if (!$value$plusargs("max_failures=%d", bench.max_failures)) bench.max_failures = 1;
        $display("run %s, clk_core period %0.6f ns", test_name, period_ns);
        fork
            bench.apb_engine();
        join_none
        #1;
        bench.run(test_name);
    end

    // the bench samples the outputs before this edge and sets the inputs of the next cycle
    always @(posedge bus.clk_core) begin
        if (bench != null) begin
            bench.clock_edge();
            bus.rx_data <= bench.rx_next;
            bus.trig_in <= bench.trig_next;
        end
    end

    // watchdog
    initial begin
        #300000.0;
        bench.fail("watchdog: the run did not end within 300 us");
        bench.finish_run();
    end

endmodule
