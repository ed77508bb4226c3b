module jam_unpack (
    input  wire         clk,
    input  wire         rst,
    input  wire         codeword_lock,
    input  wire         in_valid,
    input  wire [259:0] in_data,
    input  wire         in_uncorrectable,
    input  wire         head_valid,
    input  wire [33:0]  head_bits,
    input  wire [57:0]  history,
    output reg          out_valid,
    output reg  [31:0]  out_data,
    output reg  [6:0]   out_tag,
    output reg  [7:0]   out_offset,
    output reg          frame_start
);

    localparam [23:0] CODE_IDLE  = 24'h4A4A4A;
    localparam [23:0] CODE_ALIGN = 24'h7B4A4A;
    localparam [23:0] CODE_SOF   = 24'h36B557;
    localparam [23:0] CODE_EOF   = 24'hD5D5B5;

    genvar bit_index;
    genvar dword;

    // look-ahead on the first packet of the next codeword
    reg  [33:0] head_held;
    wire [31:0] head_dword;
    wire        head_data_packet;
    wire        head_control_packet;
    wire        head_eof;
    wire        head_confirms;
    reg         lookahead_confirm;

    always @(posedge clk) begin
        if (head_valid)
            head_held <= head_bits;
    end

    // the next codeword's head arrives before this codeword leaves the decoder, so it
    // waits here and is descrambled when this codeword arrives, with the descrambler's
    // history, which then holds this codeword's corrected tail
    generate
        for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin : head_tap
            assign head_dword[bit_index] = head_held[bit_index + 2] ^ history[bit_index + 19] ^ history[bit_index];
        end
    endgenerate

    assign head_data_packet = (head_held[1:0] == 2'b10);
    assign head_control_packet = (head_held[1:0] == 2'b01);
    assign head_eof = (head_dword[31:8] == CODE_EOF);
    assign head_confirms = ~head_data_packet & ~(head_control_packet & ~head_eof & head_dword[0]);

    always @(posedge clk) begin
        if (in_valid)
            lookahead_confirm <= head_confirms;
    end

    // slot parsing
    wire [255:0] payload;
    wire [255:0] slot_value;
    wire [7:0]   slot_data;
    wire [7:0]   slot_error;
    wire [7:0]   slot_sof;
    wire [7:0]   slot_eof;
    wire [7:0]   slot_fill;

    assign payload = {in_data[259:132], in_data[129:2]};

    generate
        for (dword = 0; dword < 8; dword = dword + 1) begin : slot
            wire [1:0]  header;
            wire        control_packet;
            wire [23:0] code;

            assign header = (dword < 4) ? in_data[1:0] : in_data[131:130];
            assign control_packet = (header == 2'b01);

            if (dword % 4 == 0) begin : first
                assign slot_data[dword] = ~control_packet;
                assign slot_value[32*dword +: 32] = control_packet ? {payload[32*dword + 8 +: 24], 8'hBC} : payload[32*dword +: 32];
            end else begin : other
                assign slot_data[dword] = ~control_packet | payload[128*(dword/4) + dword%4 - 1];
                assign slot_value[32*dword +: 32] = payload[32*dword +: 32];
            end

            assign code = slot_value[32*dword + 8 +: 24];
            assign slot_error[dword] = in_uncorrectable | ~(header[0] ^ header[1]);
            assign slot_sof[dword] = ~slot_data[dword] & (code == CODE_SOF);
            assign slot_eof[dword] = ~slot_data[dword] & (code == CODE_EOF);
            assign slot_fill[dword] = ~slot_data[dword] & ((code == CODE_IDLE) | (code == CODE_ALIGN));
        end
    endgenerate

    // dword queue, head in entry 0
    reg [7:0]   pending;
    reg [255:0] queue_value;
    reg [7:0]   queue_data;
    reg [7:0]   queue_error;
    reg [7:0]   queue_sof;
    reg [7:0]   queue_eof;
    reg [7:0]   queue_fill;

    wire load;

    assign load = in_valid & codeword_lock;

    always @(posedge clk) begin
        if (rst)
            pending <= 8'd0;
        else if (load)
            pending <= 8'hFF;
        else
            pending <= {1'b0, pending[7:1]};
    end

    always @(posedge clk) begin
        if (load) begin
            queue_value <= slot_value;
            queue_data <= slot_data;
            queue_error <= slot_error;
            queue_sof <= slot_sof;
            queue_eof <= slot_eof;
            queue_fill <= slot_fill;
        end else begin
            queue_value <= {32'd0, queue_value[255:32]};
            queue_data <= {1'b0, queue_data[7:1]};
            queue_error <= {1'b0, queue_error[7:1]};
            queue_sof <= {1'b0, queue_sof[7:1]};
            queue_eof <= {1'b0, queue_eof[7:1]};
            queue_fill <= {1'b0, queue_fill[7:1]};
        end
    end

    // mark decision: the next data dword cancels, EOF or SOF confirms, and a mark
    // with no decision left in its codeword takes the look-ahead; the queue shifts
    // in empty entries, so the dwords behind the head are always entries 1 to 7
    wire [7:0] queue_decides;
    wire [7:0] later_confirm;

    assign queue_decides = queue_data | queue_sof | queue_eof;
    assign later_confirm[7] = lookahead_confirm;

    generate
        for (dword = 0; dword < 7; dword = dword + 1) begin : decision
            assign later_confirm[dword] = queue_decides[dword + 1] ? ~queue_data[dword + 1] : later_confirm[dword + 1];
        end
    endgenerate

    // frame state, offset and running crc
    reg        in_frame;
    reg [7:0]  frame_count;
    reg [31:0] crc;

    wire        current_valid;
    wire [31:0] current_value;
    wire        current_sof;
    wire        current_frame_data;
    wire        current_candidate;
    wire [31:0] crc_next;

    assign current_valid = pending[0];
    assign current_value = queue_value[31:0];
    assign current_sof = queue_sof[0];
    assign current_frame_data = queue_data[0] & in_frame;
    assign current_candidate = current_frame_data & (current_value == ~crc);

    jam_crc32_step u_crc_step (
        .crc_in  (crc),
        .data    (current_value),
        .crc_out (crc_next)
    );

    always @(posedge clk) begin
        if (rst) begin
            in_frame <= 1'b0;
        end else if (current_valid) begin
            if (current_sof)
                in_frame <= 1'b1;
            else if (queue_eof[0])
                in_frame <= 1'b0;
        end else if (~codeword_lock) begin
            in_frame <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (current_valid & current_sof) begin
            crc <= 32'hFFFFFFFF;
            frame_count <= 8'd0;
        end else if (current_valid & current_frame_data) begin
            crc <= crc_next;
            if (frame_count != 8'd255)
                frame_count <= frame_count + 8'd1;
        end
    end

    // output register
    always @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            frame_start <= 1'b0;
        end else begin
            out_valid <= current_valid;
            frame_start <= current_valid & current_sof;
        end
    end

    always @(posedge clk) begin
        out_data <= current_value;
        out_tag[0] <= queue_data[0];
        out_tag[1] <= in_frame & ~current_sof;
        out_tag[2] <= current_sof;
        out_tag[3] <= queue_eof[0];
        out_tag[4] <= queue_fill[0];
        out_tag[5] <= current_candidate & later_confirm[0];
        out_tag[6] <= queue_error[0];
        out_offset <= current_frame_data ? frame_count : 8'd255;
    end

endmodule
