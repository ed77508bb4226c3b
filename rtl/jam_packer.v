module jam_packer (
    input  wire         clk,
    input  wire         rst,
    input  wire         in_valid,
    input  wire [31:0]  in_data,
    input  wire [7:0]   in_tag,
    input  wire         decide,
    input  wire         hold,
    output reg          take_valid,
    output reg  [3:0]   take_count,
    output reg          out_valid,
    output reg  [259:0] out_data
);

    localparam [23:0] IDLE_CODE = 24'h4A4A4A;
    localparam [7:0]  PRIMITIVE_BYTE = 8'hBC;

    genvar window;
    genvar amount;
    genvar packet;
    genvar slot;

    // dword ring, with the types kept shifted to the head so that the
    // decision loop holds no rotation
    reg [31:0] entry_data [0:7];
    reg [2:0]  head;
    reg [2:0]  tail;
    reg [7:0]  ahead_count;
    reg [7:0]  ahead_is_data;
    reg [7:0]  ahead_error;

    always @(posedge clk) begin
        if (in_valid)
            entry_data[tail] <= in_data;
    end

    // entries from the head on, ahead_count as a thermometer code
    wire [7:0] ahead_valid;

    assign ahead_valid = hold ? 8'd0 : ahead_count;

    // packet B starts at entry 3 or 4, so windows at 0, 3 and 4 are decided
    // at once and packet A picks one of the last two
    wire [2:0]  window_data_packet;
    wire [2:0]  window_primitive_first;
    wire [14:0] window_take;

    generate
        for (window = 0; window < 3; window = window + 1) begin : decision
            wire [3:0] valid;
            wire [3:0] is_data;
            wire       takes_four;

            assign valid = ahead_valid[((window == 0) ? 0 : window + 2) +: 4];
            assign is_data = ahead_is_data[((window == 0) ? 0 : window + 2) +: 4];
            assign window_data_packet[window] = valid[3] & (&is_data);
            assign window_primitive_first[window] = valid[0] & ~is_data[0];
            assign takes_four = window_data_packet[window] | window_primitive_first[window];

            // dwords taken, one-hot from 0 to 4
            assign window_take[5*window + 0] = ~valid[0];
            assign window_take[5*window + 1] = valid[0] & ~valid[1];
            assign window_take[5*window + 2] = valid[1] & ~valid[2];
            assign window_take[5*window + 3] = valid[2] & (~takes_four | ~valid[3]);
            assign window_take[5*window + 4] = takes_four & valid[3];
        end
    endgenerate

    wire       base_four;
    wire       base_three;
    wire [1:0] packet_data;
    wire [1:0] packet_primitive_first;
    wire [5:0] packet_start;

    assign base_four = (window_data_packet[0] | window_primitive_first[0]) & ahead_valid[3];
    assign base_three = ~base_four & ahead_valid[3];
    assign packet_data[0] = window_data_packet[0];
    assign packet_primitive_first[0] = window_primitive_first[0];
    assign packet_start[2:0] = 3'd0;
    assign packet_data[1] = base_four ? window_data_packet[2] : window_data_packet[1];
    assign packet_primitive_first[1] = base_four ? window_primitive_first[2] : window_primitive_first[1];
    assign packet_start[5:3] = base_four ? 3'd4 : 3'd3;

    // whole take, one-hot from 0 to 8 (packet B holds dwords only behind a
    // packet A of 3 or 4)
    wire [8:0] take_select;
    wire       take_a_only;

    assign take_a_only = decide & ~ahead_valid[3];
    assign take_select[0] = ~decide | (take_a_only & window_take[0]);
    assign take_select[1] = take_a_only & window_take[1];
    assign take_select[2] = take_a_only & window_take[2];
    assign take_select[3] = take_a_only & window_take[3];
    assign take_select[4] = decide & ((base_three & window_take[6]) | (base_four & window_take[10]));
    assign take_select[5] = decide & ((base_three & window_take[7]) | (base_four & window_take[11]));
    assign take_select[6] = decide & ((base_three & window_take[8]) | (base_four & window_take[12]));
    assign take_select[7] = decide & ((base_three & window_take[9]) | (base_four & window_take[13]));
    assign take_select[8] = decide & base_four & window_take[14];

    // next state for every take, formed before the decision settles
    wire [71:0] count_by_take;
    wire [71:0] is_data_by_take;
    wire [71:0] error_by_take;
    wire [26:0] head_by_take;

    generate
        for (amount = 0; amount < 9; amount = amount + 1) begin : by_take
            wire [7:0] count_left;
            wire [7:0] insert_at;
            wire [3:0] step;

            assign count_left = ahead_count >> amount;
            assign insert_at = in_valid ? ({count_left[6:0], 1'b1} & ~count_left) : 8'd0;
            assign count_by_take[8*amount +: 8] = count_left | insert_at;
            assign is_data_by_take[8*amount +: 8] = ((ahead_is_data >> amount) & ~insert_at) | ({8{in_tag[0]}} & insert_at);
            assign error_by_take[8*amount +: 8] = ((ahead_error >> amount) & ~insert_at) | ({8{in_tag[6]}} & insert_at);
            assign step = amount;
            assign head_by_take[3*amount +: 3] = head + step[2:0];
        end
    endgenerate

    reg [7:0] count_next;
    reg [7:0] is_data_next;
    reg [7:0] error_next;
    reg [2:0] head_next;
    reg [3:0] take;
    integer   choice;

    always @(*) begin
        count_next = 8'd0;
        is_data_next = 8'd0;
        error_next = 8'd0;
        head_next = 3'd0;
        take = 4'd0;
        for (choice = 0; choice < 9; choice = choice + 1) begin
            count_next = count_next | ({8{take_select[choice]}} & count_by_take[8*choice +: 8]);
            is_data_next = is_data_next | ({8{take_select[choice]}} & is_data_by_take[8*choice +: 8]);
            error_next = error_next | ({8{take_select[choice]}} & error_by_take[8*choice +: 8]);
            head_next = head_next | ({3{take_select[choice]}} & head_by_take[3*choice +: 3]);
            take = take | ({4{take_select[choice]}} & choice[3:0]);
        end
    end

    always @(posedge clk) begin
        ahead_is_data <= is_data_next;
        ahead_error <= error_next;
    end

    always @(posedge clk) begin
        if (rst) begin
            head <= 3'd0;
            tail <= 3'd0;
            ahead_count <= 8'd0;
            take_valid <= 1'b0;
            take_count <= 4'd0;
        end else begin
            head <= head_next;
            tail <= tail + {2'd0, in_valid};
            ahead_count <= count_next;
            take_valid <= decide;
            take_count <= take;
        end
    end

    // slot plan, the source entry and byte choice of every slot
    wire [23:0] slot_index;
    wire [7:0]  slot_use_entry;
    wire [7:0]  slot_low_from_entry;
    wire [5:0]  packet_control;
    wire [3:0]  packet_header;

    generate
        for (packet = 0; packet < 2; packet = packet + 1) begin : plan
            wire       idle_first;
            wire [3:0] carried;
            wire [3:0] carried_data;
            wire [3:0] carried_error;

            assign idle_first = ~packet_data[packet] & ~packet_primitive_first[packet];

            for (slot = 0; slot < 4; slot = slot + 1) begin : source
                wire [2:0] offset;

                if (slot == 0) begin : first
                    assign offset = packet_start[3*packet +: 3];
                    assign carried[slot] = ~idle_first;
                end else begin : other
                    wire [2:0] step;

                    assign step = slot;
                    assign offset = packet_start[3*packet +: 3] + step - {2'd0, idle_first};
                    assign carried[slot] = ahead_valid[offset];
                end

                assign carried_data[slot] = carried[slot] & ahead_is_data[offset];
                assign carried_error[slot] = carried[slot] & ahead_error[offset];
                assign slot_index[3*(4*packet + slot) +: 3] = head + offset;
                assign slot_use_entry[4*packet + slot] = carried[slot];

                if (slot == 0) begin : first_low
                    assign slot_low_from_entry[4*packet + slot] = packet_data[packet];
                end else begin : other_low
                    assign slot_low_from_entry[4*packet + slot] = carried_data[slot];
                end
            end

            assign packet_control[3*packet +: 3] = carried_data[3:1];
            assign packet_header[2*packet +: 2] = (|carried_error) ? 2'b00 : (packet_data[packet] ? 2'b10 : 2'b01);
        end
    endgenerate

    reg [23:0] plan_index;
    reg [7:0]  plan_use_entry;
    reg [7:0]  plan_low_from_entry;
    reg [5:0]  plan_control;
    reg [3:0]  plan_header;
    reg        plan_valid;

    always @(posedge clk) begin
        plan_index <= slot_index;
        plan_use_entry <= slot_use_entry;
        plan_low_from_entry <= slot_low_from_entry;
        plan_control <= packet_control;
        plan_header <= packet_header;
    end

    always @(posedge clk) begin
        if (rst) begin
            plan_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            plan_valid <= decide;
            out_valid <= plan_valid;
        end
    end

    // planned entries are refilled only after the take reaches the slip FIFO
    wire [255:0] slot_value;

    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : assemble
            wire [31:0] entry;
            wire [7:0]  fixed_low;

            assign entry = entry_data[plan_index[3*slot +: 3]];

            if (slot % 4 == 0) begin : first
                assign fixed_low = {5'd0, plan_control[3*(slot/4) +: 3]};
            end else begin : other
                assign fixed_low = PRIMITIVE_BYTE;
            end

            assign slot_value[32*slot + 8 +: 24] = plan_use_entry[slot] ? entry[31:8] : IDLE_CODE;
            assign slot_value[32*slot +: 8] = plan_low_from_entry[slot] ? entry[7:0] : fixed_low;
        end
    endgenerate

    always @(posedge clk) begin
        out_data <= {slot_value[255:128], plan_header[3:2], slot_value[127:0], plan_header[1:0]};
    end

endmodule
