// stand-in for the project synchronizer
// A bit that changed within the last period resolves to its old value at
// random, which adds the extra cycle that metastability can cost.
module jam_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             rst,
    input  wire [WIDTH-1:0] d,
    output reg  [WIDTH-1:0] q
);

    reg [WIDTH-1:0] first;
    reg [WIDTH-1:0] previous;
    integer bit_index;

    always @(posedge clk) begin
        previous <= d;
        if (rst) begin
            first <= {WIDTH{1'b0}};
            q <= {WIDTH{1'b0}};
        end else begin
            for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin
                if (d[bit_index] !== previous[bit_index] && $urandom_range(1, 0) == 1) begin
                    first[bit_index] <= first[bit_index];
                end else begin
                    first[bit_index] <= d[bit_index];
                end
            end
            q <= first;
        end
    end

endmodule
