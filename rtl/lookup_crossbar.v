// Lookup crossbar

module lookup_crossbar (
    input  wire        clk,
    // The assertions sample the reset too, through disable iff
    /* verilator lint_off SYNCASYNCNET */
    input  wire        rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  wire        test_enable,

    input  wire        beat_valid,
    input  wire [63:0] beat_hits,
    input  wire [3:0]  beat_mask,
    output wire        stall,

    input  wire [16:0] origin_u,
    input  wire [16:0] origin_v,

    output wire [3:0]  rd_valid,
    output wire [35:0] rd_word,
    output wire [3:0]  rd_half,

    output wire        idle
);

    // A decoded slot is {valid, bank[1:0], half, word[8:0]}, and a decoded
    // beat holds four of them, slot s at bits 13s+12:13s.
    localparam SLOT = 13;
    localparam BEAT = 4 * SLOT;

    genvar q;
    genvar s;
    genvar e;
    genvar k;

    // Window test against the origin's high part. Instead of carrying
    // u - origin_u through 18 bits, compare u[7:6] with origin_u[16:6],
    // plus one when the low six bits borrow. The same holds for v.
    wire [3:0] u_quarter_same;
    wire [3:0] u_quarter_borrow;
    wire [3:0] v_quarter_same;
    wire [3:0] v_quarter_borrow;

    generate
        for (q = 0; q < 4; q = q + 1) begin : quarters
            localparam [10:0] QUARTER = q;
            localparam [10:0] QUARTER_BELOW = QUARTER - 11'd1;

            assign u_quarter_same[q] = (origin_u[16:6] == QUARTER);
            assign u_quarter_borrow[q] = (origin_u[16:6] == QUARTER_BELOW);
            assign v_quarter_same[q] = (origin_v[16:6] == QUARTER);
            assign v_quarter_borrow[q] = (origin_v[16:6] == QUARTER_BELOW);
        end
    endgenerate

    // Stage 2: window test, bank, word and half of each slot
    wire [BEAT-1:0] beat_decoded;

    generate
        for (s = 0; s < 4; s = s + 1) begin : slots
            wire [7:0] u = beat_hits[16*s+7:16*s];
            wire [7:0] v = beat_hits[16*s+15:16*s+8];

            wire [6:0] du = {1'b0, u[5:0]} - {1'b0, origin_u[5:0]};
            wire [6:0] dv = {1'b0, v[5:0]} - {1'b0, origin_v[5:0]};

            wire inside_u = du[6] ? u_quarter_borrow[u[7:6]] : u_quarter_same[u[7:6]];
            wire inside_v = dv[6] ? v_quarter_borrow[v[7:6]] : v_quarter_same[v[7:6]];

            assign beat_decoded[SLOT*s+12] = beat_mask[s] & inside_u & inside_v;
            assign beat_decoded[SLOT*s+11:SLOT*s+10] = {dv[0], du[0]};
            assign beat_decoded[SLOT*s+9] = du[1];
            assign beat_decoded[SLOT*s+8:SLOT*s] = {dv[5:1], du[5:2]};
        end
    endgenerate

    // Beat queue, four deep, head at entry 0
    reg  [3:0]        beat_queued;
    reg  [4*BEAT-1:0] beat_store;
    wire [BEAT-1:0]   head = beat_store[BEAT-1:0];
    wire              admit;

    wire [3:0] beat_kept = admit ? {1'b0, beat_queued[3:1]} : beat_queued;
    wire [3:0] beat_write = {4{beat_valid}} & ~beat_kept & {beat_kept[2:0], 1'b1};

    // Stall while two or more beats wait. The two reads already started
    // when the stall rises still find room in the four entries.
    assign stall = beat_queued[1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            beat_queued <= 4'd0;
        else
            beat_queued <= beat_kept | beat_write;
    end

    generate
        for (e = 0; e < 4; e = e + 1) begin : beat_entries
            wire [BEAT-1:0] behind;
            wire            entry_clk;

            if (e == 3) begin : last
                assign behind = beat_store[BEAT*e+BEAT-1:BEAT*e];
            end else begin : inner
                assign behind = beat_store[BEAT*e+2*BEAT-1:BEAT*e+BEAT];
            end

            clock_gate entry_gate (
                .clk         (clk),
                .enable      (beat_write[e] | admit),
                .test_enable (test_enable),
                .gated_clk   (entry_clk)
            );

            // Shift toward the head on admission, append at the tail
            always @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n)
                    beat_store[BEAT*e+BEAT-1:BEAT*e] <= {BEAT{1'b0}};
                else if (beat_write[e])
                    beat_store[BEAT*e+BEAT-1:BEAT*e] <= beat_decoded;
                else
                    beat_store[BEAT*e+BEAT-1:BEAT*e] <= behind;
            end
        end
    endgenerate

    // Stage 3: admission of the head beat into the bank queues. The beat
    // enters whole, and only when every bank queue has room after this
    // cycle's read for all of its requests.
    wire [3:0]  bank_fits;
    wire        arrive_at_head = beat_valid & (~beat_queued[0] | (admit & ~beat_queued[1]));
    wire [3:0]  enters_empty;
    wire [39:0] first_request;

    assign admit = beat_queued[0] & (&bank_fits);

    generate
        for (k = 0; k < 4; k = k + 1) begin : banks
            localparam [1:0] BANK = k;

            // Requests of the head beat for this bank, ranked in slot order
            wire [3:0] request;
            reg  [2:0] request_count;
            reg  [1:0] rank [0:3];

            for (s = 0; s < 4; s = s + 1) begin : head_slots
                assign request[s] = head[SLOT*s+12] & (head[SLOT*s+11:SLOT*s+10] == BANK);
            end

            integer slot;

            always @(*) begin
                request_count = 3'd0;
                for (slot = 0; slot < 4; slot = slot + 1) begin
                    rank[slot] = request_count[1:0];
                    request_count = request_count + {2'd0, request[slot]};
                end
            end

            // Bank queue, eight deep, head at entry 0; the head is read
            // every cycle, so entry i+1 moves to entry i whenever the
            // queue holds anything.
            reg  [7:0]  queue_valid;
            reg  [79:0] queue_store;
            wire [7:0]  queue_kept = {1'b0, queue_valid[7:1]};

            // Room after this cycle's read for the head beat's requests
            assign bank_fits[k] = ~(queue_valid[7] & (request_count >= 3'd2))
                                & ~(queue_valid[6] & (request_count >= 3'd3))
                                & ~(queue_valid[5] & (request_count == 3'd4));

            // First free entry after the read, one-hot
            wire [7:0] queue_tail = ~queue_kept & {queue_kept[6:0], 1'b1};

            reg  [7:0]  queue_write;
            reg  [79:0] queue_next;
            reg  [7:0]  target;

            integer source;
            integer entry;

            // Shift the kept entries and place request r at the tail plus r
            always @(*) begin
                queue_write = 8'd0;
                queue_next = {10'd0, queue_store[79:10]};
                for (source = 0; source < 4; source = source + 1) begin
                    target = queue_tail << rank[source];
                    for (entry = 0; entry < 8; entry = entry + 1) begin
                        if (admit && request[source] && target[entry]) begin
                            queue_write[entry] = 1'b1;
                            queue_next[10*entry +: 10] = head[SLOT*source +: 10];
                        end
                    end
                end
            end

            wire queue_clk;

            clock_gate queue_gate (
                .clk         (clk),
                .enable      (queue_valid[0] | (admit & |request)),
                .test_enable (test_enable),
                .gated_clk   (queue_clk)
            );

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    queue_valid <= 8'd0;
                else
                    queue_valid <= queue_kept | queue_write;
            end

            always @(posedge queue_clk or negedge rst_n) begin
                if (!rst_n)
                    queue_store <= 80'd0;
                else
                    queue_store <= queue_next;
            end

            // Stage 4: the queue head drives the bank read
            assign rd_valid[k] = queue_valid[0];
            assign rd_half[k] = queue_store[9];
            assign rd_word[9*k+8:9*k] = queue_store[8:0];

            // Every admitted request lands in a free entry
            assert property (@(posedge clk) disable iff (!rst_n)
                !admit || ($countones(queue_write) == {29'd0, request_count} && (queue_write & queue_kept) == 8'd0));

            // Terms of the hit path check below
            assign enters_empty[k] = admit & (|request) & ~queue_valid[1];
            assign first_request[10*k+9:10*k] = request[0] ? head[9:0] : request[1] ? head[22:13] : request[2] ? head[35:26] : head[48:39];
        end
    endgenerate

    // No arriving beat is lost
    assert property (@(posedge clk) disable iff (!rst_n) !beat_valid || (|beat_write));

    // A hit whose beat arrives with no beat waiting, and whose queue is
    // empty after the read in the cycle of its admission, is read from its
    // bank two cycles after its arrival (cycle 4 of 7). The four banks are
    // written out because $past inside a generate loop mixes up its
    // instances in Verilator 5.046.
    wire [39:0] read_entry = {rd_half[3], rd_word[35:27], rd_half[2], rd_word[26:18], rd_half[1], rd_word[17:9], rd_half[0], rd_word[8:0]};

    assert property (@(posedge clk) disable iff (!rst_n)
        !($past(arrive_at_head, 2) && $past(enters_empty[0])) || (rd_valid[0] && read_entry[9:0] == $past(first_request[9:0])));
    assert property (@(posedge clk) disable iff (!rst_n)
        !($past(arrive_at_head, 2) && $past(enters_empty[1])) || (rd_valid[1] && read_entry[19:10] == $past(first_request[19:10])));
    assert property (@(posedge clk) disable iff (!rst_n)
        !($past(arrive_at_head, 2) && $past(enters_empty[2])) || (rd_valid[2] && read_entry[29:20] == $past(first_request[29:20])));
    assert property (@(posedge clk) disable iff (!rst_n)
        !($past(arrive_at_head, 2) && $past(enters_empty[3])) || (rd_valid[3] && read_entry[39:30] == $past(first_request[39:30])));

`ifndef SYNTHESIS
    // Expect origins within the reach of the 16-bit track and segment
    // fields, -8224 to 8159
    assert property (@(posedge clk) disable iff (!rst_n)
        $signed(origin_u) >= -17'sd8224 && $signed(origin_u) <= 17'sd8159 && $signed(origin_v) >= -17'sd8224 && $signed(origin_v) <= 17'sd8159);
`endif

    // Idle when no beat arrives or waits and every bank queue is empty
    assign idle = ~beat_valid & ~beat_queued[0] & ~|rd_valid;

endmodule
