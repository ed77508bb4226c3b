module jam_rs_decoder (
    input  wire         clk,
    input  wire         rst,
    input  wire         in_valid,
    input  wire [299:0] in_codeword,
    output reg          out_valid,
    output reg  [259:0] out_data,
    output reg          out_uncorrectable,
    output reg  [1:0]   out_corrected
);

    localparam LATENCY = 7;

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

    genvar position;

    // valid pipeline
    reg [LATENCY-1:1] stage_valid;

    always @(posedge clk) begin
        if (rst) begin
            stage_valid <= {(LATENCY - 1){1'b0}};
            out_valid <= 1'b0;
        end else begin
            stage_valid <= {stage_valid[LATENCY-2:1], in_valid};
            out_valid <= stage_valid[LATENCY-1];
        end
    end

    // codeword capture; the data symbols are corrected in place
    reg [39:0] parity;

    always @(posedge clk) begin
        if (in_valid) begin
            parity <= {in_codeword[299:280], in_codeword[149:130]};
        end
    end

    wire [259:0] correction;

    always @(posedge clk) begin
        if (in_valid) begin
            out_data <= {in_codeword[279:150], in_codeword[129:0]};
        end else begin
            out_data <= out_data ^ correction;
        end
    end

    // symbols by power of x
    wire [299:0] by_power;

    generate
        for (position = 0; position < 26; position = position + 1) begin : g_data_power
            assign by_power[10*(29-position) +: 10] = out_data[10*position +: 10];
        end
    endgenerate

    assign by_power[39:30] = parity[9:0];
    assign by_power[29:20] = parity[19:10];
    assign by_power[19:10] = parity[29:20];
    assign by_power[9:0] = parity[39:30];

    // syndromes over two cycles, powers 15..29 first
    wire [159:0] half;
    wire [9:0]   partial_0;
    wire [9:0]   partial_1;
    wire [9:0]   partial_2;
    wire [9:0]   partial_3;

    assign half = stage_valid[2] ? {10'd0, by_power[149:0]} : {10'd0, by_power[299:150]};

    jam_gf_poly_eval #(.POWER(0)) u_partial_0 (.coefficients(half), .value(partial_0));
    jam_gf_poly_eval #(.POWER(1)) u_partial_1 (.coefficients(half), .value(partial_1));
    jam_gf_poly_eval #(.POWER(2)) u_partial_2 (.coefficients(half), .value(partial_2));
    jam_gf_poly_eval #(.POWER(3)) u_partial_3 (.coefficients(half), .value(partial_3));

    reg [9:0] high_0;
    reg [9:0] high_1;
    reg [9:0] high_2;
    reg [9:0] high_3;

    always @(posedge clk) begin
        high_0 <= partial_0;
        high_1 <= partial_1;
        high_2 <= partial_2;
        high_3 <= partial_3;
    end

    wire [9:0] shifted_1;
    wire [9:0] shifted_2;
    wire [9:0] shifted_3;

    jam_gf_mult u_shift_1 (.a(high_1), .b(alpha_power(15)), .product(shifted_1));
    jam_gf_mult u_shift_2 (.a(high_2), .b(alpha_power(30)), .product(shifted_2));
    jam_gf_mult u_shift_3 (.a(high_3), .b(alpha_power(45)), .product(shifted_3));

    reg [9:0] syndrome_0;
    reg [9:0] syndrome_1;
    reg [9:0] syndrome_2;
    reg [9:0] syndrome_3;

    always @(posedge clk) begin
        if (stage_valid[2]) begin
            syndrome_0 <= high_0 ^ partial_0;
            syndrome_1 <= shifted_1 ^ partial_1;
            syndrome_2 <= shifted_2 ^ partial_2;
            syndrome_3 <= shifted_3 ^ partial_3;
        end
    end

    // stage registers
    reg [9:0]  locator_0;
    reg [9:0]  locator_1;
    reg [9:0]  locator_2;
    reg        two_errors;
    reg        inconsistent;
    reg        syndrome_zero;
    reg [29:0] roots;
    reg [9:0]  scaled_conjugate;
    reg [4:0]  norm_key;
    reg [9:0]  forney_numerator;
    reg [9:0]  l1_inverse;
    reg        uncorrectable;
    reg        apply;
    reg [1:0]  corrected_count;

    // two multipliers serve stages 3 to 6 in turn
    //   stage 3: S0 S2 and S1 S3
    //   stage 4: norm of locator_1, and locator_0 times its conjugate
    //   stage 5: S0 X1, and 1/L1
    //   stage 6: Forney product
    wire [9:0] conjugate;
    wire [9:0] norm_reciprocal;
    reg  [9:0] first_locator;
    wire [9:0] left_a;
    wire [9:0] left_b;
    wire [9:0] right_a;
    wire [9:0] right_b;
    wire [9:0] left_product;
    wire [9:0] right_product;

    assign left_a = ({10{stage_valid[3] | stage_valid[5]}} & syndrome_0) | ({10{stage_valid[4]}} & locator_1) | ({10{stage_valid[6]}} & forney_numerator);
    assign left_b = ({10{stage_valid[3]}} & syndrome_2) | ({10{stage_valid[4]}} & conjugate) | ({10{stage_valid[5]}} & first_locator) | ({10{stage_valid[6]}} & l1_inverse);
    assign right_a = ({10{stage_valid[3]}} & syndrome_1) | ({10{stage_valid[4]}} & locator_0) | ({10{stage_valid[5]}} & scaled_conjugate);
    assign right_b = ({10{stage_valid[3]}} & syndrome_3) | ({10{stage_valid[4]}} & conjugate) | ({10{stage_valid[5]}} & norm_reciprocal);

    jam_gf_mult u_left (.a(left_a), .b(left_b), .product(left_product));
    jam_gf_mult u_right (.a(right_a), .b(right_b), .product(right_product));

    // Peterson solution, N1 from a third product
    wire [9:0] s1_squared;
    wire [9:0] s2_squared;
    wire [9:0] sum_product;

    jam_gf_square u_s1_squared (.a(syndrome_1), .square(s1_squared));
    jam_gf_square u_s2_squared (.a(syndrome_2), .square(s2_squared));
    jam_gf_mult u_sum_product (.a(syndrome_0 ^ syndrome_1), .b(syndrome_2 ^ syndrome_3), .product(sum_product));

    wire [9:0] determinant;
    wire [9:0] numerator_1;
    wire [9:0] numerator_2;
    wire       determinant_nonzero;

    assign determinant = s1_squared ^ left_product;
    assign numerator_1 = sum_product ^ left_product ^ right_product;
    assign numerator_2 = right_product ^ s2_squared;
    assign determinant_nonzero = |determinant;

    // The locator stays scaled by det (two errors) or by S0 (one error), so
    // the Chien search needs no division. With det zero, N1 zero implies N2
    // zero unless S0 is zero, and then the locator is zero and has 30 roots.
    always @(posedge clk) begin
        if (stage_valid[3]) begin
            locator_0 <= determinant_nonzero ? determinant : syndrome_0;
            locator_1 <= determinant_nonzero ? numerator_1 : syndrome_1;
            locator_2 <= determinant_nonzero ? numerator_2 : 10'd0;
            two_errors <= determinant_nonzero;
            inconsistent <= ~determinant_nonzero & |numerator_1;
        end
    end

    always @(posedge clk) begin
        syndrome_zero <= ~|{syndrome_0, syndrome_1, syndrome_2, syndrome_3};
    end

    // Chien search at alpha^-p for every power p; every fifth term is scaled
    // from the locator, the four after it by one step of alpha^-1 each
    localparam CHIEN_BLOCK = 5;

    wire [29:0]  root_found;
    wire [299:0] linear_term;
    wire [299:0] square_term;

    generate
        for (position = 0; position < 30; position = position + 1) begin : g_chien
            if (position % CHIEN_BLOCK == 0) begin : g_base
                jam_gf_mult u_linear (
                    .a(locator_1),
                    .b(alpha_power(1023 - position)),
                    .product(linear_term[10*position +: 10])
                );
                jam_gf_mult u_square (
                    .a(locator_2),
                    .b(alpha_power(2046 - 2 * position)),
                    .product(square_term[10*position +: 10])
                );
            end else begin : g_step
                jam_gf_mult u_linear (
                    .a(linear_term[10*(position-1) +: 10]),
                    .b(alpha_power(1022)),
                    .product(linear_term[10*position +: 10])
                );
                jam_gf_mult u_square (
                    .a(square_term[10*(position-1) +: 10]),
                    .b(alpha_power(1021)),
                    .product(square_term[10*position +: 10])
                );
            end
            assign root_found[position] = ~|(locator_0 ^ linear_term[10*position +: 10] ^ square_term[10*position +: 10]);
        end
    endgenerate

    always @(posedge clk) begin
        roots <= root_found;
    end

    // 1/L1 = locator_0 / locator_1 through the norm to GF(2^5)
    jam_gf_conjugate u_conjugate (.a(locator_1), .conjugate(conjugate));

    always @(posedge clk) begin
        if (stage_valid[4]) begin
            scaled_conjugate <= right_product;
            norm_key <= {left_product[5], left_product[3:0]};
        end
    end

    jam_gf_subfield_inverse u_norm_reciprocal (.key(norm_key), .inverse(norm_reciprocal));

    // first root by prefix OR; a locator of degree 2 has two roots at most
    wire [179:0] root_scan;
    wire [29:0]  roots_before;
    wire [29:0]  first_root;
    wire         any_root;
    wire         later_root;
    wire         count_matches;
    wire         flag;

    assign root_scan[29:0] = roots;

    genvar level;
    generate
        for (level = 0; level < 5; level = level + 1) begin : g_scan_level
            for (position = 0; position < 30; position = position + 1) begin : g_scan_bit
                if ((position >> level) % 2 == 1) begin : g_merge
                    assign root_scan[30*(level+1) + position] = root_scan[30*level + position] | root_scan[30*level + ((position >> level) << level) - 1];
                end else begin : g_pass
                    assign root_scan[30*(level+1) + position] = root_scan[30*level + position];
                end
            end
        end
    endgenerate

    assign roots_before = {root_scan[178:150], 1'b0};
    assign first_root = roots & ~roots_before;
    assign any_root = root_scan[179];
    assign later_root = |(roots & roots_before);
    assign count_matches = two_errors ? later_root : any_root & ~later_root;
    assign flag = ~syndrome_zero & (inconsistent | ~count_matches);

    // X1 of the first root
    integer select;

    always @(*) begin
        first_locator = 10'd0;
        for (select = 0; select < 30; select = select + 1) begin
            first_locator = first_locator | (first_root[select] ? alpha_power(select) : 10'd0);
        end
    end

    always @(posedge clk) begin
        if (stage_valid[5]) begin
            forney_numerator <= left_product ^ syndrome_1;
            l1_inverse <= right_product;
        end
    end

    always @(posedge clk) begin
        uncorrectable <= flag;
        apply <= stage_valid[5] & ~syndrome_zero & ~flag;
        corrected_count <= syndrome_zero | flag ? 2'd0 : {two_errors, ~two_errors};
    end

    // Forney values, Y1 at the first root and Y2 = S0 + Y1 at the other;
    // apply is high in stage 6 alone, so the data are corrected once
    wire [9:0] first_value;
    wire [9:0] second_value;

    assign first_value = apply ? left_product ^ syndrome_0 : 10'd0;
    assign second_value = apply ? left_product : 10'd0;

    // data symbol correction
    generate
        for (position = 0; position < 26; position = position + 1) begin : g_correct
            localparam POWER = 29 - position;
            assign correction[10*position +: 10] = first_root[POWER] ? first_value : (roots[POWER] ? second_value : 10'd0);
        end
    endgenerate

    always @(posedge clk) begin
        out_uncorrectable <= stage_valid[LATENCY-1] & uncorrectable;
        out_corrected <= stage_valid[LATENCY-1] ? corrected_count : 2'd0;
    end

endmodule
