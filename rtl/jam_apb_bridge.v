module jam_apb_bridge (
    input  wire        pclk,
    input  wire        apb_rst,
    input  wire [19:0] apb_paddr,
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [31:0] apb_pwdata,
    output reg  [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,
    input  wire        clk,
    input  wire        rst,
    input  wire        core_ready,
    output reg         request_valid,
    output reg         request_write,
    output reg  [19:0] request_address,
    output reg  [31:0] request_wdata,
    input  wire        response_valid,
    input  wire        response_error,
    input  wire [31:0] response_rdata
);

    // pclk side
    reg        transfer;
    reg        issued;
    reg        ready_out;
    reg        error_out;
    reg        request;
    reg        toggle;
    reg        hold_write;
    reg [19:0] hold_address;
    reg [31:0] hold_wdata;

    // core side
    reg        busy;
    reg        acknowledge;
    reg        taken_toggle;
    reg        answer_toggle;
    reg        answer_error;
    reg [31:0] answer_rdata;

    // synchronizers
    wire core_ready_seen;
    wire acknowledge_seen;
    wire request_seen;
    wire toggle_seen;

    // The pclk synchronizers stay out of the APB reset, because a request in
    // flight finishes its handshake across an APB reset.
    jam_sync #(
        .WIDTH (2)
    ) u_sync_pclk (
        .clk (pclk),
        .rst (1'b0),
        .d   ({core_ready, acknowledge}),
        .q   ({core_ready_seen, acknowledge_seen})
    );

    jam_sync #(
        .WIDTH (2)
    ) u_sync_core (
        .clk (clk),
        .rst (rst),
        .d   ({request, toggle}),
        .q   ({request_seen, toggle_seen})
    );

    // apb transfer
    wire answered = acknowledge_seen && answer_toggle == toggle;
    wire handshake_idle = !request && !acknowledge_seen;

    // A master that is reset drops apb_psel before the bridge reset arrives,
    // so the bus is taken only while apb_psel is still high.
    wire issue = transfer && !issued && apb_psel && !apb_rst && core_ready_seen && handshake_idle;

    always @(posedge pclk) begin
        if (apb_rst) begin
            transfer <= 1'b0;
            issued <= 1'b0;
            ready_out <= 1'b0;
            error_out <= 1'b0;
        end else begin
            ready_out <= 1'b0;
            error_out <= 1'b0;
            if (!transfer) begin
                transfer <= apb_psel && !ready_out;
            end else if (!core_ready_seen) begin
                transfer <= 1'b0;
                issued <= 1'b0;
                ready_out <= 1'b1;
                error_out <= 1'b1;
            end else if (issue) begin
                issued <= 1'b1;
            end else if (issued && answered) begin
                transfer <= 1'b0;
                issued <= 1'b0;
                ready_out <= 1'b1;
                error_out <= answer_error;
            end
        end
    end

    // a transfer refused while the core is in reset reads zero
    always @(posedge pclk) begin
        if (transfer && issued && answered) begin
            apb_prdata <= answer_rdata;
        end else if (transfer && !core_ready_seen) begin
            apb_prdata <= 32'd0;
        end
    end

    assign apb_pready = ready_out && !apb_rst;
    assign apb_pslverr = error_out;

    // request handshake
    // A request cut off by an APB reset keeps its level until its own
    // acknowledge returns, so the core finishes it and nothing is sent twice.
    // Only the core-in-reset flag clears the handshake.
    always @(posedge pclk) begin
        if (!core_ready_seen) begin
            request <= 1'b0;
            toggle <= 1'b0;
        end else if (request && answered) begin
            request <= 1'b0;
        end else if (issue) begin
            request <= 1'b1;
            toggle <= !toggle;
        end
    end

    always @(posedge pclk) begin
        if (issue) begin
            hold_write <= apb_pwrite;
            hold_address <= apb_paddr;
            hold_wdata <= apb_pwdata;
        end
    end

    // take
    // While the core is not ready the last toggle is followed, so a request
    // that was raised before or during a core reset is never taken. A take
    // needs both the request level and a new toggle, so it waits for the
    // later of the two synchronizers.
    wire take = core_ready && !busy && !acknowledge && request_seen && toggle_seen != taken_toggle;

    always @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            acknowledge <= 1'b0;
            request_valid <= 1'b0;
        end else begin
            request_valid <= take;
            if (take) begin
                busy <= 1'b1;
            end else if (busy && response_valid) begin
                busy <= 1'b0;
                acknowledge <= 1'b1;
            end else if (acknowledge && !request_seen) begin
                acknowledge <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (!core_ready || take) begin
            taken_toggle <= toggle_seen;
        end
    end

    // request and answer fields
    // The request fields hold until the next take, so the registers read them
    // for the whole access.
    always @(posedge clk) begin
        if (take) begin
            request_write <= hold_write;
            request_address <= hold_address;
            request_wdata <= hold_wdata;
            answer_toggle <= toggle_seen;
        end
    end

    always @(posedge clk) begin
        if (busy && response_valid) begin
            answer_error <= response_error;
            answer_rdata <= response_rdata;
        end
    end

endmodule
