module jam_regs #(
    parameter RULES = 16
) (
    input  wire                clk,
    input  wire                rst,
    output reg                 core_ready,
    input  wire                request_valid,
    input  wire                request_write,
    input  wire [19:0]         request_address,
    input  wire [31:0]         request_wdata,
    output reg                 response_valid,
    output reg                 response_error,
    output reg  [31:0]         response_rdata,
    input  wire                packet_lock,
    input  wire                codeword_lock,
    input  wire                insert_busy,
    input  wire [6:0]          fifo_level,
    input  wire                dec_valid,
    input  wire                dec_uncorrectable,
    input  wire [1:0]          dec_corrected,
    input  wire                lock_loss,
    input  wire                insert_refused,
    input  wire                fill_dropped,
    input  wire                dword_lost,
    input  wire                crc_replaced,
    input  wire                frame_start,
    output reg                 cfg_write,
    output reg                 cfg_read,
    output wire [4:0]          cfg_rule,
    output wire [1:0]          cfg_reg,
    output wire [31:0]         cfg_wdata,
    input  wire [32*RULES-1:0] cfg_rdata,
    output reg                 entry_request,
    output wire                entry_write,
    output wire [4:0]          entry_rule,
    output wire [7:0]          entry_address,
    output wire [127:0]        entry_wdata,
    input  wire [RULES-1:0]    entry_done,
    input  wire [RULES-1:0]    entry_rvalid,
    input  wire [32*RULES-1:0] entry_rdata,
    output reg                 template_request,
    output wire                template_write,
    output wire [7:0]          template_address,
    input  wire                template_done,
    input  wire                template_rvalid,
    input  wire [31:0]         template_rdata
);

    localparam [4:0] TEMPLATE = 5'd31;
    localparam [7:0] RULE_COUNT = RULES[7:0];
    localparam [5:0] RULE_LIMIT = RULES[5:0];

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] ACCESS = 3'd1;
    localparam [2:0] RULE_WAIT = 3'd2;
    localparam [2:0] RULE_ANSWER = 3'd3;
    localparam [2:0] ENTRY = 3'd4;

    // core-in-reset flag
    // The flag is held for 32 cycles after the reset, not the 10 that pclk
    // needs to see it. A request or toggle change that pclk makes before it
    // sees the flag reaches the bridge up to about 22 cycles after it is set,
    // and the bridge must still be following the toggle then, or it could
    // take that request after the reset or wait for a toggle that never comes.
    reg [4:0] ready_count;

    always @(posedge clk) begin
        if (rst) begin
            ready_count <= 5'd0;
            core_ready <= 1'b0;
        end else if (!core_ready) begin
            ready_count <= ready_count + 5'd1;
            core_ready <= &ready_count;
        end
    end

    // address decode
    wire [6:0] word = request_address[8:2];
    wire [4:0] rule_number = request_address[9:5];
    wire       low_page = request_address[19:9] == 11'd0;
    wire       rule_page = request_address[19:10] == 10'd4;
    wire       rule_hit = rule_page && !request_address[4] && {1'b0, rule_number} < RULE_LIMIT;

    reg local_word;

    always @* begin
        case (word)
            7'd0, 7'd1: local_word = 1'b1;
            7'd4, 7'd5, 7'd6, 7'd7: local_word = 1'b1;
            7'd8, 7'd9, 7'd10, 7'd11: local_word = 1'b1;
            7'd64, 7'd65, 7'd66, 7'd67, 7'd68: local_word = 1'b1;
            7'd72, 7'd73, 7'd74, 7'd75: local_word = 1'b1;
            default: local_word = 1'b0;
        endcase
    end

    reg [2:0] state;
    reg       access_local;
    reg       access_rule;

    always @(posedge clk) begin
        if (request_valid) begin
            access_local <= low_page && local_word;
            access_rule <= rule_hit;
        end
    end

    // The bridge holds the request fields until its next request, so they
    // drive the configuration bus directly.
    assign cfg_rule = rule_number;
    assign cfg_reg = request_address[3:2];
    assign cfg_wdata = request_wdata;

    // access kinds
    wire in_access = state == ACCESS;
    wire local_write = in_access && access_local && request_write;
    wire command_write = local_write && word == 7'd68;
    wire [4:0] new_target = request_wdata[28:24];
    wire target_valid = {1'b0, new_target} < RULE_LIMIT || new_target == TEMPLATE;
    wire entry_start = command_write && target_valid;
    wire rule_read = in_access && access_rule && !request_write;

    // event counters
    reg [7:0] event_pulse;

    always @(posedge clk) begin
        if (rst) begin
            event_pulse <= 8'd0;
        end else begin
            event_pulse[0] <= dec_valid && dec_corrected != 2'd0;
            event_pulse[1] <= dec_valid && dec_uncorrectable;
            event_pulse[2] <= lock_loss;
            event_pulse[3] <= insert_refused && codeword_lock;
            event_pulse[4] <= fill_dropped && codeword_lock;
            event_pulse[5] <= dword_lost && codeword_lock;
            event_pulse[6] <= crc_replaced && codeword_lock;
            event_pulse[7] <= frame_start && codeword_lock;
        end
    end

    wire [255:0] counts;

    genvar index;
    generate
        for (index = 0; index < 8; index = index + 1) begin : counter
            reg [31:0] count;
            wire clear = local_write && word == 7'd4 + index;

            // an event in the clearing cycle counts after the clear
            always @(posedge clk) begin
                if (rst) begin
                    count <= 32'd0;
                end else if (clear) begin
                    count <= {31'd0, event_pulse[index]};
                end else if (event_pulse[index]) begin
                    count <= count + 32'd1;
                end
            end

            assign counts[32*index +: 32] = count;
        end
    endgenerate

    // staging
    reg [127:0] stage;

    generate
        for (index = 0; index < 4; index = index + 1) begin : staging
            always @(posedge clk) begin
                if (local_write && word == 7'd64 + index) begin
                    stage[32*index +: 32] <= request_wdata;
                end
            end
        end
    endgenerate

    assign entry_wdata = stage;

    // entry command
    reg       command_write_bit;
    reg [4:0] command_target;
    reg [7:0] command_address;

    always @(posedge clk) begin
        if (rst) begin
            command_write_bit <= 1'b0;
            command_target <= 5'd0;
            command_address <= 8'd0;
        end else if (entry_start) begin
            command_write_bit <= request_wdata[31];
            command_target <= new_target;
            command_address <= request_wdata[7:0];
        end
    end

    assign entry_write = command_write_bit;
    assign entry_rule = command_target;
    assign entry_address = command_address;
    assign template_write = command_write_bit;
    assign template_address = command_address;

    // the template answers on line 31 of the target
    wire [31:0] done_lines = {template_done, {(31-RULES){1'b0}}, entry_done};
    wire [31:0] beat_lines = {template_rvalid, {(31-RULES){1'b0}}, entry_rvalid};
    wire [1023:0] data_lines = {template_rdata, {(31-RULES){32'd0}}, entry_rdata};
    wire command_template = command_target == TEMPLATE;
    wire entry_finished = done_lines[command_target];
    wire beat_valid = beat_lines[command_target];
    wire [1023:0] data_shifted = data_lines >> {command_target, 5'd0};
    wire [31:0] beat_data = data_shifted[31:0];
    wire [1:0] last_beat = command_template ? 2'd1 : 2'd3;

    reg [1:0] beat;
    reg       done_seen;

    wire final_beat = beat_valid && beat == last_beat;
    wire entry_complete = command_write_bit ? entry_finished : final_beat && (done_seen || entry_finished);

    always @(posedge clk) begin
        if (rst) begin
            entry_request <= 1'b0;
            template_request <= 1'b0;
        end else begin
            entry_request <= entry_start && new_target != TEMPLATE;
            template_request <= entry_start && new_target == TEMPLATE;
        end
    end

    always @(posedge clk) begin
        if (entry_start) begin
            beat <= 2'd0;
            done_seen <= 1'b0;
        end else begin
            if (beat_valid) begin
                beat <= beat + 2'd1;
            end
            if (entry_finished) begin
                done_seen <= 1'b1;
            end
        end
    end

    // readback
    reg [127:0] readback;

    always @(posedge clk) begin
        if (state == ENTRY && !command_write_bit && beat_valid) begin
            case (beat)
                2'd0: readback[31:0] <= beat_data;
                2'd1: readback[63:32] <= beat_data;
                2'd2: readback[95:64] <= beat_data;
                default: readback[127:96] <= beat_data;
            endcase
        end else if (entry_start && new_target == TEMPLATE && !request_wdata[31]) begin
            readback[127:64] <= 64'd0;
        end
    end

    // local read
    reg [31:0] read_value;

    always @* begin
        case (word)
            7'd0: read_value = {24'h4A4C01, RULE_COUNT};
            7'd1: read_value = {17'd0, fifo_level, 5'd0, insert_busy, codeword_lock, packet_lock};
            7'd4: read_value = counts[31:0];
            7'd5: read_value = counts[63:32];
            7'd6: read_value = counts[95:64];
            7'd7: read_value = counts[127:96];
            7'd8: read_value = counts[159:128];
            7'd9: read_value = counts[191:160];
            7'd10: read_value = counts[223:192];
            7'd11: read_value = counts[255:224];
            7'd64: read_value = stage[31:0];
            7'd65: read_value = stage[63:32];
            7'd66: read_value = stage[95:64];
            7'd67: read_value = stage[127:96];
            7'd68: read_value = {command_write_bit, 2'd0, command_target, 16'd0, command_address};
            7'd72: read_value = readback[31:0];
            7'd73: read_value = readback[63:32];
            7'd74: read_value = readback[95:64];
            7'd75: read_value = readback[127:96];
            default: read_value = 32'd0;
        endcase
    end

    // rule answers
    reg [31:0] rule_value;
    integer rule;

    always @* begin
        rule_value = 32'd0;
        for (rule = 0; rule < RULES; rule = rule + 1) begin
            rule_value = rule_value | cfg_rdata[32*rule +: 32];
        end
    end

    // configuration bus
    always @(posedge clk) begin
        if (rst) begin
            cfg_write <= 1'b0;
            cfg_read <= 1'b0;
        end else begin
            cfg_write <= in_access && access_rule && request_write && cfg_reg != 2'd3;
            cfg_read <= rule_read;
        end
    end

    // sequence and response
    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            response_valid <= 1'b0;
        end else begin
            response_valid <= 1'b0;
            case (state)
                IDLE: begin
                    if (request_valid) begin
                        state <= ACCESS;
                    end
                end
                ACCESS: begin
                    if (entry_start) begin
                        state <= ENTRY;
                    end else if (rule_read) begin
                        state <= RULE_WAIT;
                    end else begin
                        state <= IDLE;
                        response_valid <= 1'b1;
                    end
                end
                RULE_WAIT: begin
                    state <= RULE_ANSWER;
                end
                RULE_ANSWER: begin
                    state <= IDLE;
                    response_valid <= 1'b1;
                end
                ENTRY: begin
                    if (entry_complete) begin
                        state <= IDLE;
                        response_valid <= 1'b1;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (in_access) begin
            response_error <= (!access_local && !access_rule) || (command_write && !target_valid);
            response_rdata <= access_local && !request_write ? read_value : 32'd0;
        end else if (state == RULE_ANSWER) begin
            response_error <= 1'b0;
            response_rdata <= rule_value;
        end else if (state == ENTRY) begin
            response_error <= 1'b0;
            response_rdata <= 32'd0;
        end
    end

endmodule
