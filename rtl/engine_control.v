// Engine control

module engine_control (
    input  wire        clk,
    input  wire        rst_n,

    // track queue head
    input  wire        queue_valid,
    output wire        queue_ready,
    input  wire [7:0]  track_event,
    input  wire [15:0] track_number,
    input  wire        track_last,
    input  wire        track_no_track,

    // completed hit events
    input  wire        event_valid,
    output wire        event_ready,
    input  wire        event_buffer,
    input  wire [7:0]  event_number,
    input  wire [11:0] event_count,
    output reg  [1:0]  hit_release,

    // ring setup and the hand-over to the builder
    output wire        setup_valid,
    input  wire        setup_ready,
    input  wire        next_valid,
    input  wire        next_ready,
    input  wire [16:0] next_origin_u,
    input  wire [16:0] next_origin_v,
    input  wire [3:0]  next_segment,

    // map builder
    output wire [1:0]  buffer_free,
    input  wire        started,
    input  wire        started_buffer,
    input  wire        built_soon,
    input  wire        built_buffer,

    // replay and lookup
    output wire        replay_valid,
    input  wire        replay_ready,
    output wire        replay_buffer,
    output wire [11:0] replay_count,
    input  wire        replay_done,
    output reg         lookup_buffer,
    output wire [16:0] lookup_origin_u,
    output wire [16:0] lookup_origin_v,
    output wire [3:0]  lookup_segment,
    input  wire        crossbar_idle,
    input  wire        histogram_idle,

    // peak finder
    output reg         peak_start,
    input  wire        peak_done,
    input  wire [9:0]  peak_angle,
    input  wire [11:0] peak_photons,
    input  wire [7:0]  peak_quality,
    input  wire        peak_no_peak,

    // results
    output wire        result_valid,
    input  wire        result_ready,
    output wire [63:0] result_data,

    // status and counters
    input  wire        queue_idle,
    input  wire        output_idle,
    output reg         idle,
    output reg         tracks_dropped,
    output reg         hit_events_dropped
);

    localparam FREE = 2'd0;
    localparam BUILDING = 2'd1;
    localparam BUILT = 2'd2;
    localparam LOOKED_UP = 2'd3;

    localparam LOOKUP_IDLE = 2'd0;
    localparam LOOKUP_REPLAY = 2'd1;
    localparam LOOKUP_DRAIN = 2'd2;
    localparam LOOKUP_PEAK = 2'd3;

    // Consecutive idle cycles of crossbar and histogram before the peak
    // scan. For one cycle a read sits in a bank port, where neither unit
    // sees it, and shows up at the histogram in the next.
    localparam SETTLE = 2'd2;

    // Current hit event
    reg        current_valid;
    reg        current_buffer;
    reg [7:0]  current_number;
    reg [11:0] current_count;
    reg        current_used;

    // Hit buffer references
    reg [3:0]  pending_0;
    reg [3:0]  pending_1;
    reg [1:0]  draining;

    // Track in ring setup, by its place in the result order
    reg        setup_busy;
    reg [2:0]  setup_index;

    // Track in the builder's second register
    reg [2:0]  next_index;
    reg [16:0] next_u;
    reg [16:0] next_v;
    reg [3:0]  next_seg;

    // Map buffer descriptors
    reg [1:0]  state_0;
    reg [1:0]  state_1;
    reg [2:0]  index_0;
    reg [2:0]  index_1;
    reg [16:0] origin_u_0;
    reg [16:0] origin_u_1;
    reg [16:0] origin_v_0;
    reg [16:0] origin_v_1;
    reg [3:0]  segment_0;
    reg [3:0]  segment_1;

    // Lookup sequence
    reg [1:0]  lookup_state;
    reg [1:0]  settle_count;
    reg        peak_pending;

    // Result order queue, one entry per track transfer
    // Entry: set up, no_track, end, event, track.
    reg [26:0] order [0:7];
    reg [2:0]  order_write;
    reg [2:0]  order_read;
    reg [3:0]  order_count;

    // Track that waits for its hit event
    reg        waiting;
    reg [2:0]  waiting_index;
    reg        waiting_set_up;
    reg        waiting_end;
    reg [7:0]  waiting_event;

    // Pairing results of the entries
    reg [7:0]  paired;
    reg [7:0]  measured;
    reg [7:0]  dropped;
    reg [7:0]  discarded;
    reg [7:0]  entry_hit_buffer;
    reg [11:0] entry_count [0:7];

    // Take a track into the order queue, and a track with a ring into setup as well
    // The setup and the walk do not wait for the track's hits, so that a large event does not delay the next walk.
    // The track is paired with its hit event afterwards, and only its replay waits for the event. The next track
    // leaves the queue once this one is paired, so at most one walk is spent on a track that pairing then drops,
    // and the track port still stalls while hits are missing.
    wire order_room = ~order_count[3];
    assign setup_valid = queue_valid & ~track_no_track & order_room & ~setup_busy & ~waiting;
    wire setup_taken = setup_valid & setup_ready;
    wire direct_taken = queue_valid & track_no_track & order_room & ~waiting;
    wire order_push = setup_taken | direct_taken;

    assign queue_ready = order_push;
    assign event_ready = ~current_valid;

    // Compare the waiting track with the current hit event
    wire [7:0] distance = waiting_event - current_number;
    wire same_event = (distance == 8'd0);
    wire hit_older = ~same_event & ~distance[7];
    wire compare = waiting & current_valid;

    wire skip_event = compare & hit_older;
    wire pair = compare & ~hit_older;
    wire measure = pair & same_event & waiting_set_up;
    wire track_dropped = pair & ~same_event;
    wire event_released = skip_event | (pair & same_event & waiting_end);

    // Take and release the current hit event
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_valid <= 1'b0;
            current_buffer <= 1'b0;
            current_number <= 8'd0;
            current_count <= 12'd0;
            current_used <= 1'b0;
        end else if (event_valid & ~current_valid) begin
            current_valid <= 1'b1;
            current_buffer <= event_buffer;
            current_number <= event_number;
            current_count <= event_count;
            current_used <= 1'b0;
        end else begin
            if (event_released)
                current_valid <= 1'b0;
            if (measure)
                current_used <= 1'b1;
        end
    end

    // Count the replays that still read each hit buffer
    wire replay_add_0 = measure & ~current_buffer;
    wire replay_add_1 = measure & current_buffer;
    wire replay_end_0 = replay_done & ~replay_buffer;
    wire replay_end_1 = replay_done & replay_buffer;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_0 <= 4'd0;
            pending_1 <= 4'd0;
        end else begin
            if (replay_add_0 & ~replay_end_0)
                pending_0 <= pending_0 + 4'd1;
            else if (replay_end_0 & ~replay_add_0)
                pending_0 <= pending_0 - 4'd1;
            if (replay_add_1 & ~replay_end_1)
                pending_1 <= pending_1 + 4'd1;
            else if (replay_end_1 & ~replay_add_1)
                pending_1 <= pending_1 - 4'd1;
        end
    end

    // Free a hit buffer once it is released and its last replay has ended
    wire free_0 = draining[0] & (pending_0 == 4'd0);
    wire free_1 = draining[1] & (pending_1 == 4'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            draining <= 2'b00;
            hit_release <= 2'b00;
        end else begin
            hit_release <= {free_1, free_0};
            if (free_0)
                draining[0] <= 1'b0;
            else if (event_released & ~current_buffer)
                draining[0] <= 1'b1;
            if (free_1)
                draining[1] <= 1'b0;
            else if (event_released & current_buffer)
                draining[1] <= 1'b1;
        end
    end

    // Follow the track through ring setup into the builder
    wire next_taken = next_valid & next_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            setup_busy <= 1'b0;
            setup_index <= 3'd0;
        end else if (setup_taken) begin
            setup_busy <= 1'b1;
            setup_index <= order_write;
        end else if (next_taken) begin
            setup_busy <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_index <= 3'd0;
            next_u <= 17'd0;
            next_v <= 17'd0;
            next_seg <= 4'd0;
        end else if (next_taken) begin
            next_index <= setup_index;
            next_u <= next_origin_u;
            next_v <= next_origin_v;
            next_seg <= next_segment;
        end
    end

    // Descriptors, written when the walk into the buffer starts
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            index_0 <= 3'd0;
            origin_u_0 <= 17'd0;
            origin_v_0 <= 17'd0;
            segment_0 <= 4'd0;
        end else if (started & ~started_buffer) begin
            index_0 <= next_index;
            origin_u_0 <= next_u;
            origin_v_0 <= next_v;
            segment_0 <= next_seg;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            index_1 <= 3'd0;
            origin_u_1 <= 17'd0;
            origin_v_1 <= 17'd0;
            segment_1 <= 4'd0;
        end else if (started & started_buffer) begin
            index_1 <= next_index;
            origin_u_1 <= next_u;
            origin_v_1 <= next_v;
            segment_1 <= next_seg;
        end
    end

    // Select the buffer being looked up, and its track's pairing
    // A built map whose track was dropped in pairing is discarded unread.
    wire [1:0] lookup_buffer_state = lookup_buffer ? state_1 : state_0;
    wire [2:0] lookup_index = lookup_buffer ? index_1 : index_0;
    wire       lookup_ready = (lookup_state == LOOKUP_IDLE) & (lookup_buffer_state == BUILT) & paired[lookup_index];
    wire       discard = lookup_ready & ~measured[lookup_index];

    assign replay_valid = lookup_ready & measured[lookup_index];
    assign replay_buffer = entry_hit_buffer[lookup_index];
    assign replay_count = entry_count[lookup_index];
    assign lookup_origin_u = lookup_buffer ? origin_u_1 : origin_u_0;
    assign lookup_origin_v = lookup_buffer ? origin_v_1 : origin_v_0;
    assign lookup_segment = lookup_buffer ? segment_1 : segment_0;

    wire replay_taken = replay_valid & replay_ready;
    wire reads_landed = (settle_count == SETTLE);
    wire scan_start = (lookup_state == LOOKUP_DRAIN) & reads_landed & ~peak_pending;

    // Lookup sequence: replay, drain, peak scan
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lookup_state <= LOOKUP_IDLE;
            lookup_buffer <= 1'b0;
            settle_count <= 2'd0;
            peak_start <= 1'b0;
        end else begin
            peak_start <= scan_start;
            case (lookup_state)
                LOOKUP_IDLE: begin
                    if (replay_taken)
                        lookup_state <= LOOKUP_REPLAY;
                    if (discard)
                        lookup_buffer <= ~lookup_buffer;
                end
                LOOKUP_REPLAY: begin
                    settle_count <= 2'd0;
                    if (replay_done)
                        lookup_state <= LOOKUP_DRAIN;
                end
                LOOKUP_DRAIN: begin
                    if (~crossbar_idle | ~histogram_idle)
                        settle_count <= 2'd0;
                    else if (~reads_landed)
                        settle_count <= settle_count + 2'd1;
                    if (scan_start) begin
                        lookup_state <= LOOKUP_PEAK;
                        lookup_buffer <= ~lookup_buffer;
                    end
                end
                default: begin
                    if (peak_done)
                        lookup_state <= LOOKUP_IDLE;
                end
            endcase
        end
    end

    // Map buffer ownership: free, building, built, looked up.
    // The build counts as done on the builder's announcement, one cycle
    // before its last write, so the flip costs no cycle; the first read of a
    // replay reaches the banks several cycles later. The buffer is released
    // once its last read has landed, so the builder can refill it while the
    // peak finder runs.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_0 <= FREE;
            state_1 <= FREE;
        end else begin
            if (started & ~started_buffer)
                state_0 <= BUILDING;
            else if (built_soon & ~built_buffer)
                state_0 <= BUILT;
            else if (replay_taken & ~lookup_buffer)
                state_0 <= LOOKED_UP;
            else if ((scan_start | discard) & ~lookup_buffer)
                state_0 <= FREE;
            if (started & started_buffer)
                state_1 <= BUILDING;
            else if (built_soon & built_buffer)
                state_1 <= BUILT;
            else if (replay_taken & lookup_buffer)
                state_1 <= LOOKED_UP;
            else if ((scan_start | discard) & lookup_buffer)
                state_1 <= FREE;
        end
    end

    assign buffer_free = {state_1 == FREE, state_0 == FREE};

    // Result order
    wire [26:0] order_entry = {~track_no_track, track_no_track, track_last | track_no_track, track_event, track_number};
    wire [26:0] head = order[order_read];
    wire head_set_up = head[26];
    wire head_paired = paired[order_read];
    wire head_measured = measured[order_read];
    wire order_valid = (order_count != 4'd0);
    wire order_pop = result_valid & result_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            order[0] <= 27'd0;
            order[1] <= 27'd0;
            order[2] <= 27'd0;
            order[3] <= 27'd0;
            order[4] <= 27'd0;
            order[5] <= 27'd0;
            order[6] <= 27'd0;
            order[7] <= 27'd0;
        end else if (order_push) begin
            order[order_write] <= order_entry;
        end
    end

    // Hold the track from its transfer until it is paired
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting <= 1'b0;
            waiting_index <= 3'd0;
            waiting_set_up <= 1'b0;
            waiting_end <= 1'b0;
            waiting_event <= 8'd0;
        end else if (order_push) begin
            waiting <= 1'b1;
            waiting_index <= order_write;
            waiting_set_up <= ~track_no_track;
            waiting_end <= track_last | track_no_track;
            waiting_event <= track_event;
        end else if (pair) begin
            waiting <= 1'b0;
        end
    end

    // Pairing results, cleared when the entry is written
    integer entry;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            paired <= 8'd0;
            measured <= 8'd0;
            dropped <= 8'd0;
            discarded <= 8'd0;
            entry_hit_buffer <= 8'd0;
            for (entry = 0; entry < 8; entry = entry + 1)
                entry_count[entry] <= 12'd0;
        end else begin
            if (order_push) begin
                paired[order_write] <= 1'b0;
                discarded[order_write] <= 1'b0;
            end
            if (pair) begin
                paired[waiting_index] <= 1'b1;
                measured[waiting_index] <= measure;
                dropped[waiting_index] <= ~same_event;
                entry_hit_buffer[waiting_index] <= current_buffer;
                entry_count[waiting_index] <= current_count;
            end
            if (discard)
                discarded[lookup_index] <= 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            order_write <= 3'd0;
            order_read <= 3'd0;
            order_count <= 4'd0;
        end else begin
            if (order_push)
                order_write <= order_write + 3'd1;
            if (order_pop)
                order_read <= order_read + 3'd1;
            if (order_push & ~order_pop)
                order_count <= order_count + 4'd1;
            else if (order_pop & ~order_push)
                order_count <= order_count - 4'd1;
        end
    end

    // Hold the peak result until its track reaches the head
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            peak_pending <= 1'b0;
        else if (lookup_state == LOOKUP_PEAK & peak_done)
            peak_pending <= 1'b1;
        else if (order_pop & head_measured)
            peak_pending <= 1'b0;
    end

    // Assemble the result
    // A set-up track that was dropped keeps its entry until its map is discarded, so that the entry's place is not
    // taken again while the map still refers to it.
    wire [29:0] figures = head_measured ? {peak_quality, peak_photons, peak_angle} : 30'd0;
    wire head_done = head_measured ? peak_pending : (~head_set_up | discarded[order_read]);

    assign result_valid = order_valid & head_paired & head_done;
    assign result_data = {6'd0, head_measured & peak_no_peak, dropped[order_read], head[25:24], figures, head[23:0]};

    // Status and counter pulses
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle <= 1'b1;
            tracks_dropped <= 1'b0;
            hit_events_dropped <= 1'b0;
        end else begin
            idle <= queue_idle & output_idle & ~order_valid;
            tracks_dropped <= track_dropped;
            hit_events_dropped <= skip_event & ~current_used;
        end
    end

endmodule
