module jam_merge #(
    parameter RULES = 16
) (
    input  wire               clk,
    input  wire               rst,
    input  wire               in_valid,
    input  wire [31:0]        in_data,
    input  wire [6:0]         in_tag,
    input  wire [RULES-1:0]   proposal_valid,
    input  wire [2*RULES-1:0] proposal_op,
    input  wire [32*RULES-1:0] proposal_data,
    input  wire [8*RULES-1:0] proposal_start,
    input  wire [3*RULES-1:0] proposal_length,
    input  wire [RULES-1:0]   proposal_recompute,
    output reg                out_valid,
    output reg  [31:0]        out_data,
    output reg  [6:0]         out_tag,
    output reg  [1:0]         out_op,
    output reg  [7:0]         out_start,
    output reg  [2:0]         out_length,
    output reg                out_recompute
);

    localparam GROUP = 4;
    localparam GROUPS = (RULES + GROUP - 1) / GROUP;
    localparam DELAY = 5;

    integer stage;
    integer group;
    integer member;
    integer rule;

    // dword delay line, aligned with the group stage
    reg [DELAY-1:0] stream_valid;
    reg [31:0]      stream_data [0:DELAY-1];
    reg [6:0]       stream_tag [0:DELAY-1];

    always @(posedge clk) begin
        if (rst) begin
            stream_valid <= {DELAY{1'b0}};
        end else begin
            stream_valid <= {stream_valid[DELAY-2:0], in_valid};
        end
    end

    always @(posedge clk) begin
        stream_data[0] <= in_data;
        stream_tag[0] <= in_tag;
        for (stage = 1; stage < DELAY; stage = stage + 1) begin
            stream_data[stage] <= stream_data[stage-1];
            stream_tag[stage] <= stream_tag[stage-1];
        end
    end

    // lowest-numbered proposal of each group of four
    reg        pick_valid [0:GROUPS-1];
    reg [1:0]  pick_op [0:GROUPS-1];
    reg [31:0] pick_data [0:GROUPS-1];
    reg [7:0]  pick_start [0:GROUPS-1];
    reg [2:0]  pick_length [0:GROUPS-1];
    reg        pick_recompute [0:GROUPS-1];

    always @(*) begin
        for (group = 0; group < GROUPS; group = group + 1) begin
            pick_valid[group] = 1'b0;
            pick_op[group] = 2'd0;
            pick_data[group] = 32'd0;
            pick_start[group] = 8'd0;
            pick_length[group] = 3'd0;
            pick_recompute[group] = 1'b0;
            for (member = GROUP - 1; member >= 0; member = member - 1) begin
                rule = group * GROUP + member;
                if (rule < RULES) begin
                    if (proposal_valid[rule]) begin
                        pick_valid[group] = 1'b1;
                        pick_op[group] = proposal_op[2*rule +: 2];
                        pick_data[group] = proposal_data[32*rule +: 32];
                        pick_start[group] = proposal_start[8*rule +: 8];
                        pick_length[group] = proposal_length[3*rule +: 3];
                        pick_recompute[group] = proposal_recompute[rule];
                    end
                end
            end
        end
    end

    reg        group_valid [0:GROUPS-1];
    reg [1:0]  group_op [0:GROUPS-1];
    reg [31:0] group_data [0:GROUPS-1];
    reg [7:0]  group_start [0:GROUPS-1];
    reg [2:0]  group_length [0:GROUPS-1];
    reg        group_recompute [0:GROUPS-1];

    always @(posedge clk) begin
        for (group = 0; group < GROUPS; group = group + 1) begin
            if (rst) begin
                group_valid[group] <= 1'b0;
            end else begin
                group_valid[group] <= pick_valid[group];
            end
            group_op[group] <= pick_op[group];
            group_data[group] <= pick_data[group];
            group_start[group] <= pick_start[group];
            group_length[group] <= pick_length[group];
            group_recompute[group] <= pick_recompute[group];
        end
    end

    // lowest-numbered group
    reg        winner_valid;
    reg [1:0]  winner_op;
    reg [31:0] winner_data;
    reg [7:0]  winner_start;
    reg [2:0]  winner_length;
    reg        winner_recompute;

    always @(*) begin
        winner_valid = 1'b0;
        winner_op = 2'd0;
        winner_data = stream_data[DELAY-1];
        winner_start = 8'd0;
        winner_length = 3'd0;
        winner_recompute = 1'b0;
        for (group = GROUPS - 1; group >= 0; group = group - 1) begin
            if (group_valid[group]) begin
                winner_valid = 1'b1;
                winner_op = group_op[group];
                winner_data = group_data[group];
                winner_start = group_start[group];
                winner_length = group_length[group];
                winner_recompute = group_recompute[group];
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= stream_valid[DELAY-1];
        end
        out_data <= winner_data;
        out_tag <= stream_tag[DELAY-1];
        out_op <= winner_op;
        out_start <= winner_start;
        out_length <= winner_length;
        out_recompute <= winner_valid & winner_recompute;
    end

endmodule
