module jam_gf_poly_eval #(
    parameter POWER = 1
) (
    input  wire [159:0] coefficients,
    output wire [9:0]   value
);

    function [9:0] alpha_power;
        input integer exponent;
        integer step;
        begin
            alpha_power = 10'h001;
            for (step = 0; step < exponent % 1023; step = step + 1) begin
                alpha_power = {alpha_power[8:0], 1'b0} ^ {6'd0, alpha_power[9], 2'd0, alpha_power[9]};
            end
        end
    endfunction

    // pairwise Horner tree, coefficient q weighted by alpha^(POWER*q)
    genvar stage;
    genvar node;
    generate
        for (stage = 1; stage <= 4; stage = stage + 1) begin : g_stage
            wire [10*(16 >> stage)-1:0] sums;
            for (node = 0; node < (16 >> stage); node = node + 1) begin : g_node
                wire [9:0] low;
                wire [9:0] high;
                wire [9:0] scaled;
                if (stage == 1) begin : g_leaf
                    assign low = coefficients[20*node +: 10];
                    assign high = coefficients[20*node + 10 +: 10];
                end else begin : g_inner
                    assign low = g_stage[stage-1].sums[20*node +: 10];
                    assign high = g_stage[stage-1].sums[20*node + 10 +: 10];
                end
                jam_gf_mult u_scale (
                    .a(high),
                    .b(alpha_power(POWER << (stage - 1))),
                    .product(scaled)
                );
                assign sums[10*node +: 10] = low ^ scaled;
            end
        end
    endgenerate

    assign value = g_stage[4].sums;

endmodule
