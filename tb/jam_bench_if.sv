interface jam_bench_if;
    logic        clk_core = 1'b0;
    logic        rst_core_n = 1'b0;
    logic [19:0] rx_data = 20'd0;
    logic [19:0] tx_data;
    logic [7:0]  trig_in = 8'd0;
    logic [7:0]  trig_out;
    logic        pclk = 1'b0;
    logic        preset_n = 1'b0;
    logic [19:0] apb_paddr = 20'd0;
    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [31:0] apb_pwdata = 32'd0;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
endinterface
