module jam_slip_fifo (
    input  wire        clk,
    input  wire        rst,
    input  wire        in_valid,
    input  wire [31:0] in_data,
    input  wire [7:0]  in_tag,
    input  wire        take_valid,
    input  wire [3:0]  take_count,
    output reg         out_valid,
    output wire [31:0] out_data,
    output wire [7:0]  out_tag,
    output reg  [6:0]  level,
    output reg         fill_dropped,
    output reg         dword_lost
);

    localparam [6:0] NOMINAL = 7'd8;
    localparam [3:0] PACKER_ENTRIES = 4'd8;

    // the level counts every dword stored and not yet taken, the packer's
    // 8 entries included, and stores and fetches are counted a cycle late
    // to keep adders off the input and read paths
    reg       stored;
    reg       fetched;
    reg [5:0] write_base;
    reg [5:0] read_base;
    reg [6:0] unread;
    reg [3:0] outstanding;
    reg [6:0] excess;
    reg       dropping;

    wire [5:0] write_address;
    wire [5:0] read_address;

    assign write_address = write_base + {5'd0, stored};
    assign read_address = read_base + {5'd0, fetched};

    // input side
    wire full;
    wire drop;
    wire lose;
    wire store;

    assign full = level[6] | (stored & (level == 7'd63));
    assign drop = in_valid & in_tag[4] & dropping;
    assign lose = in_valid & ~drop & full;
    assign store = in_valid & ~drop & ~full;

    // read side, limited to the free packer entries
    wire fetch;
    wire any_unread;
    wire packer_full;
    wire [6:0] taken;

    assign any_unread = stored | (fetched ? (unread != 7'd1) : (unread != 7'd0));
    assign packer_full = (outstanding == PACKER_ENTRIES) | (fetched & (outstanding == PACKER_ENTRIES - 4'd1));
    assign fetch = any_unread & ~packer_full;
    assign taken = take_valid ? {3'd0, take_count} : 7'd0;

    wire [39:0] read_data;

    jam_slip_ram u_slip_ram (
        .clk           (clk),
        .read_enable   (fetch),
        .read_address  (read_address),
        .read_data     (read_data),
        .write_enable  (store),
        .write_address (write_address),
        .write_data    ({in_tag, in_data})
    );

    assign out_data = read_data[31:0];
    assign out_tag = read_data[39:32];

    always @(posedge clk) begin
        if (rst) begin
            stored <= 1'b0;
            fetched <= 1'b0;
            write_base <= 6'd0;
            read_base <= 6'd0;
            unread <= 7'd0;
            level <= 7'd0;
            outstanding <= 4'd0;
            out_valid <= 1'b0;
            fill_dropped <= 1'b0;
            dword_lost <= 1'b0;
        end else begin
            stored <= store;
            fetched <= fetch;
            write_base <= write_address;
            read_base <= read_address;
            unread <= unread + {6'd0, stored} - {6'd0, fetched};
            level <= level + {6'd0, stored} - taken;
            outstanding <= outstanding + {3'd0, fetched} - taken[3:0];
            out_valid <= fetch;
            fill_dropped <= drop;
            dword_lost <= lose;
        end
    end

    // excess over nominal at the last take
    always @(posedge clk) begin
        if (rst) begin
            excess <= 7'd0;
            dropping <= 1'b0;
        end else if (take_valid) begin
            excess <= (level > NOMINAL) ? level - NOMINAL : 7'd0;
            dropping <= (level > NOMINAL);
        end else if (drop) begin
            excess <= excess - 7'd1;
            dropping <= (excess != 7'd1);
        end
    end

endmodule
