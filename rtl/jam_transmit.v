module jam_transmit (
    input  wire        clk,
    input  wire        rst,
    input  wire        codeword_lock,
    input  wire        rx_cw_valid,
    input  wire        in_valid,
    input  wire [31:0] in_data,
    input  wire [7:0]  in_tag,
    output wire [6:0]  fifo_level,
    output wire        fill_dropped,
    output wire        dword_lost,
    output wire        crc_replaced,
    output wire [19:0] tx_data
);

    // a codeword is decided 6 cycles before its word 0 leaves (plan, assembly,
    // scrambler, encoder, gearbox, port register) and word 0 is due 33 cycles
    // after rx_cw_valid, so the first decision on the received phase comes 12
    // cycles after the rx_cw_valid that takes it
    localparam [3:0] LAST_PHASE = 4'd14;
    localparam [3:0] TAKE_WAIT = 4'd11;

    // codeword schedule, with held decisions on the old phase until the
    // first new one, so that only the codeword then in progress is cut short
    reg  [3:0] phase;
    reg  [3:0] take_wait;
    reg        take_pending;
    reg        aligned;
    reg        decide;
    reg        hold;

    wire       take_start;
    wire       take_end;
    wire [3:0] phase_next;
    wire [3:0] wait_next;
    wire       pending_next;
    wire       end_next;

    assign take_start = codeword_lock & rx_cw_valid & ~aligned & ~take_pending;
    assign take_end = take_pending & (take_wait == 4'd0);
    assign phase_next = decide ? 4'd0 : phase + 4'd1;
    assign wait_next = take_start ? TAKE_WAIT : take_wait - 4'd1;
    assign pending_next = codeword_lock & (take_start | (take_pending & ~take_end));
    assign end_next = pending_next & (wait_next == 4'd0);

    always @(posedge clk) begin
        if (rst) begin
            phase <= 4'd0;
            take_pending <= 1'b0;
            aligned <= 1'b0;
            decide <= 1'b0;
            hold <= 1'b0;
        end else begin
            phase <= phase_next;
            take_pending <= pending_next;
            aligned <= codeword_lock & (aligned | take_end);
            decide <= (phase_next == LAST_PHASE) | end_next;
            hold <= pending_next & ~end_next;
        end
    end

    always @(posedge clk) begin
        take_wait <= wait_next;
    end

    // slip FIFO
    wire        take_valid;
    wire [3:0]  take_count;
    wire        fifo_valid;
    wire [31:0] fifo_data;
    wire [7:0]  fifo_tag;

    jam_slip_fifo u_slip_fifo (
        .clk          (clk),
        .rst          (rst),
        .in_valid     (in_valid),
        .in_data      (in_data),
        .in_tag       (in_tag),
        .take_valid   (take_valid),
        .take_count   (take_count),
        .out_valid    (fifo_valid),
        .out_data     (fifo_data),
        .out_tag      (fifo_tag),
        .level        (fifo_level),
        .fill_dropped (fill_dropped),
        .dword_lost   (dword_lost)
    );

    // crc update
    wire        crc_valid;
    wire [31:0] crc_data;
    wire [7:0]  crc_tag;

    jam_crc_update u_crc_update (
        .clk          (clk),
        .rst          (rst),
        .in_valid     (fifo_valid),
        .in_data      (fifo_data),
        .in_tag       (fifo_tag),
        .out_valid    (crc_valid),
        .out_data     (crc_data),
        .out_tag      (crc_tag),
        .crc_replaced (crc_replaced)
    );

    // packer
    wire         packet_valid;
    wire [259:0] packet_data;

    jam_packer u_packer (
        .clk        (clk),
        .rst        (rst),
        .in_valid   (crc_valid),
        .in_data    (crc_data),
        .in_tag     (crc_tag),
        .decide     (decide),
        .hold       (hold),
        .take_valid (take_valid),
        .take_count (take_count),
        .out_valid  (packet_valid),
        .out_data   (packet_data)
    );

    // scrambler
    wire         scrambled_valid;
    wire [259:0] scrambled_data;

    jam_scrambler u_scrambler (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (packet_valid),
        .in_data   (packet_data),
        .out_valid (scrambled_valid),
        .out_data  (scrambled_data)
    );

    // rs encoder
    wire         codeword_valid;
    wire [299:0] codeword;

    jam_rs_encoder u_rs_encoder (
        .clk          (clk),
        .rst          (rst),
        .in_valid     (scrambled_valid),
        .in_data      (scrambled_data),
        .out_valid    (codeword_valid),
        .out_codeword (codeword)
    );

    // transmit gearbox
    jam_tx_gearbox u_tx_gearbox (
        .clk         (clk),
        .rst         (rst),
        .in_valid    (codeword_valid),
        .in_codeword (codeword),
        .tx_data     (tx_data)
    );

endmodule
