module jam_lane #(
    parameter RULES = 20
) (
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire [19:0] rx_data,
    output wire [19:0] tx_data,
    input  wire [7:0]  trig_in,
    output wire [7:0]  trig_out,
    input  wire        pclk,
    input  wire        preset_n,
    input  wire [19:0] apb_paddr,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [31:0] apb_pwdata,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out,
    input  wire        scan_en,
    input  wire        test_mode
);

    // resets
    wire core_rst;
    wire apb_rst;

    jam_reset_sync u_core_reset (
        .clk       (clk_core),
        .rst_n     (rst_core_n),
        .test_mode (test_mode),
        .rst       (core_rst)
    );

    jam_reset_sync u_apb_reset (
        .clk       (pclk),
        .rst_n     (preset_n),
        .test_mode (test_mode),
        .rst       (apb_rst)
    );

    // receive
    wire         slip_bit;
    wire         slip_packet;
    wire         cw_valid;
    wire [299:0] cw_data;
    wire         head_valid;
    wire [33:0]  head_bits;

    jam_rx_gearbox u_rx_gearbox (
        .clk          (clk_core),
        .rst          (core_rst),
        .rx_data      (rx_data),
        .slip_bit     (slip_bit),
        .slip_packet  (slip_packet),
        .cw_valid     (cw_valid),
        .cw_data      (cw_data),
        .head_valid   (head_valid),
        .head_bits    (head_bits)
    );

    wire         dec_valid;
    wire [259:0] dec_data;
    wire         dec_uncorrectable;
    wire [1:0]   dec_corrected;

    jam_rs_decoder u_rs_decoder (
        .clk               (clk_core),
        .rst               (core_rst),
        .in_valid          (cw_valid),
        .in_codeword       (cw_data),
        .out_valid         (dec_valid),
        .out_data          (dec_data),
        .out_uncorrectable (dec_uncorrectable),
        .out_corrected     (dec_corrected)
    );

    wire packet_lock;
    wire codeword_lock;
    wire lock_loss;

    jam_block_lock u_block_lock (
        .clk               (clk_core),
        .rst               (core_rst),
        .cw_valid          (cw_valid),
        .header_a          (cw_data[1:0]),
        .header_b          (cw_data[151:150]),
        .dec_valid         (dec_valid),
        .dec_uncorrectable (dec_uncorrectable),
        .slip_bit          (slip_bit),
        .slip_packet       (slip_packet),
        .packet_lock       (packet_lock),
        .codeword_lock     (codeword_lock),
        .lock_loss         (lock_loss)
    );

    wire         ds_valid;
    wire [259:0] ds_data;
    wire         ds_uncorrectable;
    wire [57:0]  ds_history;

    jam_descrambler u_descrambler (
        .clk               (clk_core),
        .rst               (core_rst),
        .in_valid          (dec_valid),
        .in_data           (dec_data),
        .in_uncorrectable  (dec_uncorrectable),
        .out_valid         (ds_valid),
        .out_data          (ds_data),
        .out_uncorrectable (ds_uncorrectable),
        .history           (ds_history)
    );

    wire        dword_valid;
    wire [31:0] dword_data;
    wire [6:0]  dword_tag;
    wire [7:0]  dword_offset;
    wire        frame_start;

    jam_unpack u_unpack (
        .clk              (clk_core),
        .rst              (core_rst),
        .codeword_lock    (codeword_lock),
        .in_valid         (ds_valid),
        .in_data          (ds_data),
        .in_uncorrectable (ds_uncorrectable),
        .head_valid       (head_valid),
        .head_bits        (head_bits),
        .history          (ds_history),
        .out_valid        (dword_valid),
        .out_data         (dword_data),
        .out_tag          (dword_tag),
        .out_offset       (dword_offset),
        .frame_start      (frame_start)
    );

    // triggers
    wire [7:0]         trig_sample;
    wire [8*RULES-1:0] trig_request;

    jam_trigger #(
        .RULES (RULES)
    ) u_trigger (
        .clk          (clk_core),
        .rst          (core_rst),
        .trig_in      (trig_in),
        .trig_sample  (trig_sample),
        .trig_request (trig_request),
        .trig_out     (trig_out)
    );

    // configuration and entry buses
    wire         cfg_write;
    wire         cfg_read;
    wire [4:0]   cfg_rule;
    wire [1:0]   cfg_reg;
    wire [31:0]  cfg_wdata;
    wire [32*RULES-1:0] cfg_rdata;

    wire         entry_request;
    wire         entry_write;
    wire [4:0]   entry_rule;
    wire [7:0]   entry_address;
    wire [127:0] entry_wdata;
    wire [RULES-1:0]    entry_done;
    wire [RULES-1:0]    entry_rvalid;
    wire [32*RULES-1:0] entry_rdata;

    wire        template_request;
    wire        template_write;
    wire [7:0]  template_address;
    wire        template_done;
    wire        template_rvalid;
    wire [31:0] template_rdata;

    // rules
    wire [RULES-1:0]    fire;
    wire [RULES-1:0]    proposal_valid;
    wire [2*RULES-1:0]  proposal_op;
    wire [32*RULES-1:0] proposal_data;
    wire [8*RULES-1:0]  proposal_start;
    wire [3*RULES-1:0]  proposal_length;
    wire [RULES-1:0]    proposal_recompute;

    genvar index;
    generate
        for (index = 0; index < RULES; index = index + 1) begin : rule
            jam_rule_unit #(
                .INDEX (index),
                .RULES (RULES)
            ) u_rule (
                .clk                (clk_core),
                .rst                (core_rst),
                .scan_en            (scan_en),
                .in_valid           (dword_valid),
                .in_data            (dword_data),
                .in_tag             (dword_tag),
                .in_offset          (dword_offset),
                .trig_sample        (trig_sample),
                .fire_all           (fire),
                .cfg_write          (cfg_write),
                .cfg_read           (cfg_read),
                .cfg_rule           (cfg_rule),
                .cfg_reg            (cfg_reg),
                .cfg_wdata          (cfg_wdata),
                .cfg_rdata          (cfg_rdata[32*index +: 32]),
                .entry_request      (entry_request),
                .entry_write        (entry_write),
                .entry_rule         (entry_rule),
                .entry_address      (entry_address),
                .entry_wdata        (entry_wdata),
                .entry_done         (entry_done[index]),
                .entry_rvalid       (entry_rvalid[index]),
                .entry_rdata        (entry_rdata[32*index +: 32]),
                .fire               (fire[index]),
                .proposal_valid     (proposal_valid[index]),
                .proposal_op        (proposal_op[2*index +: 2]),
                .proposal_data      (proposal_data[32*index +: 32]),
                .proposal_start     (proposal_start[8*index +: 8]),
                .proposal_length    (proposal_length[3*index +: 3]),
                .proposal_recompute (proposal_recompute[index]),
                .trig_request       (trig_request[8*index +: 8])
            );
        end
    endgenerate

    // merge and insert
    wire        merge_valid;
    wire [31:0] merge_data;
    wire [6:0]  merge_tag;
    wire [1:0]  merge_op;
    wire [7:0]  merge_start;
    wire [2:0]  merge_length;
    wire        merge_recompute;

    jam_merge #(
        .RULES (RULES)
    ) u_merge (
        .clk                (clk_core),
        .rst                (core_rst),
        .in_valid           (dword_valid),
        .in_data            (dword_data),
        .in_tag             (dword_tag),
        .proposal_valid     (proposal_valid),
        .proposal_op        (proposal_op),
        .proposal_data      (proposal_data),
        .proposal_start     (proposal_start),
        .proposal_length    (proposal_length),
        .proposal_recompute (proposal_recompute),
        .out_valid          (merge_valid),
        .out_data           (merge_data),
        .out_tag            (merge_tag),
        .out_op             (merge_op),
        .out_start          (merge_start),
        .out_length         (merge_length),
        .out_recompute      (merge_recompute)
    );

    wire        edit_valid;
    wire [31:0] edit_data;
    wire [7:0]  edit_tag;
    wire [6:0]  fifo_level;
    wire        insert_busy;
    wire        insert_refused;

    jam_insert u_insert (
        .clk              (clk_core),
        .rst              (core_rst),
        .scan_en          (scan_en),
        .in_valid         (merge_valid),
        .in_data          (merge_data),
        .in_tag           (merge_tag),
        .in_op            (merge_op),
        .in_start         (merge_start),
        .in_length        (merge_length),
        .in_recompute     (merge_recompute),
        .fifo_level       (fifo_level),
        .template_request (template_request),
        .template_write   (template_write),
        .template_address (template_address),
        .template_wdata   (entry_wdata[63:0]),
        .template_done    (template_done),
        .template_rvalid  (template_rvalid),
        .template_rdata   (template_rdata),
        .out_valid        (edit_valid),
        .out_data         (edit_data),
        .out_tag          (edit_tag),
        .busy             (insert_busy),
        .refused          (insert_refused)
    );

    // transmit
    wire fill_dropped;
    wire dword_lost;
    wire crc_replaced;

    jam_transmit u_transmit (
        .clk           (clk_core),
        .rst           (core_rst),
        .codeword_lock (codeword_lock),
        .rx_cw_valid   (cw_valid),
        .in_valid      (edit_valid),
        .in_data       (edit_data),
        .in_tag        (edit_tag),
        .fifo_level    (fifo_level),
        .fill_dropped  (fill_dropped),
        .dword_lost    (dword_lost),
        .crc_replaced  (crc_replaced),
        .tx_data       (tx_data)
    );

    // registers
    wire        request_valid;
    wire        request_write;
    wire [19:0] request_address;
    wire [31:0] request_wdata;
    wire        response_valid;
    wire        response_error;
    wire [31:0] response_rdata;
    wire        core_ready;

    jam_apb_bridge u_apb_bridge (
        .pclk            (pclk),
        .apb_rst         (apb_rst),
        .apb_paddr       (apb_paddr),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .clk             (clk_core),
        .rst             (core_rst),
        .core_ready      (core_ready),
        .request_valid   (request_valid),
        .request_write   (request_write),
        .request_address (request_address),
        .request_wdata   (request_wdata),
        .response_valid  (response_valid),
        .response_error  (response_error),
        .response_rdata  (response_rdata)
    );

    jam_regs #(
        .RULES (RULES)
    ) u_regs (
        .clk               (clk_core),
        .rst               (core_rst),
        .core_ready        (core_ready),
        .request_valid     (request_valid),
        .request_write     (request_write),
        .request_address   (request_address),
        .request_wdata     (request_wdata),
        .response_valid    (response_valid),
        .response_error    (response_error),
        .response_rdata    (response_rdata),
        .packet_lock       (packet_lock),
        .codeword_lock     (codeword_lock),
        .insert_busy       (insert_busy),
        .fifo_level        (fifo_level),
        .dec_valid         (dec_valid),
        .dec_uncorrectable (dec_uncorrectable),
        .dec_corrected     (dec_corrected),
        .lock_loss         (lock_loss),
        .insert_refused    (insert_refused),
        .fill_dropped      (fill_dropped),
        .dword_lost        (dword_lost),
        .crc_replaced      (crc_replaced),
        .frame_start       (frame_start),
        .cfg_write         (cfg_write),
        .cfg_read          (cfg_read),
        .cfg_rule          (cfg_rule),
        .cfg_reg           (cfg_reg),
        .cfg_wdata         (cfg_wdata),
        .cfg_rdata         (cfg_rdata),
        .entry_request     (entry_request),
        .entry_write       (entry_write),
        .entry_rule        (entry_rule),
        .entry_address     (entry_address),
        .entry_wdata       (entry_wdata),
        .entry_done        (entry_done),
        .entry_rvalid      (entry_rvalid),
        .entry_rdata       (entry_rdata),
        .template_request  (template_request),
        .template_write    (template_write),
        .template_address  (template_address),
        .template_done     (template_done),
        .template_rvalid   (template_rvalid),
        .template_rdata    (template_rdata)
    );

    // scan chains are stitched in the layout
    assign scan_out = 16'b0;

endmodule
