module insert_checker (
    input wire        clk,
    input wire        rst,
    input wire        in_valid,
    input wire [31:0] in_data,
    input wire [6:0]  in_tag,
    input wire [1:0]  in_op,
    input wire [7:0]  in_start,
    input wire [2:0]  in_length,
    input wire        in_recompute,
    input wire [6:0]  fifo_level,
    input wire        template_request,
    input wire        template_write,
    input wire [7:0]  template_address,
    input wire [63:0] template_wdata,
    input wire        template_done,
    input wire        out_valid,
    input wire [31:0] out_data,
    input wire [7:0]  out_tag,
    input wire        busy,
    input wire        refused
);

    int errors = 0;
    int requests = 0;
    int accepted = 0;
    int refusals = 0;
    int refused_busy = 0;
    int refused_room = 0;
    int refused_crc = 0;
    int deleted = 0;
    int words_in = 0;
    int words_out = 0;
    int template_words = 0;
    int max_skid = 0;
    int runs_of_one = 0;
    int runs_of_eight = 0;
    int refused_pulses = 0;

    logic [63:0] mirror [0:255];
    logic [39:0] skid [$];

    int          run_left;
    logic [7:0]  run_address;
    logic        run_in_frame;
    logic        run_recompute;
    logic        return_pending;
    logic [63:0] return_word;
    logic        frame_recompute;
    logic        frame_after_crc;

    logic        expect_valid;
    logic [39:0] expect_word;
    logic        expect_refused;

    logic        write_pending;
    logic [7:0]  write_address;
    logic [63:0] write_data;
    int          request_age;

    function automatic void fail(input string what);
        errors++;
        if (errors <= 20) $display("insert check: %s at %0t", what, $time);
    endfunction

    always @(posedge clk) begin
        logic        busy_now;
        logic        request;
        logic        drop;
        logic        no_room;
        logic        crc_sent;
        logic        refuse;
        logic        accept;
        logic        marks;
        logic        word_recompute;
        logic [39:0] word;
        int          length;

        if (rst) begin
            skid.delete();
            run_left = 0;
            return_pending = 0;
            frame_recompute = 0;
            frame_after_crc = 0;
            expect_valid = 0;
            expect_refused = 0;
            write_pending = 0;
            request_age = 0;
        end else begin
            // outputs of this cycle
            if (out_valid !== expect_valid) begin
                fail($sformatf("out_valid %b, expected %b", out_valid, expect_valid));
            end else if (expect_valid && {out_tag, out_data} !== expect_word) begin
                fail($sformatf("word %h, expected %h", {out_tag, out_data}, expect_word));
            end
            if (out_valid === 1'b1) words_out++;
            if (refused !== expect_refused) fail($sformatf("refused %b, expected %b", refused, expect_refused));
            if (refused === 1'b1) refused_pulses++;
            if (busy !== (skid.size() != 0)) fail($sformatf("busy %b with %0d waiting", busy, skid.size()));

            // template writes land in the cycle before their done pulse
            if (template_request) begin
                write_pending = template_write;
                write_address = template_address;
                write_data = template_wdata;
                request_age = 1;
            end else if (request_age != 0) begin
                request_age++;
            end
            if (template_done) begin
                if (request_age > 11) fail($sformatf("template access waited %0d cycles", request_age - 3));
                request_age = 0;
                if (write_pending) mirror[write_address] = write_data;
                write_pending = 0;
            end

            // decisions on this cycle's input
            busy_now = (skid.size() != 0);
            request = in_valid && in_op == 2'd2;
            drop = in_valid && in_op == 2'd1;
            length = in_length + 1;
            no_room = (fifo_level + length + 16) > 64;
            crc_sent = in_tag[1] && frame_after_crc && (frame_recompute || in_recompute);
            refuse = request && (busy_now || no_room || crc_sent);
            accept = request && !refuse;
            marks = in_valid && !refuse && in_recompute && in_tag[1];
            word_recompute = in_tag[1] && (frame_recompute || marks);
            word = {word_recompute, in_tag, in_data};

            if (request) requests++;
            if (refuse) refusals++;
            if (refuse && busy_now) refused_busy++;
            if (refuse && !busy_now && no_room) refused_room++;
            if (refuse && !busy_now && !no_room && crc_sent) refused_crc++;
            if (drop) deleted++;
            if (in_valid && !drop) words_in++;
            if (accept) begin
                accepted++;
                if (length == 1) runs_of_one++;
                if (length == 8) runs_of_eight++;
            end

            // next output: template word, then the waiting dwords, else the input
            if (return_pending) begin
                expect_valid = 1;
                expect_word = {run_recompute, 5'd0, run_in_frame, return_word[32], return_word[31:0]};
                template_words++;
            end else if (busy_now) begin
                expect_valid = 1;
                expect_word = skid.pop_front();
            end else if (in_valid && !drop && !accept) begin
                expect_valid = 1;
                expect_word = word;
            end else begin
                expect_valid = 0;
            end
            expect_refused = refuse;

            // template read of this cycle
            if (accept) begin
                return_pending = 1;
                return_word = mirror[in_start];
                run_left = in_length;
                run_address = in_start + 8'd1;
                run_in_frame = in_tag[1];
                run_recompute = word_recompute;
            end else if (run_left != 0) begin
                return_pending = 1;
                return_word = mirror[run_address];
                run_address++;
                run_left--;
            end else begin
                return_pending = 0;
            end

            if (in_valid && !drop && (busy_now || accept)) skid.push_back(word);
            if (skid.size() > max_skid) max_skid = skid.size();
            if (skid.size() > 8) fail("more than 8 dwords wait");

            if (in_valid) begin
                frame_recompute = in_tag[1] && !in_tag[3] && (frame_recompute || marks);
                frame_after_crc = in_tag[1] && !in_tag[3] && (frame_after_crc || in_tag[5]);
            end
        end
    end

    function automatic int pending();
        return skid.size() + (expect_valid ? 1 : 0) + run_left + (return_pending ? 1 : 0);
    endfunction

endmodule
