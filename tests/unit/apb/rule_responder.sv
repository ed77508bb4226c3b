// behavioural rule units and template memory
module rule_responder #(
    parameter RULES = 16
) (
    input  wire                clk,
    input  wire                rst,
    input  wire                cfg_write,
    input  wire                cfg_read,
    input  wire [4:0]          cfg_rule,
    input  wire [1:0]          cfg_reg,
    input  wire [31:0]         cfg_wdata,
    output reg  [32*RULES-1:0] cfg_rdata,
    input  wire                entry_request,
    input  wire                entry_write,
    input  wire [4:0]          entry_rule,
    input  wire [7:0]          entry_address,
    input  wire [127:0]        entry_wdata,
    output reg  [RULES-1:0]    entry_done,
    output reg  [RULES-1:0]    entry_rvalid,
    output reg  [32*RULES-1:0] entry_rdata,
    input  wire                template_request,
    input  wire                template_write,
    input  wire [7:0]          template_address,
    output reg                 template_done,
    output reg                 template_rvalid,
    output reg  [31:0]         template_rdata
);

    localparam [31:0] CTRL_MASK = 32'h0F1F3F1F;
    localparam [31:0] COUNT_MASK = 32'h0007FFFF;

    integer errors = 0;
    integer cfg_writes = 0;
    integer cfg_reads = 0;
    integer entry_accesses = 0;
    integer template_accesses = 0;

    reg [31:0]  ctrl [0:RULES-1];
    reg [31:0]  count [0:RULES-1];
    reg [31:0]  fires [0:RULES-1];
    reg [31:0]  state [0:RULES-1];
    reg [127:0] entry [0:RULES*256-1];
    reg [63:0]  template [0:255];

    task automatic fail(input string text);
        errors = errors + 1;
        $display("%t responder: %s", $time, text);
    endtask

    // configuration registers
    reg        answer;
    reg [4:0]  answer_rule;
    reg [31:0] answer_value;
    integer r;

    always @(posedge clk) begin
        answer <= 1'b0;
        if (rst) begin
            for (r = 0; r < RULES; r = r + 1) begin
                ctrl[r] <= 32'd0;
                count[r] <= 32'd0;
                fires[r] <= 32'd0;
                state[r] <= 32'd0;
            end
        end else begin
            if (cfg_write && cfg_read) fail("cfg_write and cfg_read together");
            if ((cfg_write || cfg_read) && cfg_rule >= RULES) fail($sformatf("cfg access to rule %0d", cfg_rule));
            if (cfg_write && cfg_rule < RULES) begin
                cfg_writes = cfg_writes + 1;
                case (cfg_reg)
                    2'd0: ctrl[cfg_rule] <= cfg_wdata & CTRL_MASK;
                    2'd1: count[cfg_rule] <= cfg_wdata & COUNT_MASK;
                    2'd2: fires[cfg_rule] <= 32'd0;
                    default: fail("cfg_write to RULE_STATE");
                endcase
            end
            if (cfg_read && cfg_rule < RULES) begin
                cfg_reads = cfg_reads + 1;
                answer <= 1'b1;
                answer_rule <= cfg_rule;
                case (cfg_reg)
                    2'd0: answer_value <= ctrl[cfg_rule];
                    2'd1: answer_value <= count[cfg_rule];
                    2'd2: answer_value <= fires[cfg_rule];
                    default: answer_value <= state[cfg_rule];
                endcase
            end
        end
    end

    // slices carry noise outside the answer cycle, so a late or early sample
    // by the registers shows up
    always @* begin
        for (r = 0; r < RULES; r = r + 1) begin
            if (answer) begin
                cfg_rdata[32*r +: 32] = r == answer_rule ? answer_value : 32'd0;
            end else begin
                cfg_rdata[32*r +: 32] = 32'hDEAD0000 | r;
            end
        end
    end

    // entry and template accesses
    reg         pending;
    reg         pending_template;
    reg         pending_write;
    reg [4:0]   pending_rule;
    reg [7:0]   pending_address;
    reg [127:0] wdata_reference;
    reg [127:0] wdata_previous;
    integer     wait_cycles;
    integer     beats_left;
    integer     beat_index;
    integer     gap;
    reg [127:0] read_word;

    always @(posedge clk) begin
        wdata_previous <= entry_wdata;
        entry_done <= {RULES{1'b0}};
        template_done <= 1'b0;
        if (rst) begin
            pending <= 1'b0;
            beats_left = 0;
            entry_rvalid <= {RULES{1'b0}};
            template_rvalid <= 1'b0;
        end else begin
            entry_rvalid <= {RULES{1'b0}};
            template_rvalid <= 1'b0;
            entry_rdata <= {RULES{32'hBAD0BEEF}};
            template_rdata <= 32'hBAD1BEEF;
            if (entry_request && template_request) fail("entry and template request together");
            if ((entry_request || template_request) && (pending || beats_left != 0)) fail("request while an access is pending");
            if (entry_request && entry_rule >= RULES) fail("entry request for a missing rule");
            if (entry_request || template_request) begin
                pending <= 1'b1;
                pending_template <= template_request;
                pending_write <= template_request ? template_write : entry_write;
                pending_rule <= entry_rule;
                pending_address <= template_request ? template_address : entry_address;
                wdata_reference <= wdata_previous;
                if (entry_wdata !== wdata_previous) fail("entry_wdata changed in the cycle of the request");
                wait_cycles = $urandom_range(8, 0);
            end else if (pending) begin
                if (entry_wdata !== wdata_reference) fail("entry_wdata changed before the access was done");
                if (!pending_template && (entry_rule !== pending_rule || entry_address !== pending_address || entry_write !== pending_write)) fail("entry fields changed while pending");
                if (pending_template && (template_address !== pending_address || template_write !== pending_write)) fail("template fields changed while pending");
                if (wait_cycles > 0) begin
                    wait_cycles = wait_cycles - 1;
                end else begin
                    pending <= 1'b0;
                    if (pending_template) begin
                        template_accesses = template_accesses + 1;
                        template_done <= 1'b1;
                        if (pending_write) begin
                            template[pending_address] <= entry_wdata[63:0];
                        end else begin
                            read_word = {64'd0, template[pending_address]};
                            beats_left = 2;
                        end
                    end else begin
                        entry_accesses = entry_accesses + 1;
                        entry_done[pending_rule] <= 1'b1;
                        if (pending_write) begin
                            entry[pending_rule*256 + pending_address] <= entry_wdata;
                        end else begin
                            read_word = entry[pending_rule*256 + pending_address];
                            beats_left = 4;
                        end
                    end
                    beat_index = 0;
                    gap = $urandom_range(2, 0);
                end
            end
            if (beats_left != 0) begin
                if (gap > 0) begin
                    gap = gap - 1;
                end else begin
                    if (pending_template) begin
                        template_rvalid <= 1'b1;
                        template_rdata <= read_word[32*beat_index +: 32];
                    end else begin
                        entry_rvalid[pending_rule] <= 1'b1;
                        entry_rdata[32*pending_rule +: 32] <= read_word[32*beat_index +: 32];
                    end
                    beat_index = beat_index + 1;
                    beats_left = beats_left - 1;
                    gap = $urandom_range(1, 0);
                end
            end
        end
    end

endmodule
