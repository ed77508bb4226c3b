module jam_trigger #(
    parameter RULES = 16
) (
    input  wire               clk,
    input  wire               rst,
    input  wire [7:0]         trig_in,
    output reg  [7:0]         trig_sample,
    input  wire [8*RULES-1:0] trig_request,
    output reg  [7:0]         trig_out
);

    reg [7:0] trig_in_pin;
    reg [7:0] request_any;
    reg [7:0] request_merged;

    integer rule;

    always @(*) begin
        request_merged = 8'd0;
        for (rule = 0; rule < RULES; rule = rule + 1)
            request_merged = request_merged | trig_request[8*rule +: 8];
    end

    always @(posedge clk) begin
        if (rst) begin
            trig_in_pin <= 8'd0;
            trig_sample <= 8'd0;
            request_any <= 8'd0;
            trig_out <= 8'd0;
        end else begin
            trig_in_pin <= trig_in;
            trig_sample <= trig_in_pin;
            request_any <= request_merged;
            trig_out <= request_any;
        end
    end

endmodule
