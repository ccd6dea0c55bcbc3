// Hit input

module hit_input (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        enable,

    input  wire        hit_valid,
    output reg         hit_ready,
    input  wire [63:0] hit_data,
    input  wire [3:0]  hit_keep,
    input  wire        hit_first,
    input  wire        hit_last,
    input  wire [7:0]  hit_event,

    output reg         buf_wr_valid,
    output reg         buf_wr_buffer,
    output reg  [8:0]  buf_wr_address,
    output reg  [63:0] buf_wr_data,

    output wire        event_valid,
    input  wire        event_ready,
    output wire        event_buffer,
    output wire [7:0]  event_number,
    output wire [11:0] event_count,
    input  wire [1:0]  hit_release,

    output reg  [2:0]  hits_dropped,
    output reg  [15:0] beats_discarded
);

    // A beat is {discard, first, last, event[7:0], keep[3:0], data[63:0]}
    localparam BEAT = 79;

    // Port side. The buffer state is tracked as beats are accepted, so that
    // hit_ready falls in the cycle after the beat that fills the second
    // buffer, and a beat is only accepted when a buffer is free for it.
    reg        hunting;
    reg        opened;
    reg  [1:0] port_full;
    reg        port_fill;

    wire       accept = hit_valid & hit_ready;
    wire       accept_discard = hunting & ~hit_first;
    wire       accept_complete = accept & hit_last & ~accept_discard;

    wire [1:0] port_full_next = (port_full & ~hit_release) | ({1'b0, accept_complete} << port_fill);
    wire       port_fill_next = port_fill ^ accept_complete;

    // Skid buffer: the main register feeds the assembly, the skid register
    // takes the beat that arrives while the main register waits.
    reg              main_valid;
    reg  [BEAT-1:0]  main_beat;
    reg              skid_valid;
    reg  [BEAT-1:0]  skid_beat;
    reg              flush;

    wire [BEAT-1:0]  pin_beat = {accept_discard, hit_first, hit_last, hit_event, hit_keep, hit_data};
    wire             consume = main_valid & ~flush;
    wire             main_load = consume | ~main_valid;
    wire             skid_load = main_valid & ~consume & ~skid_valid;
    wire             skid_valid_next = skid_valid ? ~consume : accept & ~main_load;

    // The port opens when ENABLE is first set after the core reset and
    // stays open: clearing ENABLE closes the track port alone, so that the
    // event of a track already accepted can still arrive and complete.
    wire       opened_next = opened | enable;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hit_ready <= 1'b0;
            hunting <= 1'b1;
            opened <= 1'b0;
            port_full <= 2'b00;
            port_fill <= 1'b0;
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            opened <= opened_next;
            hit_ready <= opened_next & ~port_full_next[port_fill_next] & ~skid_valid_next;

            // Discard beats up to the first hit_first after the core reset,
            // and beats between events. The beat is marked as it is accepted.
            if (accept)
                hunting <= hit_last | (hunting & ~hit_first);
            port_full <= port_full_next;
            port_fill <= port_fill_next;
            if (main_load)
                main_valid <= skid_valid | accept;
            skid_valid <= skid_valid_next;
        end
    end

    // Load the beat registers straight from the pins
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            main_beat <= {BEAT{1'b0}};
            skid_beat <= {BEAT{1'b0}};
        end else begin
            if (main_load)
                main_beat <= skid_valid ? skid_beat : pin_beat;
            if (skid_load)
                skid_beat <= pin_beat;
        end
    end

    // Beat fields
    wire        beat_discard = main_beat[78];
    wire        beat_first = main_beat[77];
    wire        beat_last = main_beat[76];
    wire [7:0]  beat_event = main_beat[75:68];
    wire [3:0]  beat_keep = main_beat[67:64];
    wire [63:0] beat_data = main_beat[63:0];

    // Assembly side: the event in the buffer being filled
    reg         target;
    reg         open;
    reg  [15:0] beat_count;
    reg  [47:0] partial;
    reg  [11:0] count_0;
    reg  [11:0] count_1;
    reg  [7:0]  number_0;
    reg  [7:0]  number_1;
    reg  [1:0]  report_pending;
    reg         report_next;

    wire        store = consume & ~beat_discard;
    wire [11:0] target_count = target ? count_1 : count_0;
    wire [11:0] base = beat_first ? 12'd0 : target_count;

    // Hits the event may still keep: 4 until 2,044 are kept, then 4 - base[1:0]
    wire [2:0]  room = base[11] ? 3'd0 : (&base[10:2]) ? 3'd4 - {1'b0, base[1:0]} : 3'd4;

    // Rank the kept slots in slot order
    reg  [1:0]  rank [0:3];
    reg  [2:0]  keep_count;
    reg  [15:0] ranked [0:3];
    integer     slot;

    always @(*) begin
        keep_count = 3'd0;
        for (slot = 0; slot < 4; slot = slot + 1) begin
            rank[slot] = keep_count[1:0];
            keep_count = keep_count + {2'd0, beat_keep[slot]};
        end
        ranked[0] = 16'd0;
        ranked[1] = 16'd0;
        ranked[2] = 16'd0;
        ranked[3] = 16'd0;
        for (slot = 0; slot < 4; slot = slot + 1) begin
            if (beat_keep[slot])
                ranked[rank[slot]] = beat_data[16*slot +: 16];
        end
    end

    // Cut the beat at the cap
    wire [2:0]  kept = (keep_count > room) ? room : keep_count;
    wire [2:0]  dropped = keep_count - kept;

    // Append the kept hits behind the pending ones: position j of the
    // word holds pending hit j below base[1:0], then kept hit j - base[1:0]
    wire [1:0]  pending = base[1:0];
    wire [3:0]  total = {2'd0, pending} + {1'b0, kept};
    wire [11:0] count_next = base + {9'd0, kept};

    wire [63:0] ranked_hits = {ranked[3], ranked[2], ranked[1], ranked[0]};
    reg  [111:0] joined;

    always @(*) begin
        case (pending)
            2'd0: joined = {48'd0, ranked_hits};
            2'd1: joined = {32'd0, ranked_hits, partial[15:0]};
            2'd2: joined = {16'd0, ranked_hits, partial[31:0]};
            default: joined = {ranked_hits, partial};
        endcase
    end

    // Write a full word, or the last partial word of the event. A last
    // beat that fills a word and leaves hits over takes one more cycle.
    wire        write_word = store & (total[2] | (beat_last & (total != 4'd0)));
    wire        complete_now = store & beat_last & ~(total[2] & (total != 4'd4));
    wire        flush_next = store & beat_last & total[2] & (total != 4'd4);
    wire        complete = complete_now | flush;

    // Release the report once the engine takes it
    wire        report_taken = event_valid & event_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            target <= 1'b0;
            open <= 1'b0;
            beat_count <= 16'd0;
            partial <= 48'd0;
            count_0 <= 12'd0;
            count_1 <= 12'd0;
            number_0 <= 8'd0;
            number_1 <= 8'd0;
            flush <= 1'b0;
        end else begin
            flush <= flush_next;
            if (complete)
                target <= ~target;
            if (store) begin
                open <= ~beat_last;
                if (beat_first)
                    beat_count <= 16'd1;
                else if (~&beat_count)
                    beat_count <= beat_count + 16'd1;
                partial <= total[2] ? joined[111:64] : joined[47:0];
                if (target)
                    count_1 <= count_next;
                else
                    count_0 <= count_next;
                if (beat_first & target)
                    number_1 <= beat_event;
                if (beat_first & ~target)
                    number_0 <= beat_event;
            end
        end
    end

    // Buffer write and counter pulses
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buf_wr_valid <= 1'b0;
            buf_wr_buffer <= 1'b0;
            buf_wr_address <= 9'd0;
            buf_wr_data <= 64'd0;
            hits_dropped <= 3'd0;
            beats_discarded <= 16'd0;
        end else begin
            buf_wr_valid <= write_word | flush;
            buf_wr_buffer <= target;
            buf_wr_address <= flush ? target_count[10:2] : base[10:2];
            buf_wr_data <= flush ? {16'd0, partial} : joined[63:0];
            hits_dropped <= store ? dropped : 3'd0;
            // Count a discarded beat, or every beat of an event that a new
            // hit_first cut short
            if (consume & beat_discard)
                beats_discarded <= 16'd1;
            else if (store & beat_first & open)
                beats_discarded <= beat_count;
            else
                beats_discarded <= 16'd0;
        end
    end

    // Completed events, reported in the order of their buffers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            report_pending <= 2'b00;
            report_next <= 1'b0;
        end else begin
            if (complete & ~target)
                report_pending[0] <= 1'b1;
            else if (report_taken & ~report_next)
                report_pending[0] <= 1'b0;
            if (complete & target)
                report_pending[1] <= 1'b1;
            else if (report_taken & report_next)
                report_pending[1] <= 1'b0;
            if (report_taken)
                report_next <= ~report_next;
        end
    end

    assign event_valid = report_pending[report_next];
    assign event_buffer = report_next;
    assign event_number = report_next ? number_1 : number_0;
    assign event_count = report_next ? count_1 : count_0;

endmodule
