// The kit's sequential models are tables that update at once, so in a zero-delay Verilator run a flop can
// take its neighbour's new value in the same edge. These flops update by nonblocking assignment instead.

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;

    always @(posedge CLK) begin
        QN <= SE ? ~SI : ~D;
    end
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;

    always @(posedge CLK) begin
        QN <= SE ? ~SI : ~D;
    end
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;

    always @(posedge CLK) begin
        QN <= SE ? ~SI : ~D;
    end
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
    output reg QN;
    input D, SE, SI, CLK;

    always @(posedge CLK) begin
        QN <= SE ? ~SI : ~D;
    end
endmodule

module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
    output reg QN;
    input D, RESETN, SETN, CLK;

    always @(posedge CLK or negedge RESETN or negedge SETN) begin
        if (!RESETN) begin
            QN <= 1'b1;
        end else if (!SETN) begin
            QN <= 1'b0;
        end else begin
            QN <= ~D;
        end
    end
endmodule

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg enable;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable <= ENA | SE;
        end
    end

    assign GCLK = CLK & enable;
endmodule

module ICGx8DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg enable;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable <= ENA | SE;
        end
    end

    assign GCLK = CLK & enable;
endmodule

// the sizes of the clock gates that the clock tree gives the gates from synthesis
module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg enable;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable <= ENA | SE;
        end
    end

    assign GCLK = CLK & enable;
endmodule

module ICGx3_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg enable;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable <= ENA | SE;
        end
    end

    assign GCLK = CLK & enable;
endmodule

module ICGx4_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg enable;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable <= ENA | SE;
        end
    end

    assign GCLK = CLK & enable;
endmodule

module ICGx5_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg enable;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable <= ENA | SE;
        end
    end

    assign GCLK = CLK & enable;
endmodule

module ICGx6_ASAP7_75t_R (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg enable;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable <= ENA | SE;
        end
    end

    assign GCLK = CLK & enable;
endmodule
