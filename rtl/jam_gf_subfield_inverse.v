module jam_gf_subfield_inverse (
    input  wire [4:0] key,
    output reg  [9:0] inverse
);

    // key is bits 5 and 3..0 of an element of GF(2^5), which tell all 32 apart
    always @(*) begin
        case (key)
            5'd0: inverse = 10'h000;
            5'd1: inverse = 10'h001;
            5'd2: inverse = 10'h358;
            5'd3: inverse = 10'h160;
            5'd4: inverse = 10'h238;
            5'd5: inverse = 10'h13b;
            5'd6: inverse = 10'h236;
            5'd7: inverse = 10'h26d;
            5'd8: inverse = 10'h302;
            5'd9: inverse = 10'h161;
            5'd10: inverse = 10'h30d;
            5'd11: inverse = 10'h134;
            5'd12: inverse = 10'h135;
            5'd13: inverse = 10'h05a;
            5'd14: inverse = 10'h16f;
            5'd15: inverse = 10'h262;
            5'd16: inverse = 10'h303;
            5'd17: inverse = 10'h359;
            5'd18: inverse = 10'h00f;
            5'd19: inverse = 10'h16e;
            5'd20: inverse = 10'h05b;
            5'd21: inverse = 10'h30c;
            5'd22: inverse = 10'h356;
            5'd23: inverse = 10'h26c;
            5'd24: inverse = 10'h054;
            5'd25: inverse = 10'h13a;
            5'd26: inverse = 10'h239;
            5'd27: inverse = 10'h055;
            5'd28: inverse = 10'h237;
            5'd29: inverse = 10'h357;
            5'd30: inverse = 10'h263;
            5'd31: inverse = 10'h00e;
        endcase
    end

endmodule
