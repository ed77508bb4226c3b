`timescale 1ns/1ps

module scan_shift_tb;

    parameter CYCLES = 2048;

    reg         clock;
    reg  [15:0] scan_in;
    wire [15:0] scan_out;
    wire [19:0] tx_data;
    wire [7:0]  trig_out;
    wire [31:0] apb_prdata;
    wire        apb_pready;
    wire        apb_pslverr;

    reg  [15:0]   stimulus [0:CYCLES-1];
    reg  [8*1024-1:0] stimulus_file;
    reg  [8*1024-1:0] response_file;
    integer       response;
    integer       cycle;

    // shift mode: both clocks at 100 MHz in phase, resets released
    jam_lane dut (
        .clk_core    (clock),
        .rst_core_n  (1'b1),
        .rx_data     (20'b0),
        .tx_data     (tx_data),
        .trig_in     (8'b0),
        .trig_out    (trig_out),
        .pclk        (clock),
        .preset_n    (1'b1),
        .apb_paddr   (20'b0),
        .apb_psel    (1'b0),
        .apb_penable (1'b0),
        .apb_pwrite  (1'b0),
        .apb_pwdata  (32'b0),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .scan_in     (scan_in),
        .scan_out    (scan_out),
        .scan_en     (1'b1),
        .test_mode   (1'b1)
    );

    initial begin
        clock = 1'b0;
        forever #5 clock = ~clock;
    end

    // scan_out is sampled and scan_in changed at the falling edge, half a period from either capture
    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)) begin
            $display("scan_shift_tb: +stimulus= and +response= are needed");
            $finish;
        end
        $readmemh(stimulus_file, stimulus);
        response = $fopen(response_file, "w");
        scan_in = 16'b0;
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            @(negedge clock);
            $fwrite(response, "%h\n", scan_out);
            scan_in = stimulus[cycle];
        end
        $fclose(response);
        $finish;
    end

endmodule
