module jam_block_lock (
    input  wire       clk,
    input  wire       rst,
    input  wire       cw_valid,
    input  wire [1:0] header_a,
    input  wire [1:0] header_b,
    input  wire       dec_valid,
    input  wire       dec_uncorrectable,
    output reg        slip_bit,
    output reg        slip_packet,
    output reg        packet_lock,
    output reg        codeword_lock,
    output reg        lock_loss
);

    reg [3:0] good_headers;
    reg [1:0] bad_headers;
    reg [1:0] good_decodes;
    reg [1:0] bad_decodes;

    wire headers_valid;
    wire decode_event;

    assign headers_valid = (header_a[0] ^ header_a[1]) & (header_b[0] ^ header_b[1]);
    assign decode_event = dec_valid & packet_lock;

    always @(posedge clk) begin
        if (rst) begin
            packet_lock <= 1'b0;
            codeword_lock <= 1'b0;
            good_headers <= 4'd0;
            bad_headers <= 2'd0;
            good_decodes <= 2'd0;
            bad_decodes <= 2'd0;
            slip_bit <= 1'b0;
            slip_packet <= 1'b0;
            lock_loss <= 1'b0;
        end else begin
            slip_bit <= 1'b0;
            slip_packet <= 1'b0;
            lock_loss <= 1'b0;

            // hunting
            if (cw_valid & ~packet_lock) begin
                if (~headers_valid) begin
                    slip_bit <= 1'b1;
                    good_headers <= 4'd0;
                end else if (good_headers == 4'd15) begin
                    packet_lock <= 1'b1;
                    good_headers <= 4'd0;
                    bad_headers <= 2'd0;
                    good_decodes <= 2'd0;
                    bad_decodes <= 2'd0;
                end else begin
                    good_headers <= good_headers + 4'd1;
                end
            end

            // decode results
            if (decode_event & ~codeword_lock) begin
                if (dec_uncorrectable) begin
                    good_decodes <= 2'd0;
                    if (bad_decodes == 2'd3) begin
                        slip_packet <= 1'b1;
                        bad_decodes <= 2'd0;
                        bad_headers <= 2'd0;
                    end else begin
                        bad_decodes <= bad_decodes + 2'd1;
                    end
                end else begin
                    bad_decodes <= 2'd0;
                    if (good_decodes == 2'd3) begin
                        codeword_lock <= 1'b1;
                        good_decodes <= 2'd0;
                    end else begin
                        good_decodes <= good_decodes + 2'd1;
                    end
                end
            end

            if (decode_event & codeword_lock) begin
                if (~dec_uncorrectable) begin
                    bad_decodes <= 2'd0;
                end else if (bad_decodes == 2'd3) begin
                    codeword_lock <= 1'b0;
                    lock_loss <= 1'b1;
                    bad_decodes <= 2'd0;
                    good_decodes <= 2'd0;
                end else begin
                    bad_decodes <= bad_decodes + 2'd1;
                end
            end

            // header loss from either lock state; decoder results trail the headers
            // by 7 cycles and never share a cycle with them, but this block wins if they do
            if (cw_valid & packet_lock) begin
                if (headers_valid) begin
                    bad_headers <= 2'd0;
                end else if (bad_headers == 2'd3) begin
                    packet_lock <= 1'b0;
                    codeword_lock <= 1'b0;
                    lock_loss <= codeword_lock;
                    good_headers <= 4'd0;
                    bad_headers <= 2'd0;
                end else begin
                    bad_headers <= bad_headers + 2'd1;
                end
            end
        end
    end

endmodule
