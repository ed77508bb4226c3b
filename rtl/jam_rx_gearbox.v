module jam_rx_gearbox (
    input  wire         clk,
    input  wire         rst,
    input  wire [19:0]  rx_data,
    input  wire         slip_bit,
    input  wire         slip_packet,
    output reg          cw_valid,
    output wire [299:0] cw_data,
    output reg          head_valid,
    output wire [33:0]  head_bits
);

    reg  [19:0]  rx_word;
    reg  [19:0]  last_word;
    reg  [4:0]   bit_offset;
    reg  [3:0]   word_phase;
    reg          garbled;
    reg  [19:0]  aligned;
    reg  [3:0]   aligned_phase;
    reg  [279:0] assembly;

    // port register
    always @(posedge clk) begin
        rx_word <= rx_data;
        last_word <= rx_word;
    end

    // word alignment
    wire [38:0] window;
    wire [38:0] shifted;
    wire [19:0] aligned_word;

    assign window = {rx_word[18:0], last_word};
    assign shifted = window >> bit_offset;
    assign aligned_word = shifted[19:0];

    // slips, with the offset compares kept in registers off the phase path
    reg        offset_last;
    reg        offset_high;
    reg  [4:0] next_offset;
    reg  [3:0] next_phase;
    wire [3:0] phase_plus_one;
    wire [3:0] phase_plus_eight;
    wire [3:0] phase_plus_nine;
    wire       slip;
    wire       last_slot;

    assign slip = slip_bit | slip_packet;
    assign last_slot = (word_phase == 4'd14);
    assign phase_plus_one = last_slot ? 4'd0 : word_phase + 4'd1;
    assign phase_plus_eight = (word_phase >= 4'd7) ? word_phase - 4'd7 : word_phase + 4'd8;
    assign phase_plus_nine = (word_phase >= 4'd6) ? word_phase - 4'd6 : word_phase + 4'd9;

    // a slip past a word boundary skips words, so the phase advances by 1 less the words skipped
    always @(*) begin
        next_offset = bit_offset;
        next_phase = phase_plus_one;
        if (slip_packet) begin
            if (offset_high) begin
                next_offset = bit_offset - 5'd10;
                next_phase = phase_plus_eight;
            end else begin
                next_offset = bit_offset + 5'd10;
                next_phase = phase_plus_nine;
            end
        end else if (slip_bit) begin
            if (offset_last) begin
                next_offset = 5'd0;
                next_phase = word_phase;
            end else begin
                next_offset = bit_offset + 5'd1;
            end
        end
    end

    // control state
    always @(posedge clk) begin
        if (rst) begin
            bit_offset <= 5'd0;
            offset_last <= 1'b0;
            offset_high <= 1'b0;
            word_phase <= 4'd0;
            garbled <= 1'b1;
            cw_valid <= 1'b0;
            head_valid <= 1'b0;
        end else begin
            bit_offset <= next_offset;
            offset_last <= (next_offset == 5'd19);
            offset_high <= (next_offset >= 5'd10);
            word_phase <= next_phase;
            cw_valid <= last_slot & ~garbled;
            head_valid <= (word_phase == 4'd1);

            // drop the codeword a slip cuts
            if (slip)
                garbled <= 1'b1;
            else if (last_slot)
                garbled <= 1'b0;
        end
    end

    // codeword assembly
    integer slot;

    always @(posedge clk) begin
        aligned <= aligned_word;
        aligned_phase <= word_phase;
        for (slot = 0; slot < 14; slot = slot + 1) begin
            if (aligned_phase == slot[3:0])
                assembly[20*slot +: 20] <= aligned;
        end
    end

    // the last slot is used straight from the aligned register, so cw_data holds
    // only while cw_valid is high; the next codeword's first slots sit beside the
    // tail of this one two cycles later, when head_valid is high
    assign cw_data = {aligned, assembly};
    assign head_bits = {aligned[13:0], assembly[19:0]};

endmodule
